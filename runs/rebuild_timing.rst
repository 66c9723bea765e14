Rebuild engine: timing at placement
===================================

The first RTL with the whole partial rebuild (place-rb1) gave the same result
as the reference model on every bench stream but missed setup at placement by
303 ps on 3,970 endpoints, where the frozen RTL placed at +11.0 ps. Every run
here is ``make place FLOW_THREADS=4`` with the frozen design's flow, read at the
slow corner after the placement stage's repair, with the flow's own
parasitics and ``scan_en`` held low.

Cause
-----

Each class had one decision that ran through more logic than a level stage in
one cycle:

* The choice (``register_pass``, ``best``, 40 cells deep) ran from the path
  record's turns through the packing of the candidate, its part at one level,
  the balanced count of every level, the demand adders, the check against the
  free counts and the three-key compare into the best register.
* The free maps' ready, map and count registers took the unlink's release in
  the cycle that the parent decided it, after the node read, the child-size
  subtraction and its compare (level-3 ``stage_slot`` to map 4, 30 cells).
* A layout stage subtracted its bounds, found the middle key, compared the
  key's index with it and subtracted again for the left count, four adders in
  series.
* In the level stages the unlink's subtraction and compare followed the node
  read into the node's write data and into the next token's size. At level 7
  the engine's side register reached the bypass match through the write port
  multiplexer, a path that no cycle uses.
* Resolve's flush fields waited for the flush decision on their enables, and
  the event counters had a 32-bit ripple carry. The issue stage's paths
  (``spec_tick_q``) were the frozen RTL's and recovered once the rest did.

.. code-block:: text

   place-rb1
     69.2   69.2 v u_tree.u_rebuild.turn[3]$_DFFE_PP_/QN (SDFHx4_ASAP7_75t_L)
   ...
     11.8 1237.1 ^ _091583_/Y (AOI21x1_ASAP7_75t_SL)
                 u_tree.u_rebuild.register_pass[2]$_SDFFE_PN0P_/D
                 -303.3   slack (VIOLATED)

Fix
---

Place-rb2 took the first cut of every class, and place-rb3 the second:

* The choice counts the demand from registers, the next packed part being
  found a cycle ahead, and checks and compares in the next cycle while the
  next candidate is counted. The decision comes one cycle later, and the
  first candidate no longer reads the level-7 record in the cycle that loads
  it.
* A free map registers the unlink's release and offers it at once to a side
  without a ready slot, drops it when a restore claims it in that cycle,
  prepares the ready registers for a take and for none, and counts free slots
  one cycle late.
* A layout stage holds its range relative to its lowest key, with the middle
  found by the stage above, behind one more register at the entry.
* A token carries its parent's size, left count, live bit and turn, so each
  level finds its size while it reads its node, and the unlink compares
  instead of subtracting. The bypass entry takes no word from the engine.
* Resolve loads its flush fields in every cycle. The counters' carries are
  written as wide ANDs, which synthesis still chains, and the repair closes
  them.

=====================  =========  ==================  ==================  ==================
Class                  place-rb1  place-rb2           place-rb3           under 0 ps, rb1/rb3
=====================  =========  ==================  ==================  ==================
Rebuild control        -303.3 ps  -110.2 ps           +5.5 ps             390 / 0
Free maps              -286.0 ps  -117.2 ps           -2.0 ps             1,300 / 1
Level stages           -260.2 ps  -123.6 ps           -1.8 ps             2,034 / 23
Ordering unit          -243.3 ps  -103.5 ps           +3.6 ps             175 / 0
Register port          -189.7 ps  -78.2 ps            +0.7 ps             31 / 0
Resolve register       -170.1 ps  +9.1 ps             +28.1 ps            40 / 0
Whole block WNS        -303.3 ps  -123.6 ps           -2.0 ps
TNS                    -674 ns    -217 ns             -0.027 ns
Hold WNS               +11.3 ps   +11.5 ps            +11.6 ps
Cells at synthesis     60,874     61,980              63,009
Area with macros       13,461     13,642              13,882 um2
=====================  =========  ==================  ==================  ==================

The classes are by endpoint: level stages are the flop and macro levels with
their logs and tokens, free maps the maps of levels 1 to 8, rebuild control the
engine, its layout stages and writer, the ordering unit the queue, issue and
resolve, and the resolve register the tree's resolve token. Utilization stays
at 53%.

Two further trials were taken out again, and place-rb3 stands. Both also took
a counter's carry above its low byte from a register loaded at every count,
which passed its own unit test through the 32-bit wrap.

* Place-rb4 gave the flop levels' read multiplexer a copy of the token's side
  and selected the side last. Synthesis grew by 555 cells, and the placement
  fell to -26.8 ps with 1,149 failing endpoints spread over every class.
* Place-rb5 kept the side copy without the reordering (63,549 cells). Its
  repair stopped after 1,200 moves at -287.7 ps (``RSZ-0062``), with
  ``best_bid`` of resolve worst before and after and SLVT at 0.9% of cells,
  so the run says nothing about the change and was not looked into further.

Function
--------

