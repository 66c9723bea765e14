# obe: price-level order book engine

`obe` is the order book engine of a trading ASIC. One instance holds the
price-level book of one instrument, bid and ask, in two level-split
order-statistics trees of 511 levels each. It accepts one 64-bit operation a
cycle from the feed decoder (add, change or remove a level, or query a rank)
and returns one 128-bit result beat for every operation to the trigger block:
best bid and ask after every update, and the level found by every query. A
partial rebuild keeps each side's tree balanced enough to hold a drifting
book. It is a flat ASAP7 block of about 63,000 cells before the clock tree and
nine fakeregfile SRAM macros, for the long-life grade at 1.0 GHz (SS, 0.63 V,
100 C).

![Routed layout, run rel-18 (made by flow/picture.py from its final DEF)](runs/route.png)

## Status

Not signed off, and no release is tagged.

The last complete release run is rel-13, `make signoff` from a clean clone of
commit e886832 with an empty build folder. It routes with no overflow and no
router marker, and its sign-off run ended

    SIGNOFF FAIL obe (not signed off): 26 passed; failed: slack, record; open: goals

Setup at SS misses by 71.35 ps on 223 endpoints (TT +163.7 ps, FF
+263.1 ps), led by the level-8 read-modify-write; hold (+4.0 ps), clocks and
port skew, data slew, power, IR drop (1.35% on VDD, 1.53% on VSS), routing,
DRC, LVS, the bench, coverage, mutants, gate-level simulation, equivalence and
the RTL comparison pass. `signoff run --record` on its database, with the
slack row in `signoff/pending`, ended SIGNOFF OPEN with 26 passed. Of the own
checks, clock slew failed on 16 pins (100.4 ps), the clock layer check on 69
nets, and the IR drop check could not run. The run record is
`runs/rebuild_timing.rst`, section Release run rel-13.

The commits since then mend each cause that rel-13 showed, and none of them
has yet been through a complete routed run:

- The banks of levels 7 and 8 hang from one level buffer each (commit
  89d4f31), and synthesis keeps the level-8 unit as a module of its own
  (commit 1fd2d5e). Keeping every level unit failed sign-off's RTL comparison
  on 127 registers; level 8 alone passes it as the flat netlist does
  (`runs/keep_hierarchy.rst`).
