Scan shift, clock transition and derate checks
==============================================

Three of the project's own checks judge what sign-off does not measure. Each
takes a database, exits 0 on a pass, 1 on a miss and 2 when it cannot run, and
is run from ``scripts/checks.mk``:

==================  ===========================================  ======================================
Target              Script                                       Judges
==================  ===========================================  ======================================
``scan-shift``      ``scripts/scan_shift.py``                    Every chain shifts its own pattern
``clock-slew``      ``scripts/check_clock_slew.tcl``             Clock transition at most 80 ps at SS
``derates``         ``scripts/check_derates.py``                 Long-life derates in every timing session
==================  ===========================================  ======================================

``make own-checks ODB=...`` runs all three, and ``make own-checks-fail-demo``
builds the bad inputs from ``DEMO_ODB`` (default ``ODB``) and expects status 1
from each check.

Scan shift
----------

The netlist is written from the database and the chains are traced from
``scan_in`` through SI and QN to ``scan_out``, through buffers and inverters.
The trace gives each chain's length and whether it inverts, and fails a chain
that forks, breaks, ends at another chain's port or holds a synchronizer flop,
and any SDFH flop on no chain. Verilator then simulates the netlist with the
kit's cell models from Yosys ``read_liberty``, our own clock gate model and the
macro models of the testbench. Every flop starts at a random value.
``scan_en`` is held high and both resets are released, so that each clock gate's
own enable follows the shifted state and only its test enable keeps it open. The
core chains are shifted with ``core_clk`` alone and chain 8 with ``reg_clk``
alone. Each chain gets zeros for its length, a walking one across eight bytes
and its inverse, and every bit from the chain's length on is compared at
``scan_out``.

On ``4_2_cts_repair.odb`` (65,414 instances):

.. code-block:: text

   scan_shift: 11608 scan flops, 11608 on chains, 4 synchronizer flops
   scan_shift: Verilator build 84 s
   chain 0 on core_clk: 1446 flops, not inverting, 1574 bits checked, 0 wrong
   chain 1 on core_clk: 1447 flops, inverting, 1575 bits checked, 0 wrong
   chain 8 on reg_clk: 34 flops, not inverting, 162 bits checked, 0 wrong
   SCAN SHIFT PASSED

The whole run takes about 90 s, almost all of it in the Verilator build (four
jobs). The simulation itself takes 0.1 s. A time-out or a tool that fails ends
the check with status 2.

Clock transition
----------------

The check reads the slow libraries and ``constraints/func.sdc`` with
``::clock_tree_built`` set, as the tree stage does. A routed database is
extracted with the kit's ``rcx_patterns.rules``, a SPEF can be given as a
second argument, and otherwise the placement estimates of the tree stage are
used. The output says which. Every load of a net from ``core_clk`` or
``reg_clk``, through buffers, inverters and clock gates, is judged, and so is
the output of every such buffer, inverter and gate, since the SDC's
clock-path limit holds there too and the timer can read a driver's output
slower than all its loads. A load that is no register, clock gate, macro or
buffer input fails as well.

.. code-block:: text

   clock_slew: final.odb at the slow corner, parasitics from extracted from the routing of 2656 clock nets (asap7/rcx_patterns.rules)
   clock_slew: 12556 register, 962 clock gate, 18 macro and 1859 buffer pins, 0 other loads
   clock_slew: 1692 buffer and 962 clock gate outputs
         72.6  buffer output      clkbuf_macro_0/Y
         72.4  buffer output      clkbuf_macro_1/Y
         68.3  clock gate         eco_gate_23/CLK
   CLOCK SLEW PASSED: 18049 clock pins at most 72.6 ps, limit 80 ps

That is rel-20's final database inside its ``make signoff`` (three of the ten
worst lines shown). The two worst pins are the outputs of the single macros'
leaf buffers; every load reads 68.3 ps or less. It takes
about 2 minutes with the extraction. On ``3_place.odb``, which has no tree,
the check before it read outputs failed every clock pin (9,561 ps worst); the
present check stops there with status 2, since it finds no clock buffer (read
from the script, not run).

Derates
-------

Each configuration is loaded in its own OpenROAD session with estimated
parasitics:

* sign-off's, one session for each mode of ``signoff/obe.toml`` (func, shift)
  and each asap7 corner (SS, TT and FF, roles slow, typical and fast), with
  ``SIGNOFF_MODE``, ``SIGNOFF_CORNER`` and ``SIGNOFF_ROLE`` set both as Tcl and
  environment variables,
* the flow's one-corner session through ``open_stage`` of ``flow/common.tcl``,
  with ``FLOW_CORNER_ROLE`` as ``flow/flow.mk`` sets it (slow),