After each change bench-targets passed 14 of 17 runs, with the same three
misses as before (drift's drain limit, and attach and occupancy on REBALANCES
counting unlinks). The sign-off bench (``signoff run signoff/obe.toml --only
design,bench``), run on the first cut and on place-rb3's RTL, passed 15 of 16,
occupancy missing its drain as before.
The workload run gives 254.5 million updates a second (257.4 before), because
the decision takes one cycle more. With the engine's writes logged, the
ascending, descending, fill, occupancy, attach and workload streams wrote the
same levels, ticks, quantities, left counts and child flags in the same order
as place-rb1's RTL, and drift's writes are a prefix of them. The random runs
differ, since their stimulus follows the block's timing, and they pass. The
layout stages gave the same place as the first RTL's for every key of every
fitting subtree, top and packing (130,305 cases). Every logged rebuild of the
ascending and workload runs took exactly one cycle more than before.

Not done
--------

Place-rb3 still misses by 2.0 ps on 24 endpoints (the level-2 read into the
level-3 token, the level-3 free map, level-2 node writes, two level-8 write
data pins). No route or sign-off timing was run on this RTL. The reference
model's serial engine now counts two decision cycles (``SERIAL_DECIDE``), and
its test holds the first ascending rebuild to the RTL's 50 cycles.

Bench on the merged testbench
-----------------------------

With the testbench's rebuild expectations made the default (REBALANCES
counting unlinks and rebuilds, the targets inside the twelve listed runs,
3,400 cycles allowed between two results), the place-rb3 RTL passes the
command's design, bench, coverage and mutant checks (run ``ci_rb``):

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 83 s
   PASS  bench        16 of 16 items passed, 96 s
   PASS  mutants      2 of 2 items passed, 223 s
   figures: bench_failing_mops=339 bench_ascending_levels=256 bench_ascending_mops=56.2
   bench_drift_mops=100.8 bench_update_mops=254.5 bench_latency_cycles=16
   bench_fill_least_levels=256 bench_fill_median_levels=267 bench_fill_mops=27.7

Coverage reads 99.84% of lines and 99.07% of branches, and the mutants 27 of
30 and 15 of 20 in control. ``make bench-targets`` passes 19 of 20 runs. The
miss is ``refused_latency``: a refused add offered alone with the engine idle
answers ``done`` 64 cycles after acceptance when its check passes, and
``full`` after 40, against 19.

Clock tree (cts-rb3, stopped)
-----------------------------

The flow was taken on from place-rb3 through the tree and balance stages of
main's flow (four threads). After the tree and its balancing, with the
trunk's wire estimate, setup read -198.7 ps with a TNS of -90.9 ns on 2,970
endpoints, against -112.5 ps on 2,271 for the RTL before the rebuild at the
same point. The tree stage's timing repair ran 64 minutes without reaching its
first progress report at 1,200 moves (the RTL before the rebuild reached
+18.3 ps there and ended at +26.8 ps) and was stopped, so no global route
exists on this RTL.

.. code-block:: text

   u_tree.u_rebuild.side$_SDFFE_PN0P_/CLK        360.1  (register leaf)
   ...                                           (21 cells, 11 of them buffers)
   u_tree.g_level[3].g_flop.u_level.g_side[0].g_node[4].u_gate.u_cell/ENA  1318.0
   clock gate CLK 1204.8, uncertainty -30.0, clock gating setup -55.4
   slack -198.7

The worst classes are clock-gate enables, whose gates are clocked about
155 ps before the registers that launch their enables:

==========================================  =========
Endpoints                                   Worst
==========================================  =========
Flop-level node clock gates (level 3)       -198.7 ps
Free-map clock gates (levels 7 and 8)       -156.2 ps
Flop-level nodes and undo log (level 2)     -58.6 ps
Level-0 token clock gate                    -56.3 ps
Level-3 token                               -45.2 ps
Rebuild demand registers                    -37.4 ps
==========================================  =========

