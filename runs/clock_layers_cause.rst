Clock trunk below M6: causes on eco-2
=====================================

``scripts/clock_layers.py`` on eco-2 failed 243 items on 241 of 1,237 trunk
nets (nets above the leaf buffers). The set of trunk nets is the same in every
stage from the tree to the final database, and every one is a clock net in
each, so no repair after the tree makes a trunk net.

Causes
------

========================  ====  ===========================================================
Group                     Nets  Cause
========================  ====  ===========================================================
No trunk rule             10    Each also drives one of the tree builder's dummy loads, an
                                inverter. The tree stage gave the rule only to nets whose
                                loads are all ``BUF*`` cells, while the check counts
                                inverters as buffers. None of them is one of the five nets
                                of GRT-0273, which keep the rule in the database.
Wire below M6             233   The detailed router. The global route gives every trunk
                                net guides on M6 and M7 only, plus M1 to M5 in the gcells
                                that hold a pin, and all 963 stray pieces lie outside the
                                lower-layer guides. The router takes guides as a cost, not
                                a limit, and has no layer range for one net.
========================  ====  ===========================================================

The trunk rule (0.16 um wide) drives the long detours. The 10 nets without it
routed almost clean, 8 of them with no wire below M6, and rerouted with the
rule all 10 failed with 6 to 58 um. The stray pieces are minimum-width M4 and
M5 (560 on M5, 293 on M4), where the rule sets no width. By shape, 71 nets are
short links between two pins less than 2.5 um apart, 78 have lower wire up to
3 um from a pin and 84 further out (median 6.1 um, at most 24.2 um).

Reroute trials
--------------

Both ran on a copy of eco-2's final database at four threads: fillers
removed, the wires of the 241 nets destroyed, the rule given to the 10,
``detailed_route``, then the check.

===========================================  ===========  ============  ==================
Figure                                       eco-2        0.16 um rule  0.032 um, 0.072 sp
===========================================  ===========  ============  ==================
Check failures                               243          210           133
Wire below M6 beyond the stubs               953 um       1,077 um      213 um
Median / largest per failing net             2.3 / 24.2   2.9 / 57.6    1.2 / 18.1 um
Router markers at the end                                 0             0
Run time                                                  97 min        50 min
===========================================  ===========  ============  ==================

A spacing-only rule more than halves the failures, but the specification
gives the trunk double width, so it was not put into the flow. Of the 133
left with it, 51 are links between two nearby pins, where the router takes a
1 to 3 um wire on M2 to M5 rather than two via stacks to M6, and no setting
for one net was found that stops it. The check counts a wire as a stub only
within 1 um of one pin, so such a link fails although every point of it is
within 1 um of some pin.

Not run
-------

The fix for the 10 nets (the rule for nets whose loads are all buffers or
inverters) has been tried on the tree stage's database only (1,237 nets take
the rule, against 1,227) and not through a flow run. No timing or slew was
checked on either rerouted database, and the narrow rule was not tried on a
fresh route of the whole trunk.
