IR drop at the workload's activity, first attempt
=================================================

The own IR check reads 3.26% on VDD and 3.40% on VSS with every input at an
assumed activity of 0.1 (125.9 mW). The workload draws about 76 mW by the
placement estimate, so we tried to take the activity from the testbench's
workload run on the final netlist instead. The attempt did not reach the IR
analysis, and the check is unchanged.

What was run
------------

A trial script (not kept in the repository) wrote the netlist of the release
candidate's ``final.odb`` with OpenROAD, builds the cell models from Liberty
as the scan shift check does, and ran ``tb/obe_tb.sv`` with
``+test=workload`` under Verilator 5.046. A small top module placed the bench
and ended the run at a given ``core_clk`` edge. The window is the stream of
adds and removes, and the trace was taken twice (up to its first edge and up to
its last), so that the difference would give the activity of the window alone.

Without tracing, the gate-level run passes::

   1166: adds and removes offered every cycle
   workload: 4000 updates in 6045 cycles, 0 refusals, 281 rebalancing steps, 195 and 195 levels held
   BENCH PASS

The window is therefore ``core_clk`` edges 1167 to 7212 (6045 cycles). The
reset, the load of 510 levels and the 200 removals before it are left out.

What failed
-----------

=====================================  ==========================================
Build                                  Result
=====================================  ==========================================
``--trace-saif``, ``-O1``              V3Localize internal error,
                                       ``AstVarRef not under function`` at the
                                       bench's clock ``forever``
``--trace-saif``, ``-O1 -fno-gate``    same error
``-O1 -fno-localize``                  Verilator crashes (status 139)
bench lines off in a ``.vlt``          builds, but the netlist below the bench
                                       is not traced at all
``--trace-saif -fno-gate``, no ``-O1``  front end passes, C++ compile of the
                                       trace code not done within 900 s
=====================================  ==========================================

The same error comes from the RTL build, and a stub of ``obe`` with the real
bench builds and traces, so the fault needs the real design. With the RTL,
``-fno-gate`` alone avoids it.

Not run
-------

* No SAIF of the window was written, so no power or IR drop at the
  workload's activity exists. The assumed-activity figures stand.
* ``scripts/check_ir.tcl`` and ``scripts/checks.mk`` were not changed.
* The bad-input case (a SAIF with the wrong scope) was not run.
* The trial script was not kept, since no part of it after the build has
  run. Next candidates: a longer build limit for the traced netlist, or a
  VCD of the ports and registers only, read with ``read_vcd`` and propagated
  by OpenSTA.