Placement sees none of this, since its clocks are ideal. The enables of the
flop-level nodes and of the free maps now run from the engine's side and
state registers through its write decision, about 900 ps of logic, so they
must come from registers one cycle earlier (or the gates move below the
leaves, as the registers' own clock pins are) before the tree can close.

Clock-gate enables after the tree (place-rb6 to place-rb9)
------------------------------------------------------------

The worst paths of cts-rb3 were read again on its balanced database. The
flop-level node gates' enables start at the engine's side register, whose
fanout tree of about 290 ps sits in front of the writer's choice by key level
and the slot compare. The free-map gates' enables do not come from the
engine's write decision, as read before, but from the engine reset register,
through about 700 ps of the reset's buffer tree, because every map loads its
reset value through its gate:

.. code-block:: text

   u_core_reset.rst_n$_DFF_P_/CLK                         372.9
   ...                                                    (18 buffers)
   _109657_/Y (OR5x1)                                    1240.5  map_enable
   u_tree.g_map[8].u_map.g_map[0].u_gate.u_cell/ENA      1243.6
   gate CLK 1166.6, uncertainty -30.0, setup -49.2       slack -156.2

Two RTL changes followed, each with no cycle changed at the ports (bench 16
of 16 with the same figures, and an assertion for each, seen to fail on a copy
with the fault):

* Commit cef8e3a gives the engine's side register a copy for each level and
  the engine reset register eleven copies by region, all kept apart in
  synthesis, and takes each level's writes from its own level's slot.
* Commit 5b2ea92 opens each free map's clock gate on a registered superset of
  its changes, since the exact enable then ran from ``undo_running`` through
  the claim compares into the level-5 gate (-230.6 ps after the tree on
  cef8e3a).

Placement then read far worse than place-rb3, and not for these paths. The
placement repair of place-rb6 stopped after 1,200 moves at -208.6 ps with
``RSZ-0062``, as place-rb5 had, and SLVT stayed at 1.8% of cells. Its worst
class was the resolve unit's best-level registers, from the tree's resolve
register through about ten gates and 450 ps of long-wire buffers:

.. code-block:: text

   u_tree.resolve_uop[35]$_DFF_P_/CLK         0.0
   _083060_/Y (AND3x4)                      404.9
   wire21336 ... wire21319 (6 wire buffers)  837.7
   u_order.u_resolve.best_ask[2]$_SDFFE_PP0P_/D  1129.1   slack -192.9

Place-rb3 had the same path at +5.7 ps, with its repair run to the end
(3,100 moves, SLVT 4.4%). A second call of ``repair_timing`` on place-rb6's
result took it to -137.4 ps, so the flow now calls the setup repair again
while a round gains at least 2 ps, at placement, after the tree and at
global route (commit 5b2ea92).

============  =====================================  ==============  =========  ======
Run           RTL and flow                           Rounds (ps)     Placed     SLVT
============  =====================================  ==============  =========  ======
place-rb3     7ce92a3, one call                      +3.9            -2.0 ps    4.4%
place-rb6     cef8e3a, one call                      -208.6          -218.4 ps  1.8%
place-rb7     cef8e3a, idle-following side copies    -158.7          -173.6 ps  2.1%
place-rb8     cef8e3a, rounds                        -208.6, -107.1  -93.7 ps   7.9%
                                                     -100.1, -98.4
place-rb9     5b2ea92, rounds                        -129.7, -124.8  -121.6 ps  6.7%
                                                     -124.8
============  =====================================  ==============  =========  ======

Place-rb7 tried side copies that follow the start side while idle, so that
synthesis cannot merge the side register into one of them. It was not kept.

By class, at placement with the flow's estimate (worst slack, failing
endpoints):

====================================  =====================  =====================
Class                                 place-rb8              place-rb9
====================================  =====================  =====================
Resolve best-level registers          -93.7 ps (82)          -121.6 ps (82)
Flop-level nodes (level 3)            -24.4 ps (115)         -77.7 ps (839)
Flop-level undo logs                  -8.8 ps (18)           -70.1 ps (59)
Free-map bits (level 8)               -47.4 ps (558)         -44.6 ps (495)
Other free-map registers              -24.6 ps (18)          -64.2 ps (49)
Macro pins                            -39.9 ps (89)          -38.3 ps (89)
Macro-level tokens and bypass         -12.1 ps (1)           -43.6 ps (33)
Event counters                        met                    -33.6 ps (2)
====================================  =====================  =====================

After the tree and the balance stage, place-rb8 read -171.6 ps with a TNS of
-105.2 ns (cts-rb8). Its classes were the resolve best-level registers
(-171.6 ps), the level-5 free-map gates (-118.6 ps), the level-3 node gates
(-95.9 ps, now from the writer's ``take_event`` register) and the level-0
token gate (-85.4 ps). The best-level path loses about 70 ps more after the
tree: it runs from the resolve gate's branch to the ungated register tree,
whose only common clock path is the port, so the long-life clock derates
(1.092 late against 0.95 early) get no reconvergence credit. The tree
stage's repair gained 1.3 ps in its first round and stopped, and hold took
2,413 buffers. The run was stopped there.

Place-rb9's own tree and balance (cts-rb9, the same stages as the release
run on commit 5b2ea92) read -192.1 ps with a TNS of -164.8 ns. The clock-gate
enables no longer lead: the worst node gate reads -23.2 ps, the level-0 token
gate -25.0 ps, and no free-map gate is among the failing endpoints. What
remains is spread over every class, led by the resolve best-level registers:

====================================  =====================
Class                                 cts-rb9
====================================  =====================
Resolve best-level registers          -192.1 ps (82)
Flop-level undo logs                  -127.5 ps (78)
Other free-map registers              -123.4 ps (128)
Flop-level nodes                      -118.8 ps (998)
Free-map bits                         -116.0 ps (1,013)
Macro pins                            -107.7 ps (194)
Ordering unit                         -90.5 ps (28)
Clock-gate enables                    -25.0 ps (3)
====================================  =====================

The placement repair of place-rb9 was run once more with ``-verbose`` on the
same input, to see why it ends. Its worst slack fell steadily to -129.8 ps by
move 2,000, always on a best-level register or a level-8 free-map bit, and
then stayed at exactly -129.836 ps on ``best_bid[3]`` until move 2,400, where
the phase for the worst slack ended and only the total was repaired further
(``RSZ-0062``). The same endpoint class led when place-rb5 and place-rb6
stopped. So the best-level path is what stops the repair, and every other
class is left where the repair stood then.

