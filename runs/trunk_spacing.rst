Spacing beside the trunk wires
==============================

The sign-off routing check of full_12 on eco-6 reported 24 Metal Spacing
markers, 23 on M6 and 1 on M7. Each is between a clock net with the trunk rule
and a signal net, and 15 of the signal nets were made by the ECO. The router's
own check reported none, and the kit's DRC deck passes the GDS.

Cause
-----

We read one pair from the final database (clknet_3_3_0_core_clk_regs and the
hold net net22378 at 54.4, 75.4 um):

.. code-block:: text

   clknet_3_3_0_core_clk_regs  M6  54.076 75.200  54.816 75.360  width 0.160  rule clock_trunk
   net22378                    M6  51.452 75.392  54.748 75.424  width 0.032

The gap is 32 nm over a parallel run of 0.67 um. The LEF's M6 spacing table
asks 72 nm once either wire is wider than 33 nm, so the marker is real.
``drt::check_drc`` on the final database, over a 10 um box around the pair,
reports three unrelated markers and not this one. It stays silent when the
trunk rule is taken off the nets and when the rule's spacing is raised to
136 nm, so the router neither routes nor checks against the wide wire's
spacing. The sign-off check reads the wires back from a DEF in which the wide
wires are also written as rectangles, and then finds them.

Trial: keep-outs beside the wide wires (eco-7)
----------------------------------------------

A thin obstruction (8 nm) 32 nm beside every wide trunk wire, and 64 nm beyond
its ends, would make the router keep other wires 72 nm away, while the trunk
wire itself stands 32 nm from it, which the router accepts. On eco-6's final
database, 3,000 wide wires gave 11,185 pieces, and ``check_drc`` then flagged
269 signal nets and no trunk net. The pair above came out as a short with the
obstruction.

In the ECO's first pass (flow of commit c43cf2e) the repair rerouted 738 nets,
against 268 in eco-6, and the detailed route did not converge:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 8229.
   [INFO DRT-0199]   Number of violations = 6360.
   [ERROR DRT-1231] Pin u_tree.g_level\[2\].g_flop.u_level.token\[126\]$_SDFF_PN0_/SE does not have access point
   [INFO DRT-0199]   Number of violations = 14604.
   ...
   [INFO DRT-0199]   Number of violations = 11825.

We stopped it after eight iterations and 80 minutes and took the keep-outs out
of the flow again (commit e25c8f4). The router moves the trunk nets that it
rips up, and then meets their own keep-outs. The 24 markers stay a listed
miss.

Not run
-------

* Keep-outs only beside the signal wires that stand too close were not tried,
  since finding them means repeating the sign-off routing check in the flow.
* No narrower trunk rule was routed through a whole flow. A spacing-only rule
  (32 nm wide, 72 nm apart) would need no wide-wire spacing at all, and it
  more than halved the trunk wire below M6 in a reroute trial (run record
  Clock trunk below M6), but it raises the trunk's resistance fivefold against
  the clock slew limits.
