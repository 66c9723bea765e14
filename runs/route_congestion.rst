Global route: overflow with the wide clock trunk
================================================

route-1 ran ``flow/global_route.tcl`` on cts-2's database: signals on M2 to M7
with the platform's 0.25 adjustment, nets above the leaf buffers on M6 and M7,
and those 386 nets on ``clock_trunk`` (0.16 um wide, 0.072 um apart on M6 and
M7). Pin access took 6 minutes on 8 threads. The grid and the adjustment leave
about two thirds of each layer:

.. code-block:: text

   M2         Horizontal     618241        443395          28.28%
   M6         Horizontal     546479        368313          32.60%
   M7         Vertical       562401        380189          32.40%

The first 50 overflow iterations did not clear the overflow. The router then
dropped the trunk rule on 17 nets, all roots of gated subtrees in the
operation queue and the level 3 nodes, and on one trunk net of the register
tree after the next 50:

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_order.u_queue.g_entry\[15\].entry_clk
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_1_1_0_core_clk_regs

We stopped the run after 40 minutes, in its third round of iterations. It
wrote no congestion report and no database.

Probe of the trunk rule
-----------------------

Two probes in ``build/`` ran the same global route on cts-2's database with
10 iterations a round and ``-allow_congestion``: one with the trunk rule as
built, one with the trunk at minimum width (0.032 um) and twice the spacing.

==========================================  ===========  ===============
Trunk rule                                  0.16 wide    0.032, spaced
==========================================  ===========  ===============
nets whose rule the router dropped          58           14
overflow after the first 10 iterations      yes          yes
==========================================  ===========  ===============

The narrow rule cuts the trunk's demand on M6 and M7, but overflow remains
without it. So the trunk width is not the only cause. The gated subtree roots
of the queue and of the flop levels, which sit where the queue meets the tree
below the notch, are the first nets the router gives up on.

Not done
--------

* No congestion report was read, so the overflow's place and layers are not
  known. Both probes were stopped before they wrote one.
* The repair on routed parasitics in ``flow/global_route.tcl``, detailed
  routing (``flow/detail_route.tcl``) and the final views (``flow/final.tcl``)
  have not run.
* The next run should first write the congestion report at the end of the
  first round (``-congestion_iterations`` small, in ``build/``), then decide
  between the narrow trunk rule, the rule only on the main trees, lower
  adjustments on M4 to M7, and soft blockages at the channel mouths in the
  placement stage.

route-2: the column at the notch
--------------------------------

The first probe's report (build/, 3 iterations a round, ``-allow_congestion``)
put nearly all of the overflow in one band, x = 108 to 121 um, from the south
edge up to the notch. That is the L4 and L5 column, which stood at the notch's
inner edge. The east leg below the notch joins the rest of the core only across
that edge, and over the column's 58 um only M6 carries east-west wires:

.. code-block:: text

   M4              485350        195722           40.33%             3 /  0 / 211
   M6              368313         95419           25.91%             5 /  0 / 763
   M7              380189         39497           10.39%             3 /  3 / 156

Three changes went into the next placement (commit 9d5e5d8): the macro chain
stands 12 um back from the notch, the scan chains follow clock-gate groups,
and M6 and M7 keep 90% of their tracks in global route instead of 75%.

cts-3 then came out with 1,873 hold buffers instead of 11,749, and 56%
utilization instead of 67%. Global route (route-2) still dropped the trunk rule
on 16 nets in 35 minutes and was stopped. Two short probes on its input, with
the trunk rule and without it, moved the overflow onto the macro columns
themselves, and 96 of its 172 gcells had no horizontal capacity at all:

.. code-block:: text

   without trunk rule, 2 iterations
   M6              484365         99651           20.57%             7 /  0 / 546

The gcells without capacity lie over the macros, in the rows of the M8 straps.
pdngen fills each M5 to M8 crossing with a via array as tall as the M8 strap
(1.6 um, 20 cuts), so every M5 strap that crosses a macro closes all M6 tracks
in those rows. We limited the M5 to M8 arrays to four rows of cuts
(``-max_rows 4``), which leaves the M6 tracks between them open. The same
probe with the grid rebuilt that way:

.. code-block:: text

   M6              497118        124778           25.10%             2 /  0 / 17
   Total          3046994        987943           32.42%             3 /  0 / 18

============================  ==========  ==========  ================
Probe on cts-3, 2 iterations  trunk rule  no rule     rule, 4-row vias
============================  ==========  ==========  ================
M6 overflow                   143         546         17
total overflow                158         566         18
============================  ==========  ==========  ================

The via arrays carry the current from M8 to M5 for the cells and the macros,
so the grid's drop must be judged again at sign-off with the smaller arrays.

route-3 and route-4: no overflow
--------------------------------

route-3 ran on the placement and tree of the final RTL (commit e7af702) with
the smaller via arrays. Global route converged in 2.5 minutes with no overflow,
and the router kept the trunk rule on all 379 trunk nets:

.. code-block:: text

   M6              497118        113685           22.87%             0 /  0 /  0
   M7              500085         48757            9.75%             0 /  0 /  0
   Total          3046335       1046960           34.37%             0 /  0 /  0

Its repair on routed parasitics ran before ``global_route -start_incremental``,
so every net that the repair split kept the route of the whole net. The
incremental route then read slews up to 629 ps and setup at -159 ps, and
detailed routing stopped at once with DRT-0509 (the layer flags of
``detailed_route`` are gone from this OpenROAD). route-4 moved the repair
inside the incremental route and set the layers by ``set_routing_layers``.

Setup read -252 ps when the global routes were first estimated, against
-15 ps after the tree, and the repair took it to -33 ps. Hold repair then put
1,433 buffers on scan inputs at -70 ps. The estimate gives the trunk wires,
which are 0.16 um wide, the resistance of a minimum-width wire, so part of
that change of skew is the estimate's. After the incremental route the
estimate still read -354 ps, with slews to 670 ps on nets such as a 27-pin net
of a fanout buffer spread over 36 by 25 um and routed mostly on M2 and M3.
Detailed routing was started on route-4 as it stood, and the ECO stage judges
the routed database on extracted parasitics.

Detailed routing of route-4 went from 32,948 markers after the first pass to
none after seven passes, in 48 minutes on 8 threads. The trunk's 0.16 um wires
gave the only markers that the passes had to work at on M6 and M7 (rectangles
only, 418 on M6 and 118 on M7 after the third pass), and none were left:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 32948.
   [INFO DRT-0199]   Number of violations = 7541.
   [INFO DRT-0199]   Number of violations = 6851.
   [INFO DRT-0199]   Number of violations = 210.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.

The stage then stopped in fill (DPL-0050, no fill for the SLVT implant) before
it saved the database, so the routing was lost and ran again (route-5) with
both fill lists and a save right after the router.
