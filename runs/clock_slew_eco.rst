Clock transition after the ECO
==============================

Rel-13's own clock slew check failed on 16 of 15,318 clock pins at SS, up to
100.4 ps against the specification's 80 ps. Every one of the 16 pins is a load
of one net, ``clknet_leaf_68_core_clk``, read on rel-13's final database:

======================================  =============================  ===========
Load                                    Place (um)                     Slew (ps)
======================================  =============================  ===========
``eco_leaf_buf_031651/A`` (BUFx12)      117.2, 68.4                    100.4
seven tree-stage gate copies            67.5 to 70.7, 83.9 to 86.2     88.9 to 94.5
``eco_gate_0``, ``eco_gate_1``          52.9 to 55.0, 94.9 to 98.1     88.9
three token gates of levels 1 to 3      55.1 to 58.9, 90.9 to 94.3     under 80
two delay buffers and a dummy load      50.9 to 61.5, 89.8 to 95.2     under 80
======================================  =============================  ===========

The driver is a BUFx8 at (61.1, 90.0) um. The tree stage copied the level 1
to 3 token gates onto this leaf, and one copy stood 78 um away at the far
corner. The ECO's first pass added two more gate copies to the leaf, and its
second pass found the leaf at 99.6 ps and split it. The split takes only the
slow loads within 30 um of the slowest, which was the lone far copy, and put
its BUFx12 at the copy's own place. The long wire thus stayed on the BUFx8,
now ending at the buffer's input, and the other loads near the driver still
read up to 94.5 ps behind it.

Mend
----

Commit 1fd2d5e puts a split group's buffer halfway between the group's centre
and the leaf's driver when the two lie more than 30 um apart. The sizing rule
below came from the first trial, and is in the working tree of the later
trials and in the commit that follows them:

* A leaf that keeps slow loads after its split has its BUFx8 driver sized up
  to a BUFx12. With the wires of trial eco-mid, replacing the driver of
  ``clknet_leaf_68_core_clk`` in a timing session read 73.9 ps at the slowest
  load with a BUFx10, 67.6 ps with a BUFx12, 65.5 ps with a BUFx12f and
  57.9 ps with a BUFx16f, against 85.9 ps with the BUFx8. The BUFx12 brought
  the loads 9 ps earlier.
* The third pass, which splits nothing, sizes up the buffer that drives a
  clock net whose slowest load still reads over 75 ps, to a BUFx12, or from
  a BUFx12 to a BUFx16f.

Trials
------

Each trial ran one ECO pass at four threads on a database of rel-13, then the
flow's extraction and ``scripts/check_clock_slew.tcl`` on the result.

==========  ===============================  ======================  =================
Trial       Pass and input                   Clock pins over 80 ps   Worst clock pin
==========  ===============================  ======================  =================
rel-13      the flow of e886832              16                      100.4 ps
eco-mid     second, on rel-13's first pass   12                      85.9 ps
            (midpoint buffer only)
eco-mid2    second, on rel-13's first pass   0                       71.4 ps
            (midpoint and driver sizing)
eco-mid3    third, on eco-mid's second       0                       71.4 ps
            (third-pass driver sizing)
==========  ===============================  ======================  =================

Eco-mid2's split log reads ``clknet_leaf_68_core_clk 99.6 ps, 1 loads moved
to 1 buffers, driver BUFx8_ASAP7_75t_L to BUFx12_ASAP7_75t_L``, and its one
midpoint buffer is that leaf's. Read with its own extraction, eco-mid2 gives
-71.30 ps of setup at SS and +2.47 ps of hold at FF, where rel-13's second
pass gave -71.38 ps and +4.01 ps. The third pass repairs hold to its 4 ps
margin after these, and it was not run on eco-mid2.

Eco-mid3's log reads ``clknet_leaf_68_core_clk 85.9 ps, BUFx8_ASAP7_75t_L to
BUFx12_ASAP7_75t_L`` and sizes nothing else. It routed with no violation and
reads -71.38 ps of setup at SS and +3.14 ps of hold at FF on its extraction,
against rel-13's final -71.35 ps and +4.01 ps. Both trials leave the worst
clock pins on the first pass's gate copies ``eco_gate_30`` and
``eco_gate_31`` (71.4 ps).

Not run: the whole three-pass ECO with both rules from rel-13's routed
database, and the sign-off command on any trial. The first release run with
both rules is rel-14.

Driver outputs
--------------

The SDC's clock-path limit of 80 ps holds at every pin of a clock path, a
buffer's or clock gate's output as well as its loads. A run of commit c92fcf8
from a clean checkout, judged against that limit at every pin,
read 87.3 ps at ``clkbuf_macro_2/Y`` (the leaf buffer of the level-6 macro)
in both modes at SS, which the own check of that commit, judging loads only,
could not see. The timer reads a leaf buffer's output well above its loads. On
rel-20's database after the ECO's second pass, with its extracted wires, the
sizes of ``clkbuf_macro_2`` read (``replace_cell`` in a timing session with
the stage's SPEF, a probe not kept in the repository):

===========  ===============  ==========================  ===================
Size         Output (ps)      Macro clock pins (ps)       Pin arrival (ps)
===========  ===============  ==========================  ===================
BUFx6f       109.6            82.6                        314.0
BUFx8        87.5             66.0                        311.2
BUFx10       72.0             54.5                        302.1
BUFx12       63.4             48.1                        300.7
BUFx12f      61.5             46.8                        294.8
BUFx16f      50.6             38.7                        292.6
===========  ===============  ==========================  ===================

A BUFx8 keeps the pins within the balance stage's 66 ps and misses at its
output, as the reported 87.3 ps did; rel-20's balance stage gave this leaf a
BUFx12f. The rules now:

* The balance stage takes no leaf size that brings the leaf buffer's own
  output over 75 ps at SS, besides its sinks over 66 ps (commit 76f6171). On
  rel-20's tree database the changed stage gives the same netlist and every
  instance the same cell and place as rel-20's own balance stage.
* Every ECO pass sizes up a clock buffer whose own output reads over 75 ps
  at SS, and the third also one with a load over 75 ps, to the first larger
  size of its flavor that brings both to 75 ps or under, or to a BUFx16f
  (commit 66449d2). In rel-20 no driver qualified in any of the three passes.
* The own clock slew check judges every buffer and clock gate output on the
  clock nets as well as every load (commit 66449d2). On the bad input
  ``tests/cases/clock_slew_driver_output.tcl`` (``clkbuf_macro_2`` made a
  BUFx8 on rel-20's second-pass database) it fails on that output alone,
  82.5 ps with the check's own extraction, where every load reads 68.3 ps or
  less; the check of commit c92fcf8 passes the same database (15,395 clock
  pins at most 68.3 ps). The bad case leaves the old output pin's wire end
  in place, which the extraction reports (RCX-0114).