Tracing the best-level path's nets on cts-rb8 showed where its long wires go.
The tree's resolve register and the best-level registers sit within 10 um of
each other (centres at about 22 and 15 um from the west edge), and so does the
logic between them. Each net of that logic also feeds the side level counts
(``bid_levels`` and ``ask_levels`` of resolve), which the placer put beside the
register port's read multiplexer, 140 um east. The repair's buffers run each
net out to those counts and back, so the near load waits for two detours of
about 115 um. A trial RTL (place-rb10, not kept) read the counts into the
register port through a copy one cycle late, so that nothing pulls them east.
The bench passed 16 of 16, but the placement read -125.4 ps with the
best-level class at -104.9 ps and every other class near -100 ps, and the
tree and balance read -179.5 ps with a TNS of -325.4 ns. The repair still
stops early, so the whole placement is left where it stood, and a placement
that closes needs the repair to run to its end, as in place-rb3.

Release run rel-3 (stopped)
---------------------------

``make signoff`` was started from a clean clone of commit 5b2ea92 with an
empty build folder and an empty HOME. Every stage up to the balance stage gave
the same database as the trial runs (place-rb9, cts-rb9), with the same
figures: -121.6 ps placed, -192.1 ps and a TNS of -164.8 ns after the tree.
The tree stage's repair then ran 49 minutes from -192.1 ps without reaching
its first progress report, as in cts-rb3, and the run was stopped there, since
it was not converging and detailed routing starts only with setup nearly met.
No routed database, view or sign-off verdict exists for this RTL, and no
release is tagged.

Two other uses of the placement repair were tried on place-rb9's input, one
call each. The old repair sequence alone (``-phases LEGACY``) ended at
-128.3 ps, as the default does. Adding the endpoint-fanin and
startpoint-fanout phases to the default ones read -162.1 ps with a total of
-68.1 ns after 6,290 moves and was stopped.

A third trial held the stuck endpoints aside: after each round of the repair
a false path, set only inside that session, took the family of the worst
endpoint out of the repair, and the next round went on with the rest. The
worst slack of what was left went from -129.7 ps (``best_bid``) to -114.4 ps
(``best_ask``), -78.3 ps, -41.4 ps, -34.1 ps and -33.8 ps. The first script
took families by name too broadly (every flop-level register in the third
round, every map register in the fourth), and it ended on a command that
OpenSTA does not have before the held endpoints were put back, so it gives no
placement. It shows that the rest of the design can be repaired further once the
best-level registers no longer stop the repair.

A fourth trial held aside only the endpoints within 5 ps of the worst after
each of six rounds, which were best-level registers every time (9, 4, 33, 22,
4 and 6 of them). What was left went from -129.7 ps to -94.7 ps, but with the
held endpoints put back the worst read -213.3 ps, since the rounds had made
the held paths slower, and a last full round ended at -159.9 ps. After
legalization the placement read -158.3 ps with a TNS of -36.0 ns, against
-121.6 ps and -44.7 ns for place-rb9. Holding endpoints aside is therefore no
fix. The best-level path must be mended at its cause, in the RTL or the
placement of resolve, before the rest of the repair can run.

The level counts and peaks of resolve (``levels_q`` and ``peak_q``, with their
adders and the shrink compare) sit in the south-east corner beside the
register port in every placement read, place-rb3 and place-rb9 (centres at
x = 183 to 187 um, y = 15 to 25 um) and the trial place-rb10 (x = 174 to
184 um), while the best-level registers and the tree's resolve register sit
near x = 15 to 27 um, y = 60 um. The cluster connects to the register port by
18 nets and to resolve's decision by a few, so the placer keeps it by the
port even when the port reads a copy. A placement region was tried for the cluster's 36 registers (an inclusive
region over the west part of the core, set before global placement on
place-rb9's input). Global placement diverged with a region of 50 by 45 um
(``GPL-0304``), also with a smaller initial density penalty. With a region of
108 by 90 um it converged, but it moved the whole resolve area (the counts to
x = 108 um, the best-level registers to x = 77 um, y = 107 um), the repair
rounds ended at -306.1 ps, and legalization with the region did not finish.
A region is therefore no fix either. The next step is an RTL cut that hands
the register port only registered copies and events of the counts, with the
counts and peaks kept in resolve's own logic, and then to judge the repair at
placement again. The best-level path needs its own cut before the rebuild RTL can close:
the tree's resolve register and the best-level logic must sit together, or
the best level must be chosen a cycle later with a bypass for the next
operation, and the paths between gated branches and the ungated tree need a
deeper common clock path.

Level counts kept in the register port from events (place-rb11)
----------------------------------------------------------------

The register port no longer reads resolve's live-level counts. Resolve sends
it registered add, remove and clear events per side, and the port keeps its
own copies of the two counts from them, one cycle behind resolve's. Resolve's
counts, peaks and shrink compare then have no wire to the port, only five
event nets leave that logic, and the placer has no reason to pull it east.
The bench passed 16 of 16 with the same figures (workload 254.5 M/s, latency
16 cycles), and a copy of the RTL whose port ignores the remove events failed
six bench tests on the BID_LEVELS read, so the bench sees a copy that drifts.
Coverage (99.84% of lines, 99.09% of branches) and the mutants (29 of 30 and
15 of 20, survivors 10, 91, 93, 96, 97 and 102) are as on 5b2ea92.

``make place FLOW_THREADS=8`` on this RTL (63,689 cells after synthesis
against 63,144, a die of 194.724 by 139.320 um) gave:

