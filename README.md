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

![Routed layout, run rel-2](runs/route.png)

## Status

Not signed off, and no release is tagged.

The RTL of main holds the partial rebuild (merged at commit 9db3773), with
three later timing changes that change no cycle at the ports (commits cef8e3a,
5b2ea92 and bba408e, section RTL freeze). It holds 256 live levels a side for
ascending and descending ticks and 256 least and 267 median for random fills,
each result as the reference model's, and passes the bench, coverage and
mutant checks. It has not been routed or signed off.

The release run rel-4, `make signoff` from a clean checkout of commit bba408e
with an empty build folder and an empty HOME, placed at +7.0 ps with no
failing endpoint, now that resolve's live-level counts no longer run out to
the register port (place-rb11). After the tree it read -94.7 ps (TNS
-76.1 ns), and the tree stage's repair made no progress report in 81 minutes,
so the run was stopped before routing. Every class loses 50 to 80 ps at the
tree, because the clock gates' branches and the register tree share only the
port, so the long-life derates on about 370 ps of clock path come back as
skew with no reconvergence credit (`runs/rebuild_timing.rst`). The flow of
commit 888ba8d sizes the leaf buffers in the balance, repairs setup after the
tree with the slow corner alone, and places with a 70 ps margin. It reads
-69.9 ps and TNS -61.3 ns after the tree (cts-rb13). Commit 81d6ad1 copies
each clock gate so that every copy clocks at most 16 sinks and hangs the
copies from the leaves of the one tree, which reads -47.5 ps and TNS
-27.6 ns after the tree (cts-rb15). `make signoff` on that commit (run rb15,
in a trial folder that kept only synthesis) took the tree stage's setup
repair in three rounds to -32.3 ps and TNS -9.5 ns, with 2,180 endpoints
still failing, most of them level-8 free-map bits whose path runs through
about twenty levels of logic. Its hold repair added 4,771 buffers and left
setup there. It had not reached routing when these figures were written. The rebuild RTL also misses the outline goal: its floorplan is 194.724 by 139.320 um (27,129 um2)
against the 25,000 um2 of the limits.

The routed and sign-off figures below come from the release run rel-2 on the
RTL before the rebuild: `make signoff` from a clean checkout of commit aa8ee40
(RTL of commit d3c5d03) with an empty build folder. It routes the design to
GDS and ends its sign-off run SIGNOFF OPEN with 27 checks passed, among them
timing at every corner, clocks, routing, data slew, DRC, LVS, the bench,
coverage, mutants, gate-level simulation, equivalence, the RTL comparison,
crossings, port skew and the run record. Open in the command are only power
and IR drop, which it cannot run on the locked macro power of 0.0 (tool
rows). Of the own checks, scan shift, clock slew, derates, floorplan and IR
drop pass, and the clock layer check fails (184 trunk nets with short pieces
of wire below M6), so `make signoff` ends with status 1. The run record is
`runs/route_closure.rst`, section eco-10 and rel-2. Every miss is listed
under Open and in `signoff/pending`.

Synthesis gives 63,689 cells on commit bba408e (52,100 before the rebuild),
33% over the specification's estimate of about 48,000 and inside the ceiling
of 96,000 on synthesis spread.

## Targets and measured results

