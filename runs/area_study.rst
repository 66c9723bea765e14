Area against the outline goal (trial area-1)
============================================

The outline goal is 25,000 um2 for the L's bounding box at 52% starting
utilization. The floorplan derives the box from the synthesized cell area
(flops at their scan twin's size) and the nine macros, and on the RTL of
commit 8e1e9f4 it prints:

.. code-block:: text

   FLOORPLAN cells 9405.5 um2, macros 2434.4 um2, L area 22796.2 um2
   FLOORPLAN box 194.832 x 139.320 um, notch 64.962 x 55.890 um, utilization 0.519

That box is 27,144 um2. To reach 25,000 um2 the cell area must fall to about
8,455 um2, which is 950 um2 (10%) less. Before the partial rebuild the block
was 23,979 um2.

We measured where the area goes and tried cuts that keep the behavior at the
ports cycle for cycle. The cuts are on the branch ``area`` (commit 62d5937),
which is not merged.

Area by unit
------------

The flat synthesis of the flow was split by unit after coarse optimization
and each unit was mapped on its own. The split total is about 7% above the
flat figure because the mapping cannot optimize across the cuts, so the unit
figures are estimates. The flop counts are exact.

==============================================  ======  ======  =======
Unit                                            Cells   Flops   um2
==============================================  ======  ======  =======
Undo logs of levels 0 to 8                      11,088  3,781   2,106
Free maps of levels 1 to 8                      14,055  1,416   1,795
Flop levels 0 to 3                              7,653   2,370   1,327
Rebuild engine                                  7,510   664     905
Queue and ingress register                      5,457   1,404   865
Level stages 0 to 8 (logic)                     8,485   0       778
Macro levels 4 to 8 (tokens, bypass, writes)    4,970   1,017   724
Rebuild layout                                  3,626   405     469
Rebuild writer                                  2,262   469     335
Register port                                   1,408   267     209
Resolve, issue and result                       3,174   532     442
Tree glue                                       797     166     116
Split total                                     70,485  12,491  10,070
Flat synthesis                                  63,355  12,491  9,405.5
==============================================  ======  ======  =======

With the free maps' second ports, the flop levels' old-node entries and the
subtree sizes in the stages, the rebuild takes about 2,100 to 2,300 um2 in
all.

Cuts that keep the behavior
---------------------------

Each step below is a flat synthesis on top of the steps before it. Steps
under about 40 um2 are within the mapping's noise, because an equivalent
rewrite of the same logic moved the result by 35 to 45 um2.

===  ==========================================================  ======  =======
Cut  Change                                                      Flops   um2
===  ==========================================================  ======  =======
C1   The one-cycle copy of the recorded size is dropped          -71     -75.2
C2   A rank search carries the ranked tick and quantity in its   -360    -217.1
     micro-operation, and the dead outcome fields go
C3   The flop levels keep the old-node entry in undo-log         -228    -62.2
     position 0
C4   The layout derives counts from the range a placed key       -80     -49.6
     keeps
C5   Demand and census counts share a register per level         -72     -29.2
C6   Rank and parent size share a token field                    -72     -7.0
C7   Held words take their first child from the last take        -56     -40.3
C8   Level 0 logs the direction of the count change              -80     +36.0
C9   Held words take their own slot from the last take           -21     -38.8
All                                                              -1,040  -483.4
===  ==========================================================  ======  =======

Three new assertions (``old_entry_unused``, ``every_key_placed`` and
``root_attach_on_empty_side``) guard the facts that C3, C4 and C8 rest on.
Each fired on a mutated copy of its RTL. With every cut, ``make bench``
passes 16 of 16 items with the same figures as on main (254.5 M/s on the
mixed workload, latency 16), and the rebuild targets pass 19 of 20, the one
miss being the refused add's latency as on main.

The cell area falls to 8,922.1 um2 and the box to 26,013 um2 (190.782 by
136.350 um), still 1,013 um2 over the goal. A queue of 16 entries instead of
24, which the requirements allow, gives 8,689.0 um2 and 25,486 um2, and
lowers the ascending rate from 56.2 to 53.4 M/s and the random fills from
27.7 to 24.7 M/s.

Timing
------

``make place`` at four threads on the branch misses setup, where main meets
it:

=============================================  =============  ============  ========
Netlist                                        Before repair  After repair  TNS
=============================================  =============  ============  ========
Main (RTL of commit 8e1e9f4)                   -312.5 ps      +9.25 ps      0
All cuts, own smaller outline                  -385.8 ps      -67.2 ps      -17.7 ns
All cuts, main's outline                       -461.5 ps      -48.3 ps      -4.1 ns
=============================================  =============  ============  ========

The worst paths are the level-8 read through the key compare into the
quantity write data, and level-2 and level-3 node writes, none of which the
cuts touch. The flat mapping reshuffles these loops after any edit: in the
synthesized netlists before placement the same level-8 path reads from +19.9
to -73.2 ps across the variants (main -1.8 ps), and C1 alone, a change in the
rebuild's choice, moved it by 26 ps. Keeping the level stages as separate
modules in synthesis would stop edits elsewhere from moving them, and has not
been tried.

Conclusions
-----------

* The outline goal is not reached by cuts that keep the behavior. The
  remaining 235 um2 after the cuts and the shorter queue would need a
  smaller rebuild: estimates, none measured, are about 150 um2 for the
  census, whose removal lowers the ascending and random occupancy figures,
  and about 60 um2 for the choice's third key.
* Any area change needs its own timing closure, because the flat mapping
  moves the level loops.
* A mutant that stops a remove from lowering its side's live count passes
  the ``operations`` and ``best`` runs of the bench. On main the whole bench
  (``make bench``) kills it: the ``failures``, ``occupancy``, ``workload``,
  ``random``, ``resets`` and ``registers`` runs fail on result mismatches.

Not run
-------

No tree, routing or sign-off timing, no mutants, coverage, equivalence or
gate-level simulation, and no protocol model on the branch. The
specification has not been changed for the cuts.
