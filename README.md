# obe: price-level order book engine

`obe` is the order book engine of a trading ASIC. One instance holds the
price-level book of one instrument, bid and ask, in two level-split
order-statistics trees of 511 levels each. It accepts one 64-bit operation a
cycle from the feed decoder (add, change or remove a level, or query a rank)
and returns one 128-bit result beat for every operation to the trigger block:
best bid and ask after every update, and the level found by every query. It is
a flat ASAP7 block of about 54,000 cells before the clock tree and nine
fakeregfile SRAM macros, for the long-life grade at 1.0 GHz (SS, 0.63 V,
100 C).

![Routed layout, run rel-1](runs/route.png)

## Status

Not signed off. The RTL, testbench, constraints and flow are complete at
full size. The release run rel-1, `make signoff` from a clean checkout with an
empty build folder, routes the design to GDS and ends its sign-off run
SIGNOFF OPEN with 27 checks passed, among them timing at every corner, clocks,
routing, data slew, DRC, LVS, the bench, coverage, mutants, gate-level
simulation, equivalence, the RTL comparison, crossings, port skew and the run
record. Open in the command are only power and IR drop, which it cannot run on
the locked macro power of 0.0 (tool rows). Two own checks fail, so
`make signoff` ends with status 1: the clock slew check (117.8 ps at SS on the
clock pins of two clock gates, 80 ps allowed) and the clock layer check (184
trunk nets with wire below M6). The own IR check passes at the workload's
activity with 1.90% on VDD and 1.92% on VSS. Every miss is listed under Open
and in `signoff/pending`.

