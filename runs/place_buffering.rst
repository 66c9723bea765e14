Placement: high-fanout buffering and the reset budget
=====================================================

The first placement at the slow corner missed setup by 208 ps over 12,807
endpoints. The RTL of the working tree did not yet elaborate at the top, so
these two runs used a build copy whose top joined the tree's changed ports
(``clear``, one validate port with a level). Every other module was as
written. Synthesis gave 51,441 cells, 11,615 of them flops, and 7,963 um2 of
cells once scan flops replace them.

Cause
-----

The worst paths started at ``scan_en`` and ran through about 30 buffers in
series to the SE pins, 730 ps after the input delay:

.. code-block:: text

   400.0  400.0 v input external delay
    23.1  427.4 v input10687/Y (BUFx12f_ASAP7_75t_L)
    28.4  455.7 v wire11589/Y (BUFx16f_ASAP7_75t_L)
   ...
    24.7 1129.1 v clone11814/Y (BUFx12f_ASAP7_75t_L)
                 -207.8   slack (VIOLATED)

``repair_design`` had fixed slew along the Steiner route of the 11,600-pin net
instead of building a tree, and the placer's timing mode had kept the same
kind of chains. ``core_rst_n`` was buffered the same way. It also runs without
a register to ``res_data`` (the result word is gated by the reset) as well as
to ``op_ready``, so its 400 ps input budget left nothing for its tree on the
way to the result port (-204 ps).

Fix
---

* The repair stage removes every synthesis and placer buffer, buffers the
  ports, and runs ``repair_design -buffer_gain 4``, which builds fanout trees.
  ``scan_en`` then met with 36 ps to spare.
* ``core_rst_n`` gets 150 ps in func mode, so 320 ps remain to ``res_data``
  and 470 ps to ``op_ready``.
* SLVT views are loaded, and ``repair_timing`` may swap a cell to SLVT where a
  path needs it.

=========================  ==========  ==========
Placed, slow corner        place-1     place-2
=========================  ==========  ==========
setup WNS                  -208 ps     -8.9 ps
setup TNS                  -882 ns     -0.23 ns
failing before repair      12,807      3,069
area with macros           10,958 um2  12,045 um2
utilization over the L     0.547       0.602
SLVT share                 0           2.1%
=========================  ==========  ==========

The remaining paths are the macro loop (L7 read data to its own write data,
-64 ps before the last repair) and the issue stage's queue select, whose index
register drives six levels of BUFx24. Both are for the RTL to shorten or
duplicate, since timing repair after the clock tree will not recover them with
margin.

Not checked
-----------

Hold was read at the slow corner with ideal clocks only. No global route was
run for these two placements; the placer's own estimate had 6.9% of its tiles
over capacity. A few pins were still up to 6 ps over the 150 ps slew limit
after legalization in place-2, which the stage now repairs again.