Timing figures rest on the macros' typical-only views derated by 10%, so they
are estimates. Layout figures marked rel-2 are of the RTL before the rebuild.
Bench, coverage and mutant figures are of commit bba408e, run with
`signoff run --only` in the trial folder of place-rb11, and CI (`make ci` from
a clean clone with an empty HOME) on commit 888ba8d.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, SS 0.63 V 100 C, every derate and uncertainty | 1.0 ns, setup slack >= 0 | rebuild RTL: +7.0 ps at placement, -94.7 ps after the tree; with the flow of 81d6ad1 -47.5 ps after the tree and -32.3 ps after its repair; rel-2: +5.0 ps at SS, +187.4 ps at TT | rel-4 (place-rb11), cts-rb15, rb15; `full` of rel-2 |
| Hold, FF and SS | >= 0 | rel-2: +3.9 ps at FF, +13.3 ps at SS | `full` of rel-2 |
| Cells | about 48,000 | 63,689 synthesized with the rebuild, 68,867 placed; rel-2: 52,100 synthesized, 63,799 placed with tree, hold buffers and repair | rel-4; `full` of rel-2 |
| Outline | 25,000 um2, the L's bounding box at 52% | 27,129 um2 (194.724 by 139.320 um) with the rebuild; rel-2: 23,979 um2 | floorplan of rel-4; `full` of rel-2 |
| Starting utilization | 52% | 52.0% at floorplan with the rebuild; rel-2: 52%, 65.2% of the L core routed | floorplan of rel-4; floorplan check on rel-2 |
| SLVT share | <= 25% of cells | 5.9% placed with the rebuild; rel-2: 4.8% of 63,799 | rel-4; floorplan check on rel-2 |
| Maximum transition, data | 150 ps | rel-2: no pin over | `full` of rel-2, electrical |
| Maximum transition, clock | 80 ps at SS (own), 60 ps at TT (sign-off) | rel-2: 71.4 ps at SS on 15,047 clock pins; 44.9 ps at TT on 11,635 register clock pins | `scripts/check_clock_slew.tcl` on rel-2; `full` of rel-2, clocks |
| Port skew | 50 ps | rel-2: 35.3 ps at SS over 184 port registers | `full` of rel-2, clocks |
| Clock nets above the leaf buffers | M6 and M7 only | rel-2: 184 nets fail with 269 um below M6 away from their pins (median 1.2 um a net), every one with the trunk rule | `scripts/clock_layers.py` on rel-2 |
| Static IR drop | <= 2% per rail | not measured by the command, which refuses the locked macro power of 0.0; own check on rel-2 at the workload's activity 1.90% VDD and 1.92% VSS at 86.8 mW | `make ir-drop` in `make signoff` of rel-2 |
| Power, workload run | 2 mW a macro in the specification | not judged (the check stops as for IR drop); its instance list, written before the stop, gives each macro 5.51 to 5.53 mW at the workload, above the 2 mW, and 76.4 mW in all | `full_12` power instance list (eco-6) |
| DRC and LVS | clean | rel-2: DRC and LVS clean, no routing marker | `full` of rel-2, drc, lvs, routing |
| No input port reaches an output without a register | none | none on rel-2's routed database and on the placed database of commit cef8e3a | `make feedthrough` |
| Latency, uncontended | <= 19 cycles | 16 | bench, `latency` run |
| Sustained add and remove rate | >= 250 M/s | 254.5 M/s on the mixed workload; ascending and descending ticks 56.2, random fills 27.7, drifting window 100.8, failing and duplicate bursts 339 | bench, `workload`, `occupancy`, `random` and `failures` runs |
| Coverage | 90% of lines and branches | 99.84% of lines, 99.09% of branches | coverage on bba408e |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 15 of 20 | mutants on bba408e |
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
  clock trees with the trunk rule on every net above the leaf buffers, global
  routing, detailed routing, the two-pass ECO stage, fill, final database,
  DEF and GDS (rel-2).
- Timing of rel-2: setup +5.0 ps at SS and hold +3.9 ps at FF in sign-off's
  timing, no data slew over 150 ps, port skew within 50 ps.
- Clock slew: 71.4 ps at SS on every clock pin of rel-2 (own check) and 44.9
  ps at TT on the register clock pins (sign-off). The ECO now splits slow
  leaves of clock gates too, and a split leaf left driving only buffers takes
  the trunk rule.
- Routing: no open net, short or spacing marker in sign-off's readback.
- Sign-off of rel-2 (SIGNOFF OPEN): lock, design, bench, coverage, mutants,
  gate-level simulation, size, equivalence, RTL comparison, structure,
  crossings, placement, macros, grid, parasitics, corners, slack, clocks,
  electrical, routing, DRC, LVS, constraints, exceptions, goals and the run
  record pass.
- Own checks on rel-2: the scan shift simulation through all nine chains,
  the clock slew check, the derate check, the floorplan check and the IR drop
  check at the workload's activity pass. The four-state reset check passes on
  the RTL of commit bba408e (`runs/reset_xcheck.rst`).
- No input port reaches an output port without a register: the feed-through
  check (`make feedthrough`, part of `make own-checks`) passes on rel-2's
  routed database and on the placed databases of commits cef8e3a and bba408e
  (rel-4), and misses on
  its bad case (review row L2, `runs/reset_retiming.rst`).
- Clock-gate enables after the tree: the engine's side and reset registers
  have copies by region, each level's writes take its own slot, and the free
  maps' gates open on a registered superset of their changes. The worst gate
  enable after the tree went from -198.7 ps (cts-rb3) to -25.0 ps (cts-rb9).
- CI (`make ci` from a clean clone with an empty HOME) passed on commit
  888ba8d in 18.6 minutes and on commit 055ef55 in 18.5, with the functional
  checks beside placement and CI's placement without the setup repair.