The routed figures come from rel-1: RTL of commit d3c5d03, flow of commit
a7022e2, which keeps the clock trunk at the minimum width with twice the
minimum spacing. The checkout was moved forward to commit 7572a1b (the own IR
check at the workload's activity) before the own checks ran, and to 86a41f2
(the pending list) before the sign-off run. Neither changes the flow, RTL or
constraints. The run record is `runs/route_closure.rst`, section rel-1.

No release is tagged. The partial rebuild of the tree (Occupancy below) is
built in RTL on the branch `rebuild` and is not merged, and release 1.0 is to
carry it.

The floorplan stage gives an outline of 183.114 by 130.950 um (23,979 um2),
inside the 25,000 um2 goal.
Synthesis gives 52,100 cells, 9% over the specification's estimate of about
48,000 and well inside the ceiling of 96,000 on synthesis spread.

## Targets and measured results

Timing figures rest on the macros' typical-only views derated by
10%, so they are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, SS 0.63 V 100 C, every derate and uncertainty | 1.0 ns, setup slack >= 0 | +5.1 ps at SS, +187.6 ps at TT | `full` of rel-1 |
| Hold, FF and SS | >= 0 | +3.9 ps at FF, +13.4 ps at SS | `full` of rel-1 |
| Cells | about 48,000 | 52,100 synthesized (47,944 logic cells), 63,806 placed with tree, hold buffers and repair | `full` of rel-1 |
| Starting utilization | 52% | 52% at floorplan, 65.2% of the L core routed | floorplan check on rel-1 |
| SLVT share | <= 25% of cells | 4.8% of 63,806 | floorplan check on rel-1 |
| Maximum transition, data | 150 ps | no pin over | `full` of rel-1, electrical |
| Maximum transition, clock | 80 ps at SS (own), 60 ps at TT (sign-off) | 44.9 ps at TT on 11,635 register clock pins; at SS 117.8 ps on the clock pins of two level-4 clock gates, every other clock pin within 80 ps | `full` of rel-1, clocks; `scripts/check_clock_slew.tcl` on rel-1 |
| Port skew | 50 ps | 35.0 ps at SS over 184 port registers | `full` of rel-1, clocks |
| Clock nets above the leaf buffers | M6 and M7 only | 184 nets fail with 265 um below M6 away from their pins, two of them without the trunk rule | `scripts/clock_layers.py` on rel-1 |
| Static IR drop | <= 2% per rail | not measured by the command, which refuses the locked macro power of 0.0; own check at the workload's activity 1.90% VDD and 1.92% VSS at 86.8 mW (3.26% and 3.40% at an assumed activity of 0.1, eco-6) | `make ir-drop` in `make signoff` of rel-1 |
| Power, workload run | 2 mW a macro in the specification | not judged (the check stops as for IR drop); its instance list, written before the stop, gives each macro 5.51 to 5.53 mW at the workload, above the 2 mW, and 76.4 mW in all | `full_12` power instance list (eco-6) |
| DRC and LVS | clean | DRC and LVS clean, no routing marker | `full` of rel-1, drc, lvs, routing |
| Latency, uncontended | <= 19 cycles | 16 (15, 16 with a rank-0 pass) | bench, `latency` run |
| Sustained add and remove rate | >= 250 M/s | 661.7 M/s, both sides mixed; all-failing burst 365 M/s | bench, `workload` and `failures` runs |
| Coverage | 90% of lines and branches | 99.78% of lines, 99.53% of branches | `full` of rel-1, coverage |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 17 of 20 | `full` of rel-1, mutants |
| Guaranteed occupancy | 511 levels a side (plan) | 1 level with the built steps; the rebuild argues 30, lowest refusal found 70 in the model | reference model (`make -C model test`, occupancy search), specification, Partial rebuild |
| First refusal, ascending ticks one a cycle | 256 live levels | 9 on the built RTL, against the model's 256; 256 on the branch `rebuild` | `make bench-targets` (`ascending`, `descending`) |
| First refusal, random ticks, 25 seeds | median 256 | least 13, median 38 on the built RTL, against the model's 256 and 267; 256 and 267 on the branch `rebuild` | `make bench-targets` (`fill`) |
| Window of 128 moving 10,000 ticks | no refusal | refused at 9 while filling on the built RTL; no refusal on the branch `rebuild`, whose window of 254 misses the bench's drain limit | `make bench-targets` (`drift`) |

## Closed and open

Closed:

- Specification, interface, integration notes and review table (`doc/`).
- Reference model of the book and tree, occupancy search (`model/`), and the
  Murphi models of the pipeline, the register handshake and the rebuild
  (`make model`).
- RTL of every unit at full size, lint clean (see RTL freeze below).
- Testbench: all twelve runs pass, coverage and mutants above their bars. The
  five surviving mutants are argued equivalent at the ports
  (`runs/mutants.rst`).
- Constraints by mode, the long-life setup generator, synthesis, floorplan,
  pins, macros, grid, scan swap and stitching by clock-gate group, placement,
  clock trees with the trunk rule on every net above the leaf buffers, global
  routing, detailed routing, the two-pass ECO stage, fill, final database,
  DEF and GDS (rel-1).
- Timing: setup +5.1 ps at SS and hold +3.9 ps at FF in sign-off's timing on
  rel-1, with no data slew over 150 ps and port skew within 50 ps.
- Routing: the trunk at the minimum width leaves no open net, short or spacing
  marker in sign-off's readback. The 160 nm trunk wires of eco-6 to eco-9 met
  a wide-wire spacing that the router neither keeps nor checks, and left 24 to
  81 markers and up to two open trunk nets (`runs/trunk_spacing.rst`).
- Clock slew at TT: 44.9 ps at most on the register clock pins of rel-1. The
  ECO moves leaf buffers that stand far from their registers and splits slow
  leaves.
- Sign-off of rel-1 (SIGNOFF OPEN): lock, design, bench, coverage, mutants,
  gate-level simulation, size, equivalence, RTL comparison, structure,
  crossings, placement, macros, grid, parasitics, corners, slack, clocks,
  electrical, routing, DRC, LVS, constraints, exceptions, goals and the run
  record pass.
- Own checks on rel-1: the scan shift simulation through all nine chains, the
  derate check, the floorplan check and the IR drop check at the workload's
  activity pass. The four-state reset check passes on the RTL
  (`runs/reset_xcheck.rst`).
- The hand-off views (`make views`) are written by `make signoff` of rel-1.
  Their trial in a fresh OpenROAD session in an L-shaped parent
  (`make views-trial`, `runs/views_trial.rst`) was last run on eco-6, with the
  single failure below.
- Review rows C6 to C8 (engine reset and register handshake) are answered:
  the RTL already behaves as the rows ask, and the specification, interface,
  message model and bench now say and test so.

Open:

- Own clock slew at SS: 117.8 ps on the clock pins of two level-4 clock gates
  (`g_entry[1]` and `g_entry[5]` of the undo log) in rel-1, against 80 ps.
  Their leaf has one BUFx8 for four clock gates spread over 65 um, and the
  ECO's leaf split treats a net that drives clock gates as a trunk net, so it
  never splits it. Fix: split such leaves too.
- Clock layers: 184 of the nets above the leaf buffers carry wire below M6
  away from their pins in rel-1 (265 um in all, against 992 um on eco-6),
  which the detailed router places outside the guides. Two of the failures
  are leaves that the ECO split, which then drive a buffer without the trunk
  rule. Fix: give a split leaf the rule before the first pass routes it
  (`runs/route_closure.rst`, section rel-1).
- Power and IR drop in the command: `signoff` stops with "power.macro_mw:
  fakeregfile_64x64 must be a macro of the layout, with a power above zero",
  because the locked limits set the macros' added power to 0.0. This is a
  tool row, tried again in `full_11`, in `pwr16` with signoff 1.6d, and in
  rel-1, with the same result. The own IR check stands in for IR drop and
  passes with a small margin (1.90% and 1.92%). It takes the activity of the
  testbench's add and remove stream on the RTL, carried onto every flop, clock
  gate, macro read port and input of the netlist by name, and lets OpenSTA
  propagate it through the logic (`runs/ir_workload.rst`). The power check's
  instance list, which it writes before it stops, gives each macro 5.51 to
  5.53 mW at the workload on eco-6, above the specification's 2 mW.
- The views' abstract is a rectangle to a placer, so the feed decoder's cells
  cannot be placed in the notch from it (`runs/views_trial.rst`).
- Occupancy: the built steps guarantee one level a side. The rebuild of the
  reference model reaches 256 live levels for ascending orders, 256 least
  and 267 median for random orders, and moves windows of up to 254 levels
  without a refusal. It misses four targets: the argued guarantee is 30
  levels and the lowest refusal found is 70 (128 asked); the update rates
  while rebuilding stay under 250 million a second for ascending, random and
  drifting ticks; and its size is well above the 3,000 cells asked.
  `model/review/rate_bound.py` shows that no choice of subtree reaches 250 for
  ascending (at most 168) or random ticks (at most 160) with the specified
  trigger.
- The rebuild in RTL is on the branch `rebuild` (commit 9033f1f) and not
  merged. It removes the rotation engine and builds the unlink at remove, the
  choice, the check from the free counts, the census, the traversal, the
  layout stages, the refused adds' second pass, the give-up flag and the
  shrink. On it, `make
  bench-targets` passes 14 of 17 runs: ascending and descending ticks hold
  256 live levels, random fills 256 least and 267 median, every status and
  every rebuilt layout as the model's, and the workload runs at 257.4 million
  updates a second. Drift fails at the window of 254 (the census reads every
  key, about 572 slots a move, and the stream's drain exceeds the bench's
  limit), and the attach and occupancy runs differ from the bench by one
  REBALANCES on each remove that unlinks, where the specification and the
  bench's expectations disagree. Trial synthesis gives 60,874 cells
  (10,553 um2), and placement misses setup by 303 ps on 3,970 endpoints, in
  the rebuild's choice, the free maps and the level stages
  (`runs/rebuild_place.rst`). Static timing of the new logic, coverage,
  mutants and the Murphi models were not run on it.
- The testbench's rebuild targets (`make bench-targets`, `+rebuild`) fail on
  the RTL of main as expected: ascending and descending ticks are refused at
  9 live levels, random fills at 13 least and 38 median, and the drifting
  window while it fills (`runs/bench_targets.rst`). The twelve listed runs
  keep the built RTL's expectations.
- A rotate holds five issue slots beside its update, and a reclaim or refill
  four, against the four that the rate target allows in all.

## RTL freeze

The RTL was frozen at commit e7af702. A later change to `rtl/` needs a reason
from a report, a review or a failing test, named in its commit message. Since
then `obe_issue` and `obe_undo_log` changed for the RTL comparison, the engine
reset is registered at the boundary, and failed updates are replayed with
failure marks instead of flushing once each (review row Q2). The RTL has not
changed since commit d3c5d03. The freeze will be declared again at one commit
once the rebuild lands.

## Documents

- `doc/specification.rst`: the design, its pipeline, tree, ordering, clocks,
  test and floorplan.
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
- `make bench-targets`: the testbench's rebuild target streams with
  `+rebuild`, outside the sign-off command, which allows twelve listed runs.
- `make own-checks`: the scan shift simulation, the clock transition check,
  the derate check and the static IR drop check on a database (`ODB=...`); `make own-checks-fail-demo` runs
  each on its bad input.

## Test command

    make ci

It runs `signoff run signoff/obe.toml --only lock,design,bench,mutants,coverage`,
the flow through global placement, `signoff run --early` on the placed database
and the floorplan check.
