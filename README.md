# obe: price-level order book engine

`obe` is the order book engine of a trading ASIC. One instance holds the
price-level book of one instrument, bid and ask, in two level-split
order-statistics trees of 511 levels each. It accepts one 64-bit operation a
cycle from the feed decoder (add, change or remove a level, or query a rank)
and returns one 128-bit result beat for every operation to the trigger block:
best bid and ask after every update, and the level found by every query. A
partial rebuild keeps each side's tree balanced enough to hold a drifting
book. It is a flat ASAP7 block of about 66,000 cells before the clock tree and
nine fakeregfile SRAM macros, for the long-life grade at 1.0 GHz (SS, 0.63 V,
100 C).

![Routed layout, run rel-20 (made by flow/picture.py from its final DEF)](runs/route.png)

## Status

Not signed off: the sign-off command ends SIGNOFF OPEN, with only the goals open. No release is tagged.

Every layout and sign-off figure here is of release run rel-20, `make signoff
SIGNOFF_RECORD=--record` from a clean clone of commit c92fcf8 with an empty
build folder, unless marked otherwise. The clone was brought to commit 1a06ca6
during the tree repair (that commit changes the ECO, the own clock slew check
and the specification, and no input of an earlier stage) and to commit a3e9a21
before the own checks and the sign-off run. The balance stage of commit
76f6171 gives rel-20's tree database the same netlist, cells and places as the
one that ran. The run record is `runs/rebuild_timing.rst`, section Release run
rel-20, to sign-off.

