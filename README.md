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

![Routed layout, run eco-6](runs/route.png)

## Status

Not signed off. The RTL, testbench, constraints and flow are complete at
full size. The flow routes the design to GDS and meets setup and hold in all
corners in sign-off's timing (run eco-6). The last sign-off run (`full_12`, on
eco-6) ends SIGNOFF OPEN with 25 checks passed, among them timing at every
corner, data slew, DRC, LVS, the bench, coverage, mutants, gate-level
simulation, equivalence, the RTL comparison, crossings, port skew and the run
record, and everything that fails is on the pending list. The run before it
(`full_11`) also failed on pending rows that no longer failed and on the run
record, both brought up to date from it. What stays open is the clock slew at TT
on one leaf (69.6 ps against 60 on 5 pins), 24 routing spacing markers beside
clock trunk wires, power and IR drop (the command refuses the locked macro
power of 0.0), and two own checks: clock layers and IR drop. Every miss is
listed under Open and in `signoff/pending`.

A later run, eco-8, moves the leaf buffers that stood far from their
registers in the ECO and closes the clock slew at TT (setup +5.0 ps, hold
+3.2 ps), but its second pass left an open trunk net, a short and 81 spacing
markers, so the release candidate stays eco-6 (`runs/route_closure.rst`).
The flow of the current commit is eco-8's, with the macros' clock leaves no
longer split, which has not been run.

The routed figures come from eco-6, built from a clean checkout by the flow of
commit cb188e1 on the RTL of commit d3c5d03, and from `full_11` and `full_12`
(the configuration of commit 22d7bbf, whose flow is that of cb188e1). The signed-off configuration has not been run
from a clean checkout in one `make signoff`: the ECO's second pass was run
again on its own after a router stop (see `runs/route_closure.rst`).

The floorplan stage gives an outline of 183.114 by 130.950 um (23,979 um2),
inside the 25,000 um2 goal.
Synthesis gives 52,100 cells, 9% over the specification's estimate of about
48,000 and well inside the ceiling of 96,000 on synthesis spread.

## Targets and measured results

Timing figures rest on the macros' typical-only views derated by
10%, so they are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, SS 0.63 V 100 C, every derate and uncertainty | 1.0 ns, setup slack >= 0 | +6.2 ps at SS, +220.8 ps at TT | `full_11` on eco-6 |
| Hold, FF and SS | >= 0 | +4.0 ps at FF, +13.3 ps at SS | `full_11` |
| Cells | about 48,000 | 52,100 synthesized (47,944 logic cells), 63,050 placed with tree, hold buffers and repair | `full_11` |
| Starting utilization | 52% | 52% at floorplan, 64.9% of the L core routed | floorplan check on eco-6 |
| SLVT share | <= 25% of cells | 4.8% of 63,050 | floorplan check on eco-6 |
| Maximum transition, data | 150 ps | no pin over | `full_11` electrical |
| Maximum transition, clock | 80 ps at SS (own), 60 ps at TT (sign-off) | 78.7 ps at SS on 15,044 clock pins; 69.6 ps at TT on 5 of 11,635 pins of the ingress register's leaf | `scripts/check_clock_slew.tcl`, `full_11` clocks |
| Clock nets above the leaf buffers | M6 and M7 only | 243 of 1,346 nets fail with 992 um below M6 away from their pins; every net has the trunk rule | `scripts/clock_layers.py` on eco-6 |
| Static IR drop | <= 2% per rail | not measured by the command, which refuses the locked macro power of 0.0; own check 3.26% VDD and 3.40% VSS at 125.9 mW (activity 0.1) | `full_11`; `make ir-drop` on eco-6 |
| Power, workload run | 2 mW a macro in the specification | not judged (the check stops as for IR drop); its instance list, written before the stop, gives each macro 5.51 to 5.53 mW at the workload, above the 2 mW, and 76.4 mW in all | `full_12` power instance list; `pwr16` (signoff 1.6d) |
| DRC and LVS | clean | DRC and LVS clean; 24 routing spacing markers | `full_11` drc, lvs, routing |
| Latency, uncontended | <= 19 cycles | 16 (15, 16 with a rank-0 pass) | bench, `latency` run |
| Sustained add and remove rate | >= 250 M/s | 661.7 M/s, both sides mixed; all-failing burst 365 M/s | bench, `workload` and `failures` runs |
| Coverage | 90% of lines and branches | 99.78% of lines, 99.53% of branches | `full_11` coverage |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 17 of 20 | `full_11` mutants |
| Guaranteed occupancy | 511 levels a side (plan) | 1 level with the built steps; the rebuild, modelled and not built, argues 30, lowest refusal found 70 | reference model (`make -C model test`, occupancy search), specification, Partial rebuild |
| First refusal, ascending ticks one a cycle | 256 live levels | 9 on the built RTL, against the model's 256 | `make bench-targets` (`ascending`, `descending`) |
| First refusal, random ticks, 25 seeds | median 256 | least 13, median 38 on the built RTL, against the model's 256 and 267 | `make bench-targets` (`fill`) |
| Window of 128 moving 10,000 ticks | no refusal | refused at 9 while filling on the built RTL | `make bench-targets` (`drift`) |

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
  DEF and GDS (eco-6).