* the flow's two-corner session of the tree, repair, routing, ECO and final
  stages (slow and fast libraries, constraints read once with the slow role).

In each session the worst core-to-core setup and hold paths and the setup and
hold paths from a macro's ``rclk`` are reported with every pin. The derates are
then removed, the same paths are reported again pinned to their pins and
edges, and each arc's delay is divided by its plain delay. The launch side of a
setup path and the capture side of a hold path are late. A derate fails when
any arc reads back weaker than this table, which follows from 5% OCV, 4% aging
and 10% for the typical-only macros:

==================  ==============  ==============  ==============
Arcs                slow            typical         fast
==================  ==============  ==============  ==============
late cell, data     1.092           1.050           1.050
late cell, clock    1.092           1.050           1.092
early cell          0.950           0.950           0.950
late net            1.050           1.050           1.050
early net           0.950           0.950           0.950
late macro          1.144           1.100           1.100
early macro         0.900           0.900           0.900
==================  ==============  ==============  ==============

Every configuration applies exactly these, except the flow's two-corner session
at FF, where late data cells get 1.092 and late macro arcs 1.144 because the
slow role is read for both corners. That only tightens FF setup, and is
reported as ``tighter``.

The first run failed on noise, not on a derate. A wire's plain delay follows
the slew that drives it, and the two runs settle it slightly differently, so a
0.05 ps clock wire read back 0.9655 against 0.950. Wires under 0.2 ps are now
left out. Longer wires read back within 0.13% of their derate, and each
category keeps at least three of them.

.. code-block:: text

   signoff shift FF        fast  early net clock  44  0.9497  0.9655  0.9500  0.950  WEAKER  (before)
   signoff shift FF        fast  early net clock  40  0.9497  0.9506  0.9500  0.950  as needed  (after)

The eight sessions take 2.5 to 3.5 minutes, four at a time.

Bad inputs
----------

``make own-checks-fail-demo`` built each bad input from the rebuilt
``4_2_cts_repair.odb`` and every check ended with status 1 (5.5 minutes in
all):

==============================  ==========================================  ===============================================
Bad input                       Made by                                     Result
==============================  ==========================================  ===============================================
SI of two flops swapped         ``tests/cases/scan_swap_si.tcl``            chains 4 and 7 end at each other's ``scan_out``
One clock gate's SE tied low    ``tests/cases/scan_gate_enable.tcl``        traces clean, simulation fails on chain 5
Macro clock buffer BUFx2        ``tests/cases/clock_slew_weak_buffer.tcl``  two macro clock pins at 232.7 ps
Aging dropped, derates removed  ``tests/cases/derates_weak.toml``           13 derates weaker, at SS and FF
==============================  ==========================================  ===============================================

.. code-block:: text

   FAIL chain 4 forks or breaks after 2221 flops (0 scan inputs, ports ['scan_out[7]'])
   FAIL chain 7 forks or breaks after 672 flops (0 scan inputs, ports ['scan_out[4]'])
   chain 5 on core_clk: 1447 flops, inverting, 1575 bits checked, 236 wrong
   CLOCK SLEW FAILED: 2 of 14540 clock pins above 80 ps, worst 232.7 ps
   FAIL signoff weak SS: late cell derate on data paths 1.0500 at _59357_/Y (macro_setup path), needs 1.092
   FAIL signoff weak FF: late cell derate on clock paths 1.0500 at clkbuf_1_0_0_core_clk_regs/Y (setup path), needs 1.092

The clock gate case first passed, because the testbench held both resets. Every
gate is enabled in reset for the synchronous reset, so a cut test enable was not
seen. The testbench now releases the resets during the shift.

Not run or not checked
----------------------

* The clock transition check's extraction path has run on rel-20's routed
  databases; its SPEF argument has not been run.
* The driver output case was run by hand on rel-20's second-pass database
  (``5_4_eco.odb``): the check failed with status 1 on ``clkbuf_macro_2/Y``
  alone (82.5 ps), and the check of commit c92fcf8 passed the same database
  (15,395 pins at most 68.3 ps). ``make own-checks-fail-demo`` with this case
  has not been run.
* The shift simulation has no delays. Shift hold and setup are sign-off's
  timing of the shift mode.
* The derate check reads back about 40 arcs of each kind on four paths of each
  configuration. A derate set on a few other cells or nets alone would not be
  seen. The sign-off sessions are imitated from the documented variables, not
  taken from sign-off's own scripts, and use estimated parasitics.
* The typical corner is held to OCV alone, since the aging targets are set at
  the slow and fast corners.
* The hand-off views (``flow/views.tcl``) carry no derates by design and are
  not checked.