The sign-off run ended

    SIGNOFF OPEN obe (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

- Setup at SS is met by +8.15 ps (TNS 0; TT +224.3 ps, FF +310.9 ps) and hold by +4.01 ps at FF.
  The flow's own readings: placement +4.36 ps, tree repair -5.58 ps, global
  route after its repair +9.95 ps (hold -7.38 ps at FF), routed +6.94 ps (hold
  -6.30 ps), final +8.15 ps (hold +4.01 ps).
- Clock transition at SS: the own check in `make signoff` judges every clock
  load and every clock buffer and gate output, 18,049 pins, against the SDC's
  80 ps; the worst is 72.6 ps at `clkbuf_macro_0/Y`, and `clkbuf_macro_2/Y`
  reads 61.5 ps (a BUFx12f) with the sign-off run's own SS parasitics. The balance stage
  keeps a leaf buffer's own output within 75 ps, and every ECO pass sizes up a
  clock buffer whose output reads over 75 ps (`runs/clock_slew_eco.rst`,
  section Driver outputs).
- The own static IR drop check passes inside `make signoff`: 1.60% on VDD and
  1.46% on VSS at the workload's 80.9 mW, against 2%.
- The own checks in `make signoff`: the four-state reset check, the scan shift
  simulation, clock slew, the derate check, the feed-through check, IR drop and
  the floorplan check pass; the clock layer check fails on 63 of 662 nets
  (130.9 um below M6 in all, 9.2 um at most), a listed item.
- Open in the command: the outline goal (27,794 um2 against 25,000) and the
  update rate goal (71.5 M/s against 250), both in `signoff/pending`.

## Targets and measured results

Timing figures rest on the macros' typical-only views derated by 10%, so they
are estimates. Layout, sign-off, bench, coverage and mutant figures are of
release run rel-20 (`full` is its sign-off run) unless marked otherwise.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, SS 0.63 V 100 C, every derate and uncertainty | 1.0 ns, setup slack >= 0 | +8.15 ps at SS (TNS 0), +224.3 ps at TT, +310.9 ps at FF; shift mode +854.8 ps at SS | `full`, slack |
| Hold, FF and SS | >= 0 | +4.01 ps at FF, +13.5 ps at SS, +11.0 ps at TT | `full`, slack |
| Cells | about 48,000 | 66,468 synthesized, 80,309 placed with tree, hold buffers and repair | `full`, size and placement |
| Outline | 25,000 um2, the L's bounding box at 52% | 27,794 um2 (197.208 by 140.940 um) | `full`, goals (pending) |
| Starting utilization | 52% | 52% at floorplan, 65.7% of the L core routed | floorplan check in `make signoff` |
| SLVT share | <= 25% of cells | 9.6% of 80,309 | floorplan check in `make signoff` |
| Maximum transition, data | 150 ps | no pin over (140.3 ps at worst at SS, 129.2 ps at FF) | `full`, electrical |
| Maximum transition, clock | 80 ps at SS (the SDC's clock-path limit), 60 ps at TT on register clock pins (sign-off) | every clock load and every clock buffer and gate output at most 72.6 ps at SS (18,049 pins; `clkbuf_macro_2/Y` 61.5 ps with the sign-off run's SS parasitics); 47.5 ps at TT | `scripts/check_clock_slew.tcl` in `make signoff`; `full`, clocks |
| Port skew | 50 ps | 16.7 ps | `full`, clocks |
| Clock nets above the leaf buffers | M6 and M7 only | 63 of 662 nets fail with 130.9 um below M6 away from their pins (9.2 um at most) | `scripts/clock_layers.py` in `make signoff` (fails) |
| Static IR drop | <= 2% per rail | 1.53% on VDD and 1.46% on VSS in the command; own check at the workload's activity 1.60% and 1.46% at 80.9 mW | `full`, ir; `make ir-drop` in `make signoff` |
| Power, workload run | 2 mW a macro in the specification | 73.1 mW at TT in the command's workload run, 49.7 mW of it in the nine macros, about 5.5 mW a macro, above the specification's 2 mW | `full`, power |
| DRC and LVS | clean | DRC and LVS clean, no routing marker | `full`, drc, lvs, routing |
| No input port reaches an output without a register | none | none | `make feedthrough` in `make signoff` |
| Latency, uncontended | <= 19 cycles | 16; a refused add offered alone with a subtree of its path that fits: `full` at 40 to 53 cycles and `done` at 64 to 84 (derived bounds 72 and 244) | bench, `latency` run; `make bench-targets`, run `refused_latency` (fails on 19) |
| Sustained add and remove rate | >= 250 M/s | 71.5 M/s on adds of new ticks and removes at 96 to 160 live levels a side over a band of 512 ticks (71.5 to 93.8 over four seeds); 256.5 on the grid stream of held ticks (194.6 to 295.8); ascending and descending ticks 56.2, random fills 27.7, drifting window 100.8; failing and duplicate bursts 339, refused adds on a full side 333.3 | bench, `workload`, `occupancy`, `random` and `failures` runs |
| Coverage | 90% of lines and branches | 99.25% of lines, 97.72% of branches | `full`, coverage |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30 (survivor 10) and 15 of 20 in control | `full`, mutants |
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
  RTL (rel-20 on the repaired RTL).
- Timing at every corner on the repaired RTL (rel-20): setup +8.15 ps at SS,
  +224.3 ps at TT and +310.9 ps at FF, hold +4.01 ps at FF (+13.5 ps at SS), no data slew over 150 ps
  (140.3 ps at SS at worst), port skew 16.7 ps against 50 ps. Placement
  meets setup since each quarter of a flop level's read multiplexer takes its
  own copy of the token's side and slot (commit c8001ed); useful skew in the
  tree repair and the routing stage (commits aec30ac and 55b748e) and the
  level-8 free map's one-hot refill (commit b93fd93) take the tree stage's
  -21.0 ps to met after global routing.
- Clock transition (rel-20): every clock load and every clock buffer and gate
  output at most 72.6 ps at SS against the SDC's 80 ps (own check, 18,049
  pins), so the SDC's clock-path limit is met at every pin in both modes
  (`obe:electrical:slew/func/SS` and `obe:electrical:slew/shift/SS`:
  `clkbuf_macro_2/Y`, a BUFx12f, 61.5 ps); register clock pins at most 47.5 ps at TT
  against 60 ps (sign-off). The balance stage sizes a leaf buffer only among
  sizes that keep its sinks within 66 ps and its own output within 75 ps; the
  ECO splits a slow leaf's registers and gates into groups of at most 12, sizes
  up weak leaf drivers and, in every pass, a clock buffer whose own output
  reads over 75 ps, and gives a trunk net with a load over 75 ps a copy of its
  driver for its slow loads.
- Routing: no open net, short or spacing marker in sign-off's readback
  (rel-20); detailed routing leaves no marker, the ECO's first pass 213,
  which its second pass clears.
