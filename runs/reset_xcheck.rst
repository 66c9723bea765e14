Four-state reset check
======================

``scripts/reset_xcheck.sh`` elaborates the RTL with Yosys into plain Verilog,
because Icarus cannot read the SystemVerilog of the RTL (named assignment
patterns, ``inside``, member selects of struct arrays, concurrent assertions).
Icarus then simulates the whole ``obe`` from an unknown start, applies both
resets for their minimum length, and samples ``op_ready``, ``res_valid``,
``reg_ack`` and ``scan_out`` for 400 core cycles.

* ``make reset-xcheck`` on the RTL of commit e886832, which equals that of
  commit dc768a8, passes:

  .. code-block:: text

     RESET_XCHECK PASS: op_ready, res_valid, reg_ack and scan_out known in 497 samples after the resets

* On a copy in the build folder with the reset of the queue's outstanding
  count removed, it fails and exits 1:

  .. code-block:: text

     unknown at 49000 ps (core_clk): op_ready=x res_valid=0 reg_ack=0 scan_out=000000000
     RESET_XCHECK FAIL: 496 of 497 samples had an unknown control output

The check is part of ``make own-checks``, so ``make signoff`` runs it and fails
when it fails.

The check sees only a missing reset that leaves an output unknown. A flop that
its own logic clears during reset (``reg_ack`` while ``reg_req`` is low) is not
caught when its reset is removed. The elaborated netlist is Yosys's reading of
the RTL, not the synthesized or final netlist.