- Each quarter of a flop level's node read multiplexer takes its own copy of
  the token's side and slot (commit c8001ed). Release run rel-14 (`make
  signoff` of commit ef555fc, stopped after the tree stage) placed at
  -25.85 ps with level 3's token side bit driving that multiplexer through
  165 ps of buffers, and read -57.2 ps after the tree. With the copies the
  same flow places at -4.73 ps and a TNS of -9.1 ps (trial rdsel).
- The ECO places a far leaf group's buffer halfway to the driver, sizes up
  the driver of a leaf that keeps slow loads, and in its third pass sizes up
  the buffer of any clock net still over 75 ps (commits 1fd2d5e and
  d06b0cd). All of rel-13's 16 misses were loads of one leaf whose BUFx8 drove
  a gate copy 78 um away. One ECO pass with these rules on rel-13's databases
  left every clock pin at 71.4 ps or less, with setup and hold as before
  (trials eco-mid2 and eco-mid3, `runs/clock_slew_eco.rst`).
- The own IR check's activity script finds the kept unit's cells (commit
  ef555fc) and the workload run's summary (commit 2d4a729). It has passed by
  hand on rel-13's database and has not yet run inside a complete `make
  signoff`.

Release run rel-15, `make signoff` from a clean clone of commit c8001ed with
an empty build folder, placed with setup met (+7.81 ps at SS, TNS 0) and
ended the tree stage's setup step at -33.20 ps with a TNS of -1.31 ns,
against -57.2 ps in rel-14 and -74.91 ps and -22.0 ns at the end of rel-13's
tree stage. Its worst paths then fell in four classes (`runs/rebuild_timing.rst`,
section Useful skew after the tree stage):

- Level-3 log entries that capture the node read multiplexer, with 285 to
  400 ps of setup on every path from them. The tree repair now gives such a
  register its clock one delay buffer later (useful skew, commit aec30ac).
  Its rerun on rel-15's database (rel-16, `make signoff` of aec30ac on the
  same build folder) took the tree repair from -33.20 ps to -20.04 ps
  (TNS -0.32 ns) before the hold repair, and ended at -17.76 ps with a TNS
  of -0.48 ns and hold +8.97 ps at FF. That make was stopped once the stage
  was saved.
- The level-4 bank read address and bypass hit, launched by a level-3 read
  select copy with 120.5 ps at its data pin. The routing stage now repeats
  the capture step and moves such a launch clock one buffer earlier (commit
  55b748e); on rel-15's tree-stage database both steps gave -16.21 ps and a
  TNS of -0.22 ns (trial skewtrial-gr).
- The rebuild's `best` and `register_pass` registers, which the capture step
  takes.
- The level-8 free map's own loop, from a map bit through the 256-way search,
  its index encoder and the decoders into the map's next state, with no room
  on either side. The refill now clears its slot by a one-hot mask from the
  search (commit b93fd93): the bench passes 16 of 16 on it, and a Yosys
  equivalence proof of the new map against the old one passes (20,321 points)
  and fails on a mask off by one slot.

Release run rel-18 is `make signoff SIGNOFF_RECORD=--record` from a clean
clone of commit 81be1b3, which carries all of these, with an empty build
folder, continued at the tree repair from a clean clone of commit 3ba2084 on
the same build folder (no input of the stages before it changed between
them). Its stages are content-hashed and saved one by one. Synthesis gave
66,477 cells (rel-15 64,462, the one-hot search included) and the floorplan
a die of 197.208 by 140.940 um (rel-15 195.750 by 139.860). Placement meets
setup at +4.36 ps (TNS 0, hold +11.20 ps, 71,625 cells, 7.7% SLVT); the
tree-stage setup step ends at -21.0 ps, the tree repair's useful skew takes
it to -2.79 ps on one endpoint and the repair ends at -5.58 ps with a TNS of
-0.05 ns and hold +10.00 ps; the routing stage's useful skew meets setup, and
after global routing (no overflow) and its repair setup at SS is met by
+9.95 ps, with hold at -7.38 ps at FF for the ECO's hold repair
(`runs/rebuild_timing.rst`, section Release run rel-18). Detailed routing
(24 minutes on 14 threads) leaves no marker, and on the routed database with
its extracted parasitics setup at SS is met by 6.94 ps (TNS 0) and hold at
FF reads -6.30 ps (TNS -81.4 ps). After the ECO's second pass (290 hold
buffers in two passes, no router marker left) the extracted database meets
setup at SS by 8.15 ps and hold at FF by 3.94 ps, and the own clock slew
check passes with every one of 15,395 clock pins at 68.3 ps or less (10 over
80 ps after the first pass, up to 93.3 ps). The third pass leaves no marker
either, and the final stage's own reading of its database is setup at SS
+8.15 ps and hold +4.01 ps (the layout picture above is of it). Its views
are written, and inside its `make signoff` the own checks on the final
database give: clock slew passes (15,395 clock pins, at most 68.3 ps), the
four-state reset check, the scan shift simulation, the derate check and the
feed-through check pass, and the clock layer check fails on 63 nets (a
listed item), and the own IR drop check passes at the workload's activity
(VDD 1.60%, VSS 1.46%, 80.9 mW). The sign-off run was still running when
these figures were written, so nothing here is signed off yet. Release run rel-19 (commit f80b70c,
the RTL of c8001ed from rel-16's tree repair) was stopped in its routing
stage so as not to share the cores with rel-18.

The last routed result that met setup is run rel-10 (commit 5459db3, RTL
before the repairs of commit dc768a8): +5.2 ps at SS and hold +4.2 ps at FF,
SIGNOFF OPEN with 26 checks passed. Its figures stay in the table below where
marked.

Synthesis gave 63,885 cells in rel-13 (63,355 before the repairs, 52,100
before the rebuild), 33% over the specification's estimate of about 48,000
and inside the ceiling of 96,000 on synthesis spread. The outline goal needs
about 10% less cell area. Cuts that keep the behavior at the ports reach
26,013 um2 and miss setup after placement, so they are kept off main (trial
area-1, `runs/area_study.rst`).

## Targets and measured results

Timing figures rest on the macros' typical-only views derated by 10%, so they
are estimates. Layout and sign-off figures are of release run rel-13
(commit e886832, the repaired RTL) unless marked rel-10 (commit 5459db3, RTL
of commit 8e1e9f4 before the repairs), rel-9 or rel-2, the latter being of
the RTL before the rebuild. Bench, coverage and mutant figures are of CI's run on commit
c8001ed, which passed in 29.1 minutes; `make model` passed on commit
4d87ec1 in 23 minutes.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, SS 0.63 V 100 C, every derate and uncertainty | 1.0 ns, setup slack >= 0 | placement with ideal clocks: rel-15 (c8001ed) +7.81 ps, trial rdsel (c8001ed, four threads) -4.73 ps, rel-14 (ef555fc) -25.85 ps, rel-13 -44.35 ps; rel-18 (81be1b3, one-hot free map search) after the tree repair -5.58 ps after the global route's repair +9.95 ps, routed and extracted +6.94 ps, after the ECO's second pass +8.15 ps with hold +3.94 ps at FF (own figures, before sign-off); rel-15 after the tree stage's setup step -33.20 ps (TNS -1.31 ns), its tree repair with useful skew (rel-16, aec30ac) -20.04 ps before the hold repair and -17.76 ps (TNS -0.48 ns) at its end; rel-13 (repaired RTL) routed: -71.35 ps at SS on 223 of 26,642 endpoints (level-8 bank read data to bank write data), +163.7 ps at TT, +263.1 ps at FF; rel-10 (RTL before the repairs): +5.2 ps at SS; rel-9: +5.4 ps at SS; rel-2: +5.0 ps at SS | `full` of rel-13, slack; `full` of rel-10 |
| Hold, FF and SS | >= 0 | +4.0 ps at FF, +4.5 ps at SS; rel-10: +4.2 ps at FF | `full` of rel-13 |
| Cells | about 48,000 | 63,885 synthesized, 78,130 placed with tree, hold buffers and repair; rel-10: 63,355 and 77,341; rel-2: 52,100 synthesized | `full` of rel-13 |
| Outline | 25,000 um2, the L's bounding box at 52% | 27,249 um2 (195.21 by 139.59 um); rel-10: 27,144 um2; rel-2: 23,979 um2; trial area-1: 26,013 um2 | `full` of rel-13, goals |
| Starting utilization | 52% | 52% at floorplan, 66.1% of the L core routed | floorplan check on rel-13 |
| SLVT share | <= 25% of cells | 8.8% of 78,130; rel-10: 8.3% | floorplan check on rel-13 |
| Maximum transition, data | 150 ps | no pin over (138.9 ps at worst at SS, 139.4 ps at FF) | `full` of rel-13, electrical |
| Maximum transition, clock | 80 ps at SS (own), 60 ps at TT (sign-off) | own check: 16 of 15,318 clock pins over 80 ps at SS (100.4 ps at an ECO leaf buffer's input, 88.9 to 94.5 ps at clock-gate copies, one leaf net); 49.1 ps at TT on the register clock pins; with the ECO rules of d06b0cd on rel-13's databases every pin at most 71.4 ps at SS (trials eco-mid2, eco-mid3); rel-10: every pin at most 65.9 ps at SS | `scripts/check_clock_slew.tcl` in `make signoff` of rel-13 (fails) and on the trials' extractions; `full` of rel-13, clocks |
| Port skew | 50 ps | 15.7 ps at SS; rel-10: 24.0 ps | `full` of rel-13, clocks |
| Clock nets above the leaf buffers | M6 and M7 only | 69 of 620 nets fail with 133.5 um below M6 away from their pins (6.4 um at most); rel-10: 66 of 648 nets, 140.1 um; rel-2: 184 nets, 269 um | `scripts/clock_layers.py` in `make signoff` of rel-13 (fails) |
| Static IR drop | <= 2% per rail | 1.35% on VDD and 1.53% on VSS in the command; own check at the workload's activity 1.40% and 1.64% at 80.2 mW | `full` of rel-13, ir; `make ir-drop` on rel-13's final database (commit 2d4a729) |
| Power, workload run | 2 mW a macro in the specification | 72.6 mW at TT in the command's workload run, 49.7 mW of it in the nine macros, about 5.5 mW a macro, above the specification's 2 mW | `full` of rel-13, power |
| DRC and LVS | clean | DRC and LVS clean, no routing marker | `full` of rel-13, drc, lvs, routing |
| No input port reaches an output without a register | none | none on rel-13's routed database | `make feedthrough` in `make signoff` of rel-13 |
| Latency, uncontended | <= 19 cycles | 16; a refused add offered alone with a subtree of its path that fits: `full` at 40 to 53 cycles and `done` at 64 to 84 (derived bounds 72 and 244) | bench, `latency` run; `make bench-targets`, run `refused_latency` (fails on 19) |
| Sustained add and remove rate | >= 250 M/s | 71.5 M/s on adds of new ticks and removes at 96 to 160 live levels a side over a band of 512 ticks (71.5 to 93.8 over four seeds); 256.5 on the grid stream of held ticks (194.6 to 295.8); ascending and descending ticks 56.2, random fills 27.7, drifting window 100.8; failing and duplicate bursts 339, refused adds on a full side 333.3 | bench, `workload`, `occupancy`, `random` and `failures` runs |
| Coverage | 90% of lines and branches | 99.25% of lines, 97.71% of branches (CI of c8001ed); rel-13: 99.24% and 97.71% | CI of c8001ed; `full` of rel-13 |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30 and 15 of 20 in CI of c8001ed (survivors 10 and 25, as in rel-13's sign-off run); 29 of 30 and 15 of 20 in CI of 0e6db2c, which drew another set | CI of c8001ed and 0e6db2c; `full` of rel-13 |
| First refusal, ascending and descending ticks one a cycle | 256 live levels | 256 and 256, as the model | bench, `occupancy` run |
| First refusal, random ticks, 25 seeds | median 256 | least 256, median 267, as the model | bench, `random` run |
| Window of 128 moving 10,000 ticks | no refusal | no refusal; a window of 254 moves without a refusal too | bench, `occupancy` run (drift streams) |
| Guaranteed occupancy | 128 live levels asked | 30 by argument, lowest refusal found 70 | reference model occupancy search, specification, section Occupancy bound |

## Closed and open

Closed:

- Specification, interface, integration notes and review table (`doc/`).
- Reference model of the book and tree with the partial rebuild, occupancy
  search (`model/`), and the Murphi models of the pipeline, the register
  handshake and the rebuild (`make model`, 14 configurations, and
  `make -C model test` pass on commit 5b2ea92).
- RTL of every unit at full size with the partial rebuild, lint clean.
- Testbench: all twelve listed runs pass on the rebuild, with every status,
  first refusal and REBALANCES count checked against the reference model's
  streams (ascending, descending, 25 random fills, drifting windows of 32,
  128 and 254, shrinking sides, the side that gives up, failing bursts).
  Coverage and mutants are above their bars.
- Constraints by mode, the long-life setup generator, synthesis, floorplan,
  pins, macros, grid, scan swap and stitching by clock-gate group, placement,
  clock trees with clock-gate copies at the leaves and the trunk rule on every
  net above the leaf buffers, global routing, detailed routing, the
  three-pass ECO stage, fill, final database, DEF and GDS, all on the rebuild
  RTL (rel-9, rel-10 from the ECO on, and rel-13 on the repaired RTL).
- Timing at every corner on the RTL before the repairs: setup +5.2 ps at SS,
  +211.2 ps at TT and +298.9 ps at FF, hold +4.2 ps at FF, no data slew over
  150 ps, port skew 24.0 ps against 50 ps (rel-10); the clean release run
  rel-9 read +5.4 ps at SS and +4.1 ps of hold. The tree stage's delay sizing (commits 06de112 and
  6056721) put the nine macros at 295.7 to 302.4 ps against a target near
  300.8 ps, and the ECO's launch clock step (commit b614594) took out the
  delay buffer in front of the level-3 decision register's gate, the two
  classes of rel-8's miss.
- Clock slew on the RTL before the repairs: every clock pin at most 65.9 ps
  at SS against the specification's 80 ps (own check on rel-10), and the register clock pins at
  most 47.7 ps at TT against 60 ps (sign-off). The tree stage sizes a leaf
  buffer only among sizes that keep its sinks within 66 ps, and the ECO
  splits a slow leaf's registers and gates into groups of at most 12, sizes
  weak leaf drivers up, and gives a trunk net with a load over 75 ps a copy
  of its driver for its slow loads (commit 5c644b3; rel-9 had 7 pins at up
  to 83.2 ps on one trunk net).
- Routing: no open net, short or spacing marker in sign-off's readback
  (rel-9, rel-10, rel-13). In rel-9 the ECO's first pass ended with 146 and 261 markers after
  a restart on DRT-1231, and the second pass's route cleared them.
- Sign-off of rel-13 (26 passed): lock, design, bench, coverage, mutants,
  gate-level simulation, size, equivalence, RTL comparison, structure,
  crossings, placement, macros, grid, parasitics, corners, electrical,
  clocks, power, IR drop, routing, DRC, LVS, constraints, SDC and
  exceptions pass. Slack and record fail (see Open); with the slack row
  pending, `signoff run --record` on the same database ends SIGNOFF OPEN.
- Power and IR drop in the command, with the locked 0.01 mW a macro:
  72.6 mW at TT in the workload run, 49.7 mW of it in the nine macros
  (about 5.5 mW each, above the specification's 2 mW), and a static drop of
  1.35% on VDD and 1.53% on VSS against 2% (rel-13).
- Own checks on rel-13: the scan shift simulation through all nine chains,
  the derate check, the feed-through check and the floorplan check pass in
  `make signoff`. The IR drop check at the workload's activity passes when
  run by hand with the script of commit 2d4a729 (1.40% VDD, 1.64% VSS at
  80.2 mW); in rel-13's own run it could not find the workload run's
  summary and failed.
- The four-state reset check (`make reset-xcheck`) is part of `make
  own-checks`, so `make signoff` fails when it does. It passes on the RTL of
  commit e886832 (`runs/reset_xcheck.rst`).
- RTL repairs (commit dc768a8), each with a bench test that fails before the
  repair and passes after it (`runs/bench_bugs.rst`): STATUS bit 1 is taken
  from the same cycle as bit 0, so 0x2 is never read (`status_idle`, 7 of
  540 reads before); the side and left counts are sized for every change
  that can reach them before a flush, so refused adds on a full side flush
  together at 333.3 million a second (`refused_rate`, 43.5 and 240.1
  before); and the register request fields are captured in the register
  domain when the request rises, so a write that a register reset cuts acts
  with its own fields or not at all (`reg_reset_fields`, 30 of 100 wrong
  before).
- Interface and specification: withdrawn offers, what clearing enable does,
  what QUERIES counts, a stopped `reg_clk`, the kinds of operation accepted
  one a cycle, when an attaching add counts among a subtree's levels, when a
  waiting clear is acknowledged, the bounds of one update's hold (1,825
  cycles) and of an accepted operation's wait (44,067 cycles), and that
  unlisted bits read zero (commits dc768a8, 4a33bd2 and 717c466).
- No input port reaches an output port without a register: the feed-through
  check (`make feedthrough`, part of `make own-checks`) passes on rel-13's, rel-10's,
  rel-9's and rel-2's routed databases, and misses on its bad case (review
  row L2, `runs/reset_retiming.rst`).
- Clock-gate enables after the tree: the engine's side and reset registers
  have copies by region, each level's writes take its own slot, and the free
  maps' gates open on a registered superset of their changes. The worst gate
  enable after the tree went from -198.7 ps (cts-rb3) to -25.0 ps (cts-rb9).
- CI (`make ci` from a clean clone with an empty HOME) passed on commit
  c8001ed in 29.1 minutes and on commit 0e6db2c in 28.1 minutes, each with
  placement at four threads beside a release run, and on commit 4d87ec1 in
  17.8 minutes at eight alone; `make model` passed on commit 4d87ec1. Its
  early sign-off run passes the sdc check (23 of 23 items). The commits after
  c8001ed add useful skew to the tree repair and the routing stage, change
  the free map's RTL, bound the tree repair's last setup repair and give
  `make signoff` its record option. On commit b93fd93 (the RTL of the head)
  `signoff run --only lock,design,bench` passes 16 of 16, and `--only
  mutants,coverage` passes with 99.25% of lines, 97.72% of branches, 29 of 30
  mutants (survivor 10) and 15 of 20 in control; on rel-18's placement the
  early sign-off run passes 5 of 5 (sdc 23 of 23) and the floorplan check
  passes. CI itself has not run on these commits here.
- REBALANCES counts every remove that unlinks a subtree and every rebuild
  that writes its subtree, as the frozen design counted its dead-leaf
  reclaims, and the bench checks it against the model.

Open:

- Setup at SS on the repaired RTL: release run rel-13 (commit e886832)
  misses setup at SS by 71.35 ps, TNS -8.29 ns, on its final database, and
  the row `obe:slack` in `signoff/pending` lists it. No later run has been
  routed: rel-14 (commit ef555fc) read -57.2 ps after the tree stage and was
  stopped there; rel-15 (commit c8001ed) placed at +7.81 ps and ended the
  tree stage's setup step at -33.20 ps; its tree repair with the capture step
  of useful skew (rel-16, commit aec30ac) ended at -17.76 ps, led by the
  level-8 free map's loop, which commit b93fd93 shortens. The routing
  stage's useful skew on rel-16's tree repair, followed by its global route,
  read -39.33 ps on a few endpoints (TNS -0.14 ns) before the stage's repair,
  and the launch step left hold at -7.28 ps at FF for the ECO to mend (trial
  gr-skew); after the stage's repair only that free map bit missed, at
  -1.17 ps. Release run rel-18 (commit 81be1b3, every mend) meets setup at
  SS by 8.15 ps and hold at FF by 3.94 ps after its ECO's second pass; it
  was in the ECO's third pass when these figures were written, so
  `obe:slack` stays pending until its sign-off run. No tag is set.
- Outline: the rebuild RTL's floorplan at 52% is 194.832 by 139.320 um
  (27,144 um2 in sign-off), over the 25,000 um2 goal, because the rebuild
  takes about 11,000 cells against the 3,000 asked. Cuts that keep the
  behavior at the ports (branch `area`, trial area-1) take the cell area from
  9,405.5 to 8,922.1 um2 and the outline to 26,013 um2, and a queue of 16
  entries to 25,486 um2; the rest needs a smaller rebuild, such as one
  without the census, which lowers the occupancy figures. The trial's netlist
  missed setup after placement by 67.2 ps, since the flat mapping moves the
  level loops after any edit (`runs/area_study.rst`).
- Clock layers: 69 of the 620 nets above the leaf buffers carry wire below
  M6 away from their pins in rel-13 (133.5 um in all, 6.4 um at most),
  against 66 of 648 nets and 140.1 um in rel-10, 66 nets and 127.7 um in rel-9, 57 nets and 133.1 um in
  rel-8 and 184 nets and
  269 um in rel-2. They are short M5 jogs between V5 vias inside M6 runs,
  links of 1 to 2 um between neighbouring delay buffers and detours beside
  pins, which the detailed router places outside the guides. Four attempts
  missed: the rule for nets with inverter loads, rerouting the failing nets
  with the rule, the minimum-width rule with double spacing (992 um to
  265 um), and rerouting only these nets with the router's layers at M6 and
  M7, which finds no path to the pins (`runs/route_closure.rst`).
- Clock slew: on rel-13 the own check finds 16 of 15,318 clock pins over
  80 ps at SS, up to 100.4 ps, all on one leaf net whose BUFx8 drove a gate
  copy 78 um away. The ECO's rules of commits 1fd2d5e and d06b0cd leave
  every pin at 71.4 ps or less in one pass on rel-13's databases (trials
  eco-mid2 and eco-mid3, `runs/clock_slew_eco.rst`). On rel-18's database
  after the ECO's second pass the check passes, every pin at 68.3 ps or less;
  its `make signoff` has not yet run the check on the final database.
- Own IR drop check inside `make signoff`: mended (commits 2d4a729 and
  ef555fc); it ran and passed inside rel-18's `make signoff` (VDD 1.60%,
  VSS 1.46%), whose sign-off run had not ended when this was written.
- The views' abstract is a rectangle to a placer, so the feed decoder's cells
  cannot be placed in the notch from it (`make views-trial` on rel-2's views,
  `runs/views_trial.rst`; on rel-8's views the trial gives the same items,
  with this one failure; not run on rel-9's or rel-10's views).
- Occupancy: the guaranteed occupancy is 30 live levels by argument and the
  lowest refusal found is 70, against the 128 asked.
- Update rate: the workload run's adds of new ticks give 71.5 million a
  second against the 250 asked (the sign-off goal `bench_update_mops`, in
  `signoff/pending`), and only the grid stream, whose adds return to ticks
  held at the start, reaches 250, on three of four seeds. Rates while
  rebuilding stay under 250 on every stream that adds new ticks: ascending
  and descending ticks 56.2, random fills 27.7, a drifting window 100.8. An
  add that attaches at level 8 holds ingress for its rebuild, the RTL's
  census reads every key and its engine searches the path after the restore,
  and `model/review/rate_bound.py` shows that no choice of subtree reaches
  250 for ascending or random ticks with the specified trigger
  (`runs/eased_targets.rst`).
- A refused add with a subtree of its path that fits waits for the engine:
  its `full` beat comes at most 72 cycles after acceptance and its `done`
  beat at most 244, against the 19 of the Interface note (measured 40 to 53
  and 64 to 84; `make bench-targets`, run `refused_latency`, which fails).
  One update holds the tree for at most 1,825 cycles, and an accepted
  operation waits at most 44,067 (specification, section Timing
  simplifications).
- Survivors among the mutants: 2 of 30 (mutants 10 and 25) and 5 of 20 in
  control in CI of c8001ed and in rel-13's sign-off run, and 1 of 30 in CI of
  0e6db2c, which drew another set. Mutant 25 is the level-7 path-record count
  argued before as mutant 24. Five are
  argued to change nothing at the ports, and mutant 96 (a level-6 write-back
  into a released slot) has no case that reaches it (`runs/mutants.rst`).
- CI time: `make ci` takes about 29 minutes with its placement at four
  threads beside a release run (c8001ed, 0e6db2c), against the 20 minutes
  aimed at; alone at eight threads it took 17.8 minutes (4d87ec1).
- Script notes: the ECO's launch clock step prints -1,000,000,000 ps of room
  for a delay buffer with a register of a miss below it, its mark for a
  buffer that it keeps; and `flow/eco.tcl` measures a clock net's slowest
  load in two places with the same eight lines (third-pass driver sizing and
  clock-gate leaves), besides the gate copy code that repeats the shape of the
  one in `flow/cts.tcl`. The capture step of useful skew is written twice,
  in `flow/cts_repair.tcl` and `flow/useful_skew.tcl` (74 lines), so that
  the tree repair's input hash stayed that of its run, and the launch step's
  walk up a clock path repeats the shape of the ECO's launch clock walk in
  `flow/eco.tcl`. The testbench judges waits against 1,700 slots for one
  update's hold, and cites section Partial rebuild for it, where the
  specification derives 1,825 in section Timing simplifications. The tighter
  figure has held on every run so far.

## RTL freeze

The RTL was frozen at commit e7af702. A later change to `rtl/` needs a reason
from a report, a review or a failing test, named in its commit message. The
partial rebuild (the occupancy and failed-update findings, review rows Q1, Q2
and C1 to C11) replaced the rotation engine at commit 9db3773, and the freeze is
declared again at that commit. One later change, for timing after the clock
tree (run cts-rb3, -198.7 ps on clock-gate enables), copies the engine's side
register and the engine reset register by region, takes each level's writes
from that level's own slot (commit cef8e3a), and opens the free maps' clock
gates on a registered superset of their changes (commit 5b2ea92). For the
placement repair, which stopped on resolve's best-level registers
(place-rb9), the register port keeps its own copies of the live-level counts
from resolve's events, one cycle behind them (commit bba408e). For the tree
stage's repair, which stopped on the level-8 free-map bits (rb15), a free
map chooses its refill's side and search from registers alone (commit
8e1e9f4), which a sequential equivalence run of the map showed to change no
register or output. For placement, where level 3's token side bit drove
the whole node read multiplexer through 165 ps of buffers (rel-14), each
quarter of a flop level's read multiplexer takes its own copy of the token's
side and slot, with assertions that the copies equal the token (commit
c8001ed). None of these changes a cycle at the ports, and the count
registers read the same values within a read's sampling window.

## Documents

- `doc/specification.rst`: the design, its pipeline, tree, rebuild, ordering,
  clocks, test and floorplan.
- `doc/interface.rst`: ports, operation and result words, register map, resets.
- `doc/integration.rst`: the hand-off views and what the top level must apply.
- `doc/design_review.rst`: the review findings and what covers each.
- `runs/`: the table of runs and a record of each run that decided something.

## Tools

The project needs the tools of this machine: Verilator, Yosys with read_slang,
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Icarus Verilog, KLayout and
Python 3.11. The sign-off command `signoff` judges the design and is not part
of this repository. `make model` also needs Rumur (Debian package `rumur`).

## Make targets

- `make ci`: the test command below.
- `make final`: the flow to the final database, DEF and GDS, each stage redone
  only when its inputs' content changes.
- `make views`: the hand-off views (GDS, LEF, Liberty, netlists, SPEF, SDC).
- `make signoff`: the flow, the views, the clock layer report, the own checks,
  the floorplan check on the final database and the full sign-off run;
  `make signoff SIGNOFF_RECORD=--record` has that run write its figures to
  `runs/signoff.csv`, as a release run does.
- `make views-trial`: the views read into a fresh OpenROAD session in an
  L-shaped parent; `make views-trial-fail-demo` runs it on an abstract
  without a pin.
- `make bench-targets`: the testbench's rebuild streams and the refused-add
  latency run, outside the sign-off command, which allows twelve listed runs.
- `make own-checks`: the scan shift simulation, the clock transition check,
  the derate check, the feed-through check and the static IR drop check on a
  database (`ODB=...`); `make own-checks-fail-demo` runs each on its bad input.

## Test command

    make ci

It runs `signoff run signoff/obe.toml --only lock,design,bench,mutants,coverage`
beside the flow through placement (eight threads, without the setup repair,
`FLOW_PLACE_ROUNDS=0`), then `signoff run --early` on the placed database and
the floorplan check. The full flow repairs setup at placement in up to four
rounds (`FLOW_PLACE_ROUNDS`, default 4).