- Timing: setup +6.2 ps at SS and hold +4.0 ps at FF in sign-off's timing on
  eco-6, with no data slew over 150 ps. The causes and fixes are in
  `runs/route_closure.rst`.
- DRC: the M7.W.3 markers of `full_10` came from the grid's M7 landings and are
  gone with a wider cut pitch; `full_11` reads no DRC marker.
- Sign-off on eco-6 (`full_12`, SIGNOFF OPEN): lock, design, bench,
  coverage, mutants, gate-level simulation, size, equivalence, RTL
  comparison, structure, crossings, placement, macros, grid, parasitics,
  corners, slack, electrical, DRC, LVS, port skew, constraints, exceptions,
  goals and the run record pass.
- Own checks on eco-6: the scan shift simulation through all nine chains
  (11,631 flops), the clock transition check at SS, the derate check and the
  floorplan check pass. The four-state reset check passes on the RTL
  (`runs/reset_xcheck.rst`).
- The hand-off views (`make views`) written from eco-6, and their trial in a
  fresh OpenROAD session in an L-shaped parent (`make views-trial`,
  `runs/views_trial.rst`), run again on eco-6 with the same single failure
  below.
- Review rows C6 to C8 (engine reset and register handshake) are answered:
  the RTL already behaves as the rows ask, and the specification, interface,
  message model and bench now say and test so.

Open:

- Clock slew at TT: 69.6 ps against sign-off's 60 ps on five flops of the
  ingress register's leaf on eco-6 (`full_11`), whose buffer stood 29.5 um
  from its registers on a 96 um leaf. In eco-8 the ECO moves such buffers to
  their registers, and the clocks check passes, but that database is not the
  candidate (routing above).
- Routing: 24 spacing markers on M6 and M7 in `full_11`, each between a clock
  net with the trunk rule and a signal net, most of them nets that the ECO
  added. The LEF asks 72 nm beside a wire wider than 33 nm, and the router
  neither keeps nor checks that gap beside a 160 nm trunk wire, so it leaves
  32 nm. Thin keep-outs beside every wide trunk wire left the ECO's detailed
  route at 11,825 markers, and that trial was stopped
  (`runs/trunk_spacing.rst`). Eco-8 rerouted more nets and has 81 such
  markers, an open trunk net and a short where the second pass's retry
  routed a trunk net again.
- Clock layers: 243 of 1,346 nets above the leaf buffers carry wire below M6
  away from their pins, which the detailed router places outside the
  guides. Two reroutes with other rules left 210 and 133 failures
  (`runs/clock_layers_cause.rst`).
- IR drop: the own check reads 3.26% on VDD and 3.40% on VSS at an activity
  of 0.1 (125.9 mW), worst in the level-8 channel. A grid with M5 pairs
  outside every keep-out reads 1.32 and 1.42% on placement estimates, but left
  global routing unconverged (`runs/ir_grid_channel.rst`).
- Power and IR drop in the command: `signoff` stops with "power.macro_mw:
  fakeregfile_64x64 must be a macro of the layout, with a power above zero",
  because the locked limits set the macros' added power to 0.0. This is a
  tool row, tried again in `full_11` and with signoff 1.6d in `pwr16`, with
  the same result. The own IR check stands in for IR drop. The power check's
  instance list, which it writes before it stops, gives each macro 5.51 to
  5.53 mW at the workload, above the specification's 2 mW. An own IR check at
  the workload's activity was tried from a gate-level trace of the workload
  run, and Verilator did not build the traced netlist
  (`runs/ir_workload.rst`).
- The views' abstract is a rectangle to a placer, so the feed decoder's cells
  cannot be placed in the notch from it (`runs/views_trial.rst`).
- Occupancy: the built steps guarantee one level a side. The rebuild of the
  reference model reaches 256 live levels for ascending orders, 256 least
  and 267 median for random orders, and moves windows of up to 254 levels
  without a refusal. A refused add answers in 17 cycles. It misses four
  targets: the argued guarantee is 30 levels and the lowest refusal found is
  70 (128 asked); ascending and descending ticks run at 105 and 104, random
  ticks at 47 and a drifting window of 128 at 187 million updates a second
  (250 asked); and the estimate is about 5,500 cells (about 3,000 asked).
  `model/review/rate_bound.py` shows that no choice of subtree reaches 250 for
  ascending (at most 168) or random ticks (at most 160) with the specified
  trigger. The rebuild is not built in RTL. Its first step (the rotation
  engine removed, removes that unlink, side counts, subtree sizes and fit
  flags, free counts, and the attach's cancel) is on the branch
  `rebuild-stage1` and not merged: it rebuilds nothing yet, so ascending
  ticks are still refused at 9 live levels, and the workload falls to 380
  million updates a second because every fitting attach cancels.
- The testbench's rebuild targets (`make bench-targets`, `+rebuild`) compare
  every status of the model's streams with the block's. On the built RTL they
  fail as expected: ascending and descending ticks are refused at 9 live
  levels against the model's 256, random fills at 13 least and 38 median, and
  the drifting window while it fills (`runs/bench_targets.rst`). The
  twelve listed runs keep the built RTL's expectations.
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