=============================  ==============  ==============
Placed, slow corner            place-rb9       place-rb11
=============================  ==============  ==============
Setup repair, round 1          -129.7 ps       -1.8 ps
Setup repair, round 2          -124.8 ps       +7.4 ps
Worst setup after legalizing   -121.6 ps       +7.0 ps
Total negative setup           -44.7 ns        0.0 ns
Worst hold                     +11.4 ps        +11.3 ps
Cells, area                    68,771          68,867, 13,942 um2
SLVT share                     6.7%            5.9%
=============================  ==============  ==============

The repair's first round ran to its end (3,700 moves, its worst endpoint a
level-4 macro's write data and then a level-3 node), which no placement of
the rebuild RTL had done since place-rb3. That confirms the cause read from
place-rb9: the counts' wires to the port stopped the repair on the
best-level registers. The flow's thread count is now 8 by default, so that
``make`` repeats this run.

After the tree on place-rb11 (cts-rb11 and rel-4)
--------------------------------------------------

Release run rel-4 was ``make signoff`` from a clean clone of commit bba408e
with an empty build folder and an empty HOME. Its placement equalled
place-rb11 (+7.0 ps, TNS 0), and after the tree and balance it read -94.7 ps
with a TNS of -76.1 ns over 2,925 endpoints. The tree stage's repair then ran
81 minutes without its first progress report, and the run was stopped there.
The trial cts-rb11 gave the same figures.

=============================  ==================
Class after the tree           cts-rb11
=============================  ==================
Level-0 token gate enable      -94.7 ps (1)
Resolve best-level registers   -70.0 ps (82)
Free-map bits                  -69.9 ps (971)
Other free-map registers       -58.6 ps (76)
Flop-level nodes               -47.7 ps (937)
Flop-level undo logs           -44.5 ps (92)
Flop-level token registers     -40.5 ps (58)
Flop-level node gate enables   -36.1 ps (13)
Rebuild engine                 -25.8 ps (16)
Macro pins                     -19.2 ps (95)
=============================  ==================

