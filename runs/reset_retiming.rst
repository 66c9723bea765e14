Engine reset registered at the boundary
=======================================

The last full sign-off run (``full_r``) counted 555 port registers more than
50 ps from the mean clock arrival, because every register that ``core_rst_n``
reached was a port register, and the reset ran without a register to
``op_ready`` and ``res_valid``. The engine reset now passes one flop
(``obe_reset_retime``) beside its pin, and the engine takes it one
``core_clk`` edge after the port. ``reg_rst_n`` reaches no output without a
register and stays as it was. The interface gives the port behaviour by cycle
and the minimum lengths (40 ``core_clk`` cycles, 4 ``reg_clk`` cycles).

Check
-----

The RTL was read by Yosys (``read_slang``), flattened and mapped to single-bit
gates, and a one-off script walked back from every output bit, stopping at
flops, clock gates and macros. It was not committed.

.. code-block:: text

   frozen RTL:   PATH core_rst_n -> op_ready
                 PATH core_rst_n -> res_valid
                 2 reached, exit 1
   new RTL:      163 output bits, 125 input bits, 0 output bits reached from
                 an input without a register

``core_rst_n`` now reaches one flop input, against 1,939 flop inputs and 24
clock-gate enables before.

Testbench
---------

The reset checks of the testbench were rewritten from the interface's table,
and the resets runs gained operations at the edges of a core reset, a core
reset in each core cycle of a register transfer (83 offsets), a register reset
in each ``reg_clk`` cycle of a transfer, both resets together, and resets of
exactly the minimum lengths in traffic. Each new check was seen to fail on a
copy of the RTL or the bench with the fault it looks for (the reset taken
straight from the port, ``op_ready`` low in cycle R, and others). All twelve
runs pass, with coverage and mutants above their bars.

Not run
-------

No synthesis, timing or port skew figure exists for this RTL yet. The review
rows C6 to C8 on the reset are open.

Feed-through check
------------------

The RTL walk above was replaced by a committed check on the database,
``scripts/check_feedthrough.tcl``, run as ``make feedthrough ODB=...`` and in
``make own-checks``. It reads the slow-corner libraries, the database and
``constraints/func.sdc``, and asks OpenSTA for every path from the 123 input
ports other than ``core_clk`` and ``reg_clk`` to the 172 output ports,
unconstrained paths included. The search runs once with ``scan_en`` held at 0,
as the functional constraints set it, and once with ``scan_en`` free. Beside
it, the fanin of each output is traced on every timing arc with case analysis
ignored, and must start only at register clock pins or tie cells. That trace
also covers the two clock ports.

We guard against an empty answer from a search that saw nothing. Each setting
must also find paths from the inputs to any endpoint and from any startpoint to
the outputs. Every output that is not driven by tie cells alone must be an
endpoint of that second search, otherwise the check ends with status 2. The 31
tied outputs are the ``res_data`` bits that the interface gives as zero.

On the final database of rel-2, whose build folder stands for ``REL2_BUILD``:

.. code-block:: text

   $ tclsh scripts/check_feedthrough.tcl REL2_BUILD/flow/final.odb
   feedthrough: 123 input ports searched (clock ports core_clk, reg_clk left out), 172 output ports
   feedthrough: scan_en at 0: 0 paths from an input to an output
   feedthrough: scan_en at 0: 129 endpoints reached from the inputs, 141 outputs from any start
   feedthrough: scan_en free: 0 paths from an input to an output
   feedthrough: scan_en free: 11912 endpoints reached from the inputs, 141 outputs from any start
   feedthrough: fanin on every arc: 0 paths from an input port, 31 constant outputs
   FEEDTHROUGH PASSED: no path without a register from 123 input ports to 172 output ports

The bad database (``tests/cases/feedthrough_port.tcl``) puts an AND gate
between ``op_ready``'s output buffer and the logic before it, with its second
input on the ``core_rst_n`` port net. The check ends with status 1 on it,
as ``make own-checks-fail-demo`` expects:

.. code-block:: text

   feedthrough_gate AND2x2_ASAP7_75t_L: A op_ready4452, B core_rst_n, drives output11104/A before op_ready
   FAIL core_rst_n -> op_ready (scan_en at 0, scan_en free, fanin)
     150.00  150.00 v input external delay
      24.05  175.69 v feedthrough_gate/Y (AND2x2_ASAP7_75t_L)
      28.68  204.37 v output11104/Y (BUFx3_ASAP7_75t_L)
   FEEDTHROUGH FAILED: 1 paths from an input port to an output port without a register

==========================================  ============================  ======  ==========
Database                                    RTL                           Status  Paths
==========================================  ============================  ======  ==========
rel-2 ``final.odb``, routed                 one retiming flop (d3c5d03)   0       0
``3_place.odb``, placed                     eleven copies (cef8e3a)       0       0
rel-4 ``3_place.odb``, placed               level-count events (bba408e)  0       0
rel-2 with the AND gate                     one retiming flop             1       1
``3_place.odb`` with the AND gate           eleven copies                 1       1
==========================================  ============================  ======  ==========

In rel-2 the fanin of ``op_ready`` starts at the retiming flop
(``u_core_reset.rst_n``) and the queue's ``ready_q``, and that of
``res_valid`` at the retiming flop and ``res_valid_q``. The reset reaches
``op_ready`` through five buffers, a NOR2 and the output buffer.

Three variants were tried by hand on rel-2 and not kept as cases. With the
AND gate's second input on ``scan_en`` instead, the search finds the path only
with ``scan_en`` free, which is why both settings are searched. With only the
clocks defined and no port delays, the path from ``core_rst_n`` is found as an
unconstrained path. With the ``op_ready`` port joined straight to the
``core_rst_n`` net, the check ends with status 1 on that pair.

Each ``scan_out`` bit is driven by its chain's last SDFH flop through one to
four buffers and no logic, so ``scan_in`` reaches ``scan_out`` only through
the whole chain. The last flops are functional flops (for example
``u_order.u_queue.entries[350]`` on chain 6 in rel-2), so ``scan_out`` follows
their state in functional use as well. The functional constraints give
``scan_out`` 500 ps out on ``core_clk`` and 4 ns on ``reg_clk`` for chain 8.

The check does not cover the following:

* A path through an arc that OpenSTA disables to break a combinational loop.
  No loop was reported on these databases.
* The shift constraints file, which is not read. Freeing ``scan_en`` enables
  every arc that holding it at 1 does.
* Whether the netlist matches the RTL, which is sign-off's equivalence check.
  The routed database of the current RTL has not been checked, because it
  does not exist yet.