- REBALANCES counts every remove that unlinks a subtree and every rebuild
  that writes its subtree, as the frozen design counted its dead-leaf
  reclaims, and the bench checks it against the model.

Open:

- The rebuild RTL is not routed or signed off. The release run rel-4 on
  commit bba408e placed at +7.0 ps and read -94.7 ps after the tree (TNS
  -76.1 ns), and its tree repair made no progress report in 81 minutes, so
  it was stopped before routing. Every class loses 50 to 80 ps at the tree.
  The paths from the register tree into the clock gates' branches have no
  common clock path but the port, so the long-life derates on about 370 ps
  of clock path get no reconvergence credit, and the balance left up to
  12 ps of skew either side of its target. Sizing the leaf buffers, a 70 ps
  placement margin and a setup repair with the slow corner alone (commit
  888ba8d) bring the tree to -69.9 ps and TNS -61.3 ns (cts-rb13). Copies
  of the clock gates at the leaves of one tree (commit 81d6ad1) bring it to
  -47.5 ps and TNS -27.6 ns (cts-rb15), and the tree stage's setup repair
  to -32.3 ps and TNS -9.5 ns (run rb15), where the level-8 free-map bits
  lead. Those paths need an RTL cut (`runs/rebuild_timing.rst`). Routing,
  the own checks, views and sign-off have not run on this RTL.
- Clock slew on the gate copies: 44 register clock pins read over 80 ps at SS
  after the tree (151.6 ps at worst on the ingress queue's gate), because a
  copy's 16 sinks can be spread out. The ECO splits only buffer-driven
  leaves, and two splits of the copies tried at the tree cost about 13 ns of
  total slack, so this is open.
- Outline: the rebuild RTL's floorplan at 52% is 194.724 by 139.320 um
  (27,129 um2), over the 25,000 um2 goal, because the rebuild takes about
  11,000 cells against the 3,000 asked.
- Clock layers: 184 of the nets above the leaf buffers carry wire below M6
  away from their pins in rel-2 (269 um in all, median 1.2 um a net, 158 nets
  within 2 um). They are short M5 jogs between V5 vias inside M6 runs and
  detours beside pins, which the detailed router places outside the guides.
  Four attempts missed: the rule for nets with inverter loads, rerouting the
  failing nets with the rule, the minimum-width rule with double spacing
  (992 um to 265 um), and rerouting only these nets with the router's layers
  at M6 and M7, which finds no path to the pins (`runs/route_closure.rst`).
- Power and IR drop in the command: `signoff` stops with "power.macro_mw:
  fakeregfile_64x64 must be a macro of the layout, with a power above zero",
  because the locked limits set the macros' added power to 0.0. This is a
  tool row, tried again in rel-2 with signoff 1.6d. The own IR check stands
  in and passes with a small margin (1.90% and 1.92%). It takes the activity
  of the testbench's add and remove stream on the RTL, carried onto every
  flop, clock gate, macro read port and input of the netlist by name
  (`runs/ir_workload.rst`). The power check's instance list gives each macro
  5.51 to 5.53 mW at the workload on eco-6, above the specification's 2 mW.
- The views' abstract is a rectangle to a placer, so the feed decoder's cells
  cannot be placed in the notch from it (`make views-trial` on rel-2's views,
  `runs/views_trial.rst`).
- Occupancy: the guaranteed occupancy is 30 live levels by argument and the
  lowest refusal found is 70, against the 128 asked.
- Update rates while rebuilding stay under 250 million a second: ascending
  and descending ticks 56.2, random fills 27.7, a drifting window 100.8 on
  the bench. The RTL's census reads every key and its engine searches the path
  after the restore, and `model/review/rate_bound.py` shows that no choice of
  subtree reaches 250 for ascending or random ticks with the specified
  trigger. The mixed workload keeps 254.5.
- A refused add that waits for the engine answers 64 cycles after acceptance
  when its check passes and 40 when full, against the 19 of the Interface
  note (`make bench-targets`, run `refused_latency`, which fails). An
  operation waits for every update ahead of it in the queue, 6,923 cycles at
  most on the drifting window of 254, and the Interface note does not give
  that bound yet (review row C3).
- Survivors among the mutants: 1 of 30 and 5 of 20 in control. Five are
  argued to change nothing at the ports, and mutant 96 (a level-6 write-back
  into a released slot) has no case that reaches it (`runs/mutants.rst`).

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
from resolve's events, one cycle behind them (commit bba408e). None of these
changes a cycle at the ports, and the count registers read the same values
within a read's sampling window.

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
  the floorplan check on the final database and the full sign-off run.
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
