Static IR drop: where the drop was, and the grid change
=======================================================

The sign-off run ``full_r`` read 7.1% on VDD and 7.0% on VSS against 2% a rail,
worst at the L4 and L5 macros, at 95.0 mW. The macros are now counted at their
own Liberty power alone, about 49.5 mW in all, and the cells at 27.3 mW, so
about 77 mW.

Analysis
--------

We ran OpenROAD's ``analyze_power_grid`` on the placed database (typical
libraries, 0.7 V), with the kit's layer resistances and 0.01 ohm a square on M8
and M9, feed points at the bump points of ``signoff/obe.power.toml``, and each
instance's ``report_power`` figure scaled to the cell and macro totals above.
At the old 95 mW split this reads 7.04% on VDD and 7.25% on VSS, against
sign-off's 7.1% and 7.0%. ``scripts/ir_split.py`` follows the path of falling
drop from the worst macro pin and the worst cell pin back to a feed point and
adds the drop up by level. It needs the grid's nodes as well as the pins, and
the voltage file that the sign-off check leaves holds pins alone, so it reads
our own analysis's files and cannot split the sign-off check's. It was seen to
fail on a missing file, a bad number and a file of pins alone.

Worst pins, drop in mV at 76.8 mW, before and after the change:

=========================  ==========  ===========  ===========  ===========
Level                      VDD macro   VDD cell     VSS macro    VSS cell
=========================  ==========  ===========  ===========  ===========
M9 from the feed points    4.7 / 0.1   3.0 / 1.9    0.0 / 0.0    0.0 / 2.1
M9 to M8 vias and M8       3.7 / 5.7   7.0 / 3.6    8.9 / 6.3    3.2 / 6.6
M8 to M5 stacks            18.5 / 1.4  5.1 / 1.8    18.7 / 2.1   7.2 / 0.3
M5 straps                  7.1 / 0.9   2.2 / 1.3    4.7 / 2.0    8.5 / 0.1
M5 to M2 stacks                        1.6 / 0.7                 1.8 / 0.3
M2 and M1 rails                        2.3 / 2.3                 2.8 / 1.8
Macro M4 rows              2.6 / 1.2                5.2 / 0.8
Total                      36.5 / 9.4  21.1 / 11.5  37.6 / 11.1  23.6 / 11.2
=========================  ==========  ===========  ===========  ===========

The macros drew about 8 mA a rail through one 0.12 um M5 strap, which reached
M8 through three stacks of four cuts. The cells of the 10 um L8 channel sat on
one M5 pair with one column of cuts. The M9 pitch of 10.8 um put only one or two
straps of a rail under a pad.

Change
------

====================================================  =============
Grid (same cells and currents)                        VDD / VSS
====================================================  =============
Before                                                5.22 / 5.37%
M9 lined up with the bumps                            4.62 / 4.85%
and four 0.216 um M5 pairs over each macro            2.37 / 2.27%
and core M5 straps 0.216 um instead of 0.12           1.61 / 1.61%
As built in ``flow/grid.tcl`` (macro straps centred)  1.64 / 1.59%
The same, placed again on the new grid                1.74 / 1.67%
====================================================  =============

The feed points were generated again from the new grid (297 VDD and 216 VSS on
M9, 171 and 90 before). The grid takes 12.0% of M5's track length (7.0%
before, 27.3% over the macros), and the stacks now touch 10.8% of M7's tracks
outside the macro columns.

Not run
-------

The new grid has not been through a tree, routing, GDS or the kit's DRC deck,
so its three-column stacks, the macro stacks and the M9 spacing of 1.97 um are
unchecked, and no sign-off IR figure exists for it. At the old 95 mW it would
read about 1.85% and 2.10%. The placed databases of this analysis had 7,833
repair buffers not yet joined to the supply nets, because the placement stage
never ran ``global_connect``. The analysis joined them first, and the
placement stage now does so too.

Power at placement
------------------

``report_power`` at SS with the flow's default activity, before the tree,
gives 11.2 mW sequential, 22.2 mW combinational, 0.6 mW in the clock gates and
49.7 mW in the macros. It is an estimate without the workload's activity, and
it credits clock gating with nothing. Buffers and inverters are 12.2 mW of the
combinational share, and the gain buffering of the placement repair (5,186
cells, 2,098 of them BUFx24) takes 9.8 mW of that, the largest part that looks
too large against the 8 mW planned for the cells.