- Sign-off of rel-20 (27 passed): lock, design, bench, coverage, mutants, gate-level simulation, size, equivalence, RTL comparison, structure, crossings, placement, macros, grid, routing, DRC, LVS, parasitics, corners, slack (36 of 36), electrical, clocks, power, IR drop, constraints, SDC and exceptions pass; the goals check is open on the outline and the update rate, both in `signoff/pending`; frozen, antenna, rebuilt, levels, faults and record (which wrote `runs/signoff.csv`) do not apply. The verdict is SIGNOFF OPEN, not PASS.
- Power and IR drop in the command, with the locked 0.01 mW a macro:
  73.1 mW at TT in the workload run, and a static drop of 1.53% on VDD and
  1.46% on VSS against 2% (rel-20).
- Own checks in rel-20's `make signoff`: the four-state reset check, the scan
  shift simulation through all nine chains, the clock transition check (outputs
  included), the derate check (90 derates in 8 sessions), the feed-through
  check, the IR drop check at the workload's activity (1.60% VDD, 1.46% VSS at
  80.9 mW) and the floorplan check (SLVT 9.6% of 80,309 cells) pass.
- The four-state reset check (`make reset-xcheck`) is part of `make
  own-checks`, so `make signoff` fails when it does. It passes in rel-20's
  `make signoff` (`runs/reset_xcheck.rst`).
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
  check (`make feedthrough`, part of `make own-checks`) passes on rel-20's routed database, and misses on its bad case (review
  row L2, `runs/reset_retiming.rst`).
- Clock-gate enables after the tree: the engine's side and reset registers
  have copies by region, each level's writes take its own slot, and the free
  maps' gates open on a registered superset of their changes. The worst gate
  enable after the tree went from -198.7 ps (cts-rb3) to -25.0 ps (cts-rb9).
- CI (`make ci` from a clean clone with an empty HOME) passed on commit
  c92fcf8 in 19.2 minutes (1,152 s). Its early sign-off run passes the sdc
  check. The commits after c92fcf8 change the balance stage, the ECO's clock
  driver step, the own clock slew check and its bad inputs, and documents;
  CI has not run on them here.
- REBALANCES counts every remove that unlinks a subtree and every rebuild
  that writes its subtree, as the frozen design counted its dead-leaf
  reclaims, and the bench checks it against the model.

Open:

- Outline: the floorplan at 52% is 197.208 by 140.940 um (27,794 um2 in
  sign-off, rel-20), over the 25,000 um2 goal, because the rebuild
  takes about 11,000 cells against the 3,000 asked. Cuts that keep the
  behavior at the ports (branch `area`, trial area-1) take the cell area from
  9,405.5 to 8,922.1 um2 and the outline to 26,013 um2, and a queue of 16
  entries to 25,486 um2; the rest needs a smaller rebuild, such as one
  without the census, which lowers the occupancy figures. The trial's netlist
  missed setup after placement by 67.2 ps, since the flat mapping moves the
  level loops after any edit (`runs/area_study.rst`).
- Clock layers: 63 of the 662 nets above the leaf buffers carry wire below
  M6 away from their pins in rel-20 (130.9 um in all, 9.2 um at most). They are short M5 jogs between V5 vias inside M6 runs,
  links of 1 to 2 um between neighbouring delay buffers and detours beside
  pins, which the detailed router places outside the guides. Four attempts
  missed: the rule for nets with inverter loads, rerouting the failing nets
  with the rule, the minimum-width rule with double spacing (992 um to
  265 um), and rerouting only these nets with the router's layers at M6 and
  M7, which finds no path to the pins (`runs/route_closure.rst`).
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
- Survivors among the mutants: 1 of 30 (mutant 10) and 5 of 20 in control
  (91, 93, 96, 97 and 102) in rel-20's sign-off run; other runs have drawn
  mutant 25, the level-7 path-record count argued before as mutant 24. Five are
  argued to change nothing at the ports, and mutant 96 (a level-6 write-back
  into a released slot) has no case that reaches it (`runs/mutants.rst`).
- CI time: `make ci` takes about 29 minutes with its placement at four
  threads beside a release run (c8001ed, 0e6db2c), against the 20 minutes
  aimed at; alone at eight threads it took 17.8 minutes (4d87ec1).
- Script notes: the ECO's launch clock step prints -1,000,000,000 ps of room
  for a delay buffer with a register of a miss below it, its mark for a
  buffer that it keeps; and `flow/eco.tcl` reads a clock net's slow loads
  with loops of the same shape in its leaf split and its trunk copy steps,
  besides the gate copy code that repeats the shape of the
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
