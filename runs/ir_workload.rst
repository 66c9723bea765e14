IR drop at the workload's activity
==================================

The own IR check now takes its power from the testbench's workload run. On
eco-8's routed database it reads 1.71% on VDD and 1.64% on VSS at 86.7 mW,
within the specification's 2% a rail. With the assumed input activity of 0.1
the same database reads 3.19% and 3.36% at 126.1 mW.

Method
------

``scripts/workload_activity.py`` builds ``tb/obe_tb.sv`` with the RTL of
``design.json`` under Verilator 5.046 (``--trace-saif -fno-gate``) and runs
``+test=workload``. The SAIF writer counts from time zero, so the run is made
twice, with the trace closed at the start of the window and at its end, and
the window's toggle counts and high times are the differences. The window is
the add and remove stream, which the bench's own lines place::

   1166: adds and removes offered every cycle
   workload: 4000 updates in 6045 cycles, 0 refusals, 281 rebalancing steps, 195 and 195 levels held

It runs from the fall of core_clk before edge 1167 to the fall after edge
7211, so it holds exactly the 6045 cycles of the stream. The script stops if
either line is missing, if a traced run prints other lines than the untraced
one, if core_clk does not make two transitions a cycle in the window, if
op_valid is high for less than 99% of it, or if nothing but the clocks
toggles.

The netlist is read from the database. Each flop is matched to the RTL bit of
its instance name without the cell suffix, so
``u_order.u_result.res_data[68]$_SDFF_PP0_`` takes
``u_order.u_result.res_data[68]``. The scan swap keeps the names. The
activity file then holds one ``set_power_activity`` for each of these:

=================  ================  ==========================================
Pin                Matched           Activity taken from the trace
=================  ================  ==========================================
flop Q or QN       11,635 of 11,635  the register bit, duty inverted for QN
clock gate GCLK    152 of 152        the gated clock of the gate's model
macro read data    576 of 576        the model's ``rdata_out``
input port         123 of 123        the port (clocks left to the SDC)
=================  ================  ==========================================

Fewer than 95% of the netlist's flops matched, an empty trace or a missing
window ends the script with status 2. Combinational nets and flop D pins are
not traced. OpenSTA propagates their activity from the annotated pins.

``scripts/check_ir.tcl -activity FILE`` sources the file after the netlist
and the SDC are read, and counts the annotated pins against the file's lines.
A file written for another netlist therefore ends the check with status 2. A
number after ``-activity`` keeps the assumed input activity. ``make ir-drop``
writes the activity for ``ODB`` and runs the check with it, and
``make ir-drop-assumed`` is the earlier run.

Results
-------

eco-8's ``final.odb`` with its ``final.spef``, typical corner at 0.7 V:

===================  ===============  ===============
                     Assumed, 0.1     Workload
===================  ===============  ===============
Sequential           19.3 mW          11.3 mW
Combinational        50.4 mW          18.8 mW
Clock                6.7 mW           6.9 mW
Macros               49.7 mW          49.7 mW
Total                126.1 mW         86.7 mW
VDD drop             22.30 mV, 3.19%  12.00 mV, 1.71%
VSS drop             23.51 mV, 3.36%  11.50 mV, 1.64%
Verdict              FAILED           PASSED
===================  ===============  ===============

Each macro draws 5.52 mW from its Liberty at both activities, so none was
raised to 2 mW. Flop outputs make 0.079 transitions a cycle on average, and
4,093 flops never toggle in the window. The clock gate enables are high for
16% of the window on average (0 to 94%). Worst pins at the workload::

   VDD        12.00          1.71  clkbuf_macro_7/VDD (BUFx8_ASAP7_75t_L) at (25.9200, 33.2100)
   VSS        11.50          1.64  gain12522/VSS (BUFx24_ASAP7_75t_SL) at (32.4000, 39.4200)
   IR DROP PASSED: VDD 1.71% and VSS 1.64%, at most 2.0% of the supply

Both are in the level-8 channel, as before. The cells draw 37.0 mW at the
workload and 76.4 mW at the assumed activity, while the macros stay at
49.7 mW. The worst pins are cell pins, so the drop falls further than the
total. ``make ir-drop`` took 4.4 min, 85 s of it for the activity file (most
of that the Verilator build).

Comparison with the sign-off command
------------------------------------

The sign-off command's power check lists 76.4 mW for the release candidate
eco-6 in its instance list (8.9 mW sequential, 6.3 mW clock, 11.5 mW
combinational and 49.7 mW macros), taken over the whole workload run, reset,
load and drain included.

With a window of the whole run this method gives 81.7 mW on eco-8 (9.8 mW
sequential, 6.3 mW clock, 15.9 mW combinational, 49.6 mW macros). The stream alone is
5.0 mW above the whole run. Most of the remaining 5.3 mW is combinational,
where OpenSTA's propagation treats the inputs of a gate as independent and
comes out higher than the simulated nets. The check's figure is therefore on
the high side of the command's method. The two databases are not the same
run.

Bad inputs
----------

``make own-checks-fail-demo`` on eco-8 ended with status 0 in 16 min. Its IR
cases now run at the workload's activity. At the assumed one the sound grid
misses as well, so the status 1 of the vias case did not depend on its vias::

   IR DROP FAILED: VDD 5.14% above 2.0% of the supply
   ERROR only 0.00% of the netlist's flops are in the trace, 95% are needed
   ERROR 4 of the 6 pins and ports of ir_activity_other_names.tcl are not in final.odb, so it was written for another netlist

The first is ``ir_vdd_m9_vias`` (status 1), whose VSS stays at 1.64%. The
second is ``scripts/workload_activity.py`` on a copy of eco-8 whose flops
carry flat names (``tests/cases/ir_flops_renamed.tcl``), and the third is the
check given ``tests/cases/ir_activity_other_names.tcl``. Both end with
status 2, as the demonstration requires.

What is not modelled
--------------------

* Glitches. Both the trace and the propagation are zero-delay.
* The activity of combinational nets and flop D pins, which comes from
  OpenSTA's propagation and not from the trace.
* Corners other than typical, and any workload other than the bench's stream.
* The figures rest on the fakeregfile views, which are typical only, so they
  are estimates.

eco-8 has an open trunk net, a short and 81 spacing markers, so it is not the
candidate. The check was not run on eco-6.

First attempt
-------------

We first traced the workload run on the final netlist. Verilator stopped in
V3Localize (``AstVarRef not under function``) with ``--trace-saif`` at
``-O1``, also with ``-fno-gate``, and without ``-O1`` the C++ of the traced
netlist did not compile within 900 s. No power came from that attempt, and the
RTL trace above replaces it.

Rel-13
------

In ``make signoff`` of release run rel-13 (commit e886832) the check stopped
with "the workload run printed no stream section or summary, so the window is
missing" and failed the target. The workload run now holds two streams, adds
of new ticks first and the grid stream of held ticks second, and its grid
summary reads "updates on the grid in", which the script's pattern no longer
matched. The pattern now takes the grid stream, the window of the earlier
runs and the one with the higher update rate. Run again by hand on rel-13's
final database (``make ir-drop ODB=...``, outside its sign-off run)::

  ir_drop: 80.2 mW analysed at the workload activity of 13415 pins, run time 7.1 min
  IR DROP PASSED: VDD 1.40% and VSS 1.64%, at most 2.0% of the supply