A verbose run of the same repair on cts-rb11's database, with both corners
loaded, showed what it does. The token gate's enable came to -68.5 ps within
ten moves. The worst slack then moved between level-8 free-map bits, between
-61.8 and -73.7 ps, and the run made about 20 moves a minute. A second verbose
run with the slow corner alone loaded made the same moves, with the same
figures at move 200, 1.6 times faster. It reached -72.2 ps and a total of
-61.7 ns at move 550, and -59.3 ps (the token gate's enable again) and
-53.5 ns at move 1,472, when it was stopped.

The free-map bits show where the tree's loss comes from. On the path from
resolve's flush register into bit 16 of the level-8 map, the launch clock
arrives at 379.5 ps with the late derates and the capture clock at 300.6 ps
with the early ones, so the clock takes 79 ps. Without derates the two
arrivals are 348.8 and 316.4 ps. About 32 ps is therefore skew between the
leaf groups, which the balance left up to 12 ps either side of its target,
and about 47 ps is the derates on two clock paths that share only the port,
so that no reconvergence credit comes back. The placement repair had brought
these paths to their margin with ideal clocks and could not shorten them
further.

Placement margin of 70 ps (place-rb13)
--------------------------------------

The placement repair was run with a setup margin of 70 ps instead of 20, so
that it aims at the slack that the tree takes away. It ended at -1.5 ps (TNS
-1.8 ps) with 69,043 cells, 13,971 um2 and 7.7% SLVT. After the tree and
balance it read -71.2 ps and a TNS of -71.6 ns, against -94.7 ps and -76.1 ns.
The worst classes moved little (free-map bits -71.2 ps, flop-level nodes
-68.1 ps, macro pins -61.9 ps), because most of these paths were already at
what the repair can reach.

Leaf sizes in the balance (cts-rb13)
------------------------------------

The balance now sizes each leaf buffer that drives only sinks, among BUFx4 to
BUFx16f in both flavors, to bring its sinks' mean arrival nearest the target,
in two passes (896 and 225 buffers resized). On place-rb13's tree:

=============================  ==============  ==============
Flop groups, late arrival      Delay buffers   With sizes
=============================  ==============  ==============
Least                          356.6 ps        359.3 ps
5%                             358.1 ps        365.2 ps
Median                         366.7 ps        369.6 ps
95%                            380.8 ps        378.1 ps
Most                           384.8 ps        392.2 ps
Worst setup                    -71.2 ps        -69.9 ps
Total negative setup           -71.6 ns        -61.3 ns
=============================  ==============  ==============

Resolve's best-level registers went from -45.4 to -22.2 ps, the flop-level
nodes from -68.1 to -46.5 ps and the macro pins from -61.9 to -36.0 ps. The
free-map bits stay at -69.9 ps (954 endpoints). Their late arrivals are now
368 to 371 ps, and what is left on them is the derates on two clock paths
that share only the port. The flop-level node gate enables went from -36.2 to
-50.5 ps. The groups that stay above 380 ps were not traced.

The release flow keeps both changes, and the tree stage's setup repair now
runs in a session of its own with the slow corner alone. The hold repair
keeps both corners.

Token gate enable from a register (place-rb12, not kept)
---------------------------------------------------------

The rebuild engine's issue flag compared the issue count with the chosen
subtree's size, read through a multiplexer by candidate, and drove the
level-0 token gate's enable, which is clocked about 170 ps early. A trial
RTL kept the comparison in a register (``issue_open``), with an assertion
that it always equals the comparison, which failed in nine bench tests on a
copy that updated it wrongly. The bench passed 16 of 16 with the same
figures, and the mutants caught 28 of 30 (survivor 24 of the earlier draw
came back) and 15 of 20. The placement read -25.1 ps after four repair rounds,
and the tree at four threads read -102.3 ps, against +7.0 and -94.7 ps for
place-rb11. The placement was worse and the tree no better, so the change
is not kept. The enable is still the worst endpoint late in the tree repair
above, so it stays a candidate for the next RTL change.

Clock gates copied to the leaves (cts-rb15)
-------------------------------------------

The design has 169 clock gates, which clock 10,504 of its flops: 16 gates
clock 16 sinks or fewer, 91 clock 17 to 64 and 62 clock 65 to 256. The tree
builder hung every gate on a tree of its own, with a tree below each gate, and
the ungated flops on a register tree behind four delay buffers, so that the
two shared only the port. Before the tree is built, each gate is now copied so
that every copy clocks at most 16 sinks, placed at their centre with the
gate's enable and test enable (740 copies). The tree is built for the clock
ports' nets alone and with the gates' insertion delay left out, so the copies
are sinks of the one tree like the flops and each drives its sinks directly.

Each figure is on place-rb13's placement. The last two columns are after
``repair_design``, which buffers the copies' enable nets, as the next stage
does first.

=============================  ==============  ==============  ==============
After the tree and balance     cts-rb13        cts-rb13        cts-rb15
=============================  ==============  ==============  ==============
Clock gates                    169             169             909
Median flop group arrival      369.6 ps        369.6 ps        318.9 ps
Worst setup                    -69.9 ps        -69.9 ps        -47.5 ps
Total negative setup           -61.3 ns        -61.3 ns        -27.6 ns
``repair_design`` first        no              yes             yes
=============================  ==============  ==============  ==============

=============================  ==============  ==============
Class, with repair_design      cts-rb13        cts-rb15
=============================  ==============  ==============
Free-map bits                  -69.9 ps (954)  -47.4 ps (602)
Flop-level nodes               -46.5 ps (813)  -36.7 ps (696)
Other free-map registers       -52.7 ps (70)   -31.5 ps (53)
Flop-level undo logs           -39.9 ps (75)   -34.3 ps (59)
Macro pins                     -36.0 ps (78)   -24.1 ps (98)
Resolve best-level registers   -22.2 ps (41)   none
Flop-level node gate enables   -50.5 ps (23)   -5.1 ps (10)
Copies' enables                none            -45.7 ps (10)
Ordering unit                  -17.6 ps (16)   -37.4 ps (22)
Rebuild engine                 -16.8 ps (4)    -37.6 ps (11)
=============================  ==============  ==============

The path from resolve's flush register into bit 122 of the level-8 map now
gets 14.0 ps of reconvergence credit, and the gates' enables are checked
against a clock at the leaves instead of about 170 ps ahead of them. The
ungated flops, which now lead the gated ones by one gate's delay, get up to
three delay buffers in front of their leaves, which is the uncommon part that
is left. The ordering unit and the rebuild engine lost about 20 ps, and their
paths were not traced.

A first trial that kept the tree below each copy (a 16-sink tree of two
levels) read -87.4 ps and -53.9 ns, because the ungated leaves then needed
five delay buffers. The size of a copy was tried at 8, 16 and 32 sinks on the
same placement, each after ``repair_design``:

=============================  ==============  ==============  ==============
Sinks a copy, at most          8               16              32
=============================  ==============  ==============  ==============
Copies                         1,523           740             300
Median flop group arrival      321.3 ps        318.9 ps        335.3 ps
Worst setup                    -58.2 ps        -47.5 ps        -61.0 ps
Total negative setup           -40.3 ns        -27.6 ns        -44.1 ns
=============================  ==============  ==============  ==============

The flow keeps 16, the size of the tree builder's own leaf clusters. On the
copies of 16, 44 register clock pins read over 80 ps of slew at SS, the worst
151.6 ps on the ingress queue's gate, whose sinks are spread out. Splitting
each copy further until its sinks lie within 20 um (888 copies) read
-52.3 ps and -40.8 ns and still left 8 pins over 80 ps (86.0 ps at worst),
so it is not kept. The ECO's split of slow leaves takes only nets that a
buffer drives, so the copies' slow nets are open. A split of the slow copies
alone after the tree (each copy over 66 ps at a sink gives the sinks within
30 um of the slowest to a new copy, 54 splits) left 6 pins over 80 ps, the
worst 85.3 ps on a macro's write clock, but read -57.8 ps and -41.6 ns, so it
is not kept either. Gates and copies of ICGx5 in the SLVT flavor instead of
ICGx4 took the median group arrival to 306.1 ps and the delay buffers from
1,346 to 1,038, but read -60.5 ps and -38.9 ns with 42 pins over 80 ps. The
total slack of these variants spreads over about 15 ns for small changes of
the tree, and why was not traced, so only the step from no copies (-61.3 ns)
to copies of 16 is taken as a result.

Tree stage on commit 81d6ad1 (rb15)
-----------------------------------

``make signoff`` was started on commit 81d6ad1 in the trial folder of
place-rb11, where synthesis was kept and every later stage was redone. The
placement equalled place-rb13 (-1.5 ps), and the tree and balance equalled
the trial above (-47.5 ps). ``runs/place.png`` is its placement, drawn by
``flow/picture.py`` from the placed DEF. The setup repair of the tree stage, with the slow
corner alone, then gave:

=============================  ==============  ==============  ==============
Setup repair after the tree    Worst           Total           Minutes
=============================  ==============  ==============  ==============
Start                          -47.4 ps        -27.6 ns
Round 1                        -36.9 ps        -16.1 ns        32
Round 2                        -33.0 ps        -12.3 ns        20
Round 3                        -32.3 ps        -9.5 ns         30
=============================  ==============  ==============  ==============

The worst endpoint stayed on bit 122 of the level-8 free map in every round,
and the rounds stopped after the third, which gained less than 2 ps. The
repair resized 2,064 cells and added 207 buffers and 107 clones in the three
rounds, and 2,180 endpoints still fail. A tree stage that starts 47 ps short
therefore does not close in the repair, and the free-map bits, whose path
from resolve's flush runs through about twenty levels of logic, need an RTL
cut. The hold repair then added 4,771 buffers (2.4% of the area) and left
setup at -32.3 ps and -9.5 ns. The setup repair after it and the later stages
were still running when this record was written, so rb15 has no routed
database.

The tree stage's setup repair after the hold repair then ended at -33.3 ps and
-9.4 ns with hold at +10.0 ps (4_cts of rb15, 584 trunk nets with the trunk
rule). The setup repair at global route started from -34.5 ps with 1,321
failing endpoints and made no progress report in 72 minutes, so rb15 was
stopped there.

Free-map refill off the restore's claim (commit 8e1e9f4)
--------------------------------------------------------

The level-8 map path of rb15 starts at resolve's flush register. The flush
pops the undo logs, the pop makes a claim, and the claim entered the refill's
side choice, which selects one side's 256 map bits for the find-first search.
The found slot is then decoded into the map's clear port::

  u_order.u_resolve.flush$_SDFF_PN0_/QN      376.3 ^
  ...                                        (about twenty levels)
  u_tree.g_map[8].u_map.g_map[0].map[122]/D 1265.5 v
  slack (VIOLATED)                           -32.3

A claim stops the refill anyway, so the side choice and the search now take
registers alone, and the claim cancels the refill only at the clear port. The
map's registers and outputs are unchanged. A sequential equivalence run of
the old and new level-8 map (yosys ``equiv_make``, ``equiv_simple`` and
``equiv_induct``) proved every register and output equal. Only the internal
``candidate`` wires, which the change redefines, stay unmatched.

Release run rel-7 was started as ``make signoff`` from a clean clone of commit
8e1e9f4 with an empty build folder and an empty HOME. Commits c31a0ae (the
ECO's gate split) and 401aa42 (the bound on the global route's repair) were
pulled into it before it reached those stages, so each stage ran on the inputs
of commit 401aa42. Against rb15, on the same flow before global route:

=============================  ==============  ==============
Stage                          rb15            rel-7
=============================  ==============  ==============
Cells at synthesis             63,689          63,364
Placement                      -1.5 ps         +9.3 ps, TNS 0
Tree and balance               -47.4 ps        -92.6 ps
                               -27.6 ns        -12.2 ns
Tree stage setup repair        -32.3 ps        -37.2 ps
                               -9.5 ns         -7.5 ns
After hold and setup           -33.3 ps        -37.9 ps
                               -9.4 ns         -8.8 ns
Hold buffers                   4,771           5,285
Global route, before repair    -34.5 ps        -33.4 ps
                               -7.3 ns         -6.2 ns
=============================  ==============  ==============

After the tree and ``repair_design`` (class probe on rel-7's balanced tree),
the map bits read -22.8 ps against -47.4 ps, and the worst class is now the
level-3 nodes (-45.9 ps on 715 endpoints) with their clock-gate enables
(-52.0 ps). Their path runs from the level's token slot through the old-node
entry's compare, the node read, the stage's decision and the write-back into
the node registers within one cycle, the flop level's one-cycle decision that
the specification names as a risk. The -92.6 ps endpoint is one copy's enable
from the rebuild engine, driven by an OAI21x1 with 140 ps of slew, which the
tree stage's first repair round cleared. The worst slack did not gain from the
cut, since the level-3 nodes took the lead, and the total after the tree
stage's repair is -7.5 ns against -9.5 ns.

Every path between distant flops loses about 45 ps to the derates, because
their clock paths part at the first or second level of the tree (14 to 27 ps
of reconvergence credit) and the late and early derates differ by 0.142 on
about 315 ps of insertion delay. On the level-3 node path the capture clock
reads 260.8 ps early and the launch 320.1 ps late. A shorter insertion delay
is the flow's remaining lever there, and the RTL's is a cut of the level-3
decision. Neither was tried in this run.

Global route's repair bound (commit 401aa42)
--------------------------------------------

With global-route parasitics a repair move takes over a second (610 moves in
the 18 minutes of rel-2's global route), so a round over 1,321 failing
endpoints had no end in sight, while the tree stage's last round had gained
under 1 ps. The repair at global route is now one round of at most 1,000
moves. Rel-7's global route was stopped 12 minutes in, its repair still
without a progress report, and started again from its tree stage on this
commit. The bounded round ended after 1,200 moves in about six minutes:

=============================  ==============  ==============
Global route of rel-7          Worst           Total
=============================  ==============  ==============
Before the repair              -33.4 ps        -6.2 ns
After 1,200 moves              -19.1 ps        -0.87 ns
After the incremental route    -15.9 ps        -0.61 ns
=============================  ==============  ==============

Hold read -6.9 ps (-22.8 ps in all) at global route before and after, left to
the ECO. Why rb15's unbounded round and rel-7's first one made no progress
report was not traced.

Detailed route of rel-7
-----------------------

The global route had no overflow (26.8% of the resources used, M2 and M3 at
49%). The detailed route took 30 minutes on ten threads and ended with no
violation and no antenna violation, with 535,738 um of wire and 895,916 vias.
Extracted, at the start of the ECO::

  worst slack max -1.94
  tns max -9.61
  worst slack min -4.37
  tns min -6.23

Four data pins read 151.8 to 153.1 ps of slew against 150 ps. Setup is
14 ps better than at global route. Why was not traced.

ECO and sign-off of rel-7
-------------------------

The ECO's first pass split 9 buffer-driven leaves over 66 ps at SS and gave
49 gate copies to the leaves of 22 clock gates (the ingress queue's gate,
which read 93.8 ps routed, got four). It then repaired 225 cells and rerouted
447 nets. Its route stopped once with DRT-1231 on a scan input next to a
moved cell, and after that net lost its wires it ran 64 iterations and ended
at 123 markers, most of them M2 shorts between a clock net and a signal
beside a moved gate or leaf buffer. The second pass, on the first one's
extracted wires, repaired 80 cells and rerouted 158 nets, and its route
ended with no marker. A stage that routes the nets of each marker again was
written and tried on the first pass's database, and taken out again once the
second pass was seen to end clean.

=============================  ==============  ==============  ==============
                               Setup, SS       Hold, FF        Markers
=============================  ==============  ==============  ==============
Routed, before the ECO         -1.94 ps        -4.37 ps        0
                               -9.6 ps         -6.2 ps
After the first pass           -1.94 ps        -6.04 ps        123
                               -4.5 ps         -13.8 ps
Final (second pass)            -1.71 ps        +3.59 ps        0
                               -3.4 ps
=============================  ==============  ==============  ==============

Sign-off (``signoff run`` in ``make signoff``) ended::

  SIGNOFF FAIL obe (not signed off): 24 passed; failed: record; open: power,
  ir, slack, goals; not applicable: frozen, antenna, rebuilt, levels, faults

  slack setup/func/SS fail -0.001715 ns (at least 0),
    u_tree.g_level[3].g_flop.u_level.stage_side$_DFF_P_/QN to
    u_tree.g_level[3].g_flop.u_level.g_side[0].g_node[7].stored[20]$_DFF_P_/D;
    5 of 26511 endpoints miss, by 0.003388 ns in all
  clocks slew/func/TT pass 48.719 ps (at most 60)
  clocks port_skew/func/SS/core_clk pass 0.02146 ns (at most 0.05)
  goals die_area_um2 fail 27144 (at most 25000)

The record check failed only because ``runs/signoff.csv`` held rel-2's
figures. ``signoff run --record`` on rel-7's database in its own folder wrote
rel-7's and ended::

  SIGNOFF OPEN obe (not signed off): 24 passed; open: power, ir, slack, goals;
  not applicable: frozen, antenna, rebuilt, levels, faults, record Power and IR drop stopped on the locked macro power of 0.0, as in
every run since full_11. The own checks gave::

  SCAN SHIFT PASSED
  CLOCK SLEW FAILED: 33 of 15288 clock pins above 80 ps, worst 107.8 ps
  DERATE CHECK PASSED: 90 derates in 8 sessions
  FEEDTHROUGH PASSED: no path without a register from 123 input ports to 172 output ports
  IR DROP PASSED: VDD 1.46% and VSS 1.46%, at most 2.0% of the supply
  FLOORPLAN CHECK PASSED
  CLOCK LAYERS FAILED: 63 failures

The ten worst clock pins are the CLK inputs of gates that the ECO split and
of their copies. The copies stand at the centres of their groups, which
lengthens the leaf that clocks them, and the buffer split had judged that
leaf before the copies were added, while the second pass splits nothing.
A third pass with the leaf splits on (trial eco3, on rel-7's second-pass
database and its extraction) split 6 leaves, changed 37 cells and routed with
no marker, but left 34 pins over 80 ps, with setup at -1.70 ps and hold at
-0.08 ps. Of the 34, 25 are the loads of one leaf,
``clknet_leaf_53_core_clk``, whose BUFx8 drives clock gates and their copies
with up to 107.8 ps in the ECO's own timing too, 8 are the clock pins of four
macros (up to 87.0 ps), whose leaves the split leaves alone, and 1 is on a
delay buffer's net. The leaf also drives a buffer, so the split takes it for
a trunk net and leaves it.
The next step is to split such a leaf's slow sinks and gates away from its
buffer loads. Register clock pins read at most
48.7 ps at TT in sign-off, inside its 60 ps. The clock layer check failed on
63 of 645 trunk nets with 148.7 um below M6 (184 nets and 269 um on rel-2),
the same kind of short jogs and pin detours as before. The 5 setup misses
are level-3 nodes, for which the RTL's one-cycle decision at the flop level
is the cause, and they are open.
