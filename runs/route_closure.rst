Setup from the tree to the global route
=======================================

Runs cts-7 and route-8 (flow of commit 843648c), cts-8 (functional-mode scan
enable in the repairs), place-11, cts-9 and route-9 (setup margins), and
cts-10 and route-10 (setup repaired again after hold, repair between
incremental routes), all on the RTL of commit d3c5d03. Figures are at SS with
placement estimates after the tree and global-route estimates after routing,
and setup is read with ``scan_en`` low unless stated.

The machine was new, so every stage was built again first. Synthesis and
place-10's placement repeated exactly (-22.2 ps, TNS -0.44 ns).

Scan enable in the repairs
--------------------------

The worst endpoint after the tree of cts-7 was the scan enable pin of a clock
gate, with the ``scan_en`` input delay of 400 ps counted at 1 GHz:

.. code-block:: text

   0*  ... -190.572 ... u_tree.g_level[5].g_macro.u_level.u_token_gate.u_cell/SE
   final  -8.462          u_tree.g_level[5].g_macro.u_level.u_token_gate.u_cell/SE

Sign-off never times that path. Its functional mode holds ``scan_en`` low and
its shift mode holds it high, so the flow spent repair on it, and the stage's
report (-9.9 ps) hid the real paths behind it. The repairs now time setup with
``scan_en`` low, as the functional mode does, and hold with it free, so that
the shift paths into the scan inputs still get their hold buffers. The branch
of ``scan_en`` for the register port's flops, built for this path, is gone.

Setup margin and the hold repair
--------------------------------

Reading route-8's worst paths showed the macro loops (read data through the
compare into the write data and the bypass register of the same level) losing
60 to 80 ps between the tree and the global route, with longer wires at the
macro pins and hold buffers in the path. Setup is now repaired with a margin:
20 ps at placement and 30 ps after the tree. Place-11 reads +7.2 ps with
SLVT at 2.6% of cells (place-10: -22.2 ps, 1.8%).

After the tree the setup repair reached +21.6 ps, and the hold repair took it
to -26.3 ps although it was given a setup margin of 20 ps. The failing
endpoints were all at level 8:

.. code-block:: text

   u_tree.g_level[8].g_macro.u_level.bypass_node[29]$_DFF_P_/D   -27.33
   u_tree.g_level[8].g_macro.u_level.g_bank[2]...u_macro/wdata_in[18]   -9.54

One net there drives the write data of four macros and the bypass register.
The macros need 50 ps of hold on their data, and the hold buffers on the
shared net delay the flop's long path too:

.. code-block:: text

   gain13120/Y (BUFx6f_ASAP7_75t_SL)      21.6 1197.0
   hold19989/Y (BUFx2_ASAP7_75t_L)        46.1 1243.1
   gain13119/Y (BUFx24_ASAP7_75t_L)       51.1 1294.2

The tree stage now repairs setup once more after the hold repair, without
removing buffers, and hold once more after that. On cts-9's database this
resized 31 cells (22 to SLVT) and added 11 hold buffers, for +20.4 ps setup
and +10.0 ps hold (cts-10).

Moving the macros' clocks ahead of the flops would not help. With the tree of
cts-8, paths from flops into the macros were as tight as paths out of them
(L4: +0.7 ps in, +4.9 ps out; L8 bank 0: +0.7 ps in, -26.9 ps out).

The fresh route after the repair
--------------------------------

The global-route stage repaired on its first route and the next stage routed
every net again in a session of its own (since route-7). On place-11 the
repair took the first route from -87.7 ps to +10.0 ps, and the fresh route
read -89.5 ps, TNS -2.2 ns, with 180 pins over the slew limit (route-9). Its
worst path crosses from the level-5 macro to the level-6 token, and the last
net, from a cell 21 um away from its flop, loads 25.8 fF:

.. code-block:: text

        1   25.8  130.5   66.3 1291.3 v _62538_/Y (AO21x2_ASAP7_75t_L)
                  185.5   48.9 1340.3 v u_tree.g_level[6].g_macro.u_level.token[200]$_DFF_P_/D

That is about five times the wire of the straight route. The first route
needed 14 extra iterations to clear its overflow, and the nets that each route
detours differ, so the repair on one route does not carry to another. The
global-route stage now repairs between incremental routes, as the platform's
flow does, so that only the nets that the repair and the legalization change
are routed again, and detailed routing starts from the routes that were
repaired. The fresh-route stage is gone.

Route-10
--------

On cts-10 the first route needed 50 extra iterations and then took the trunk
rule off five clock nets of the level-3 flop stage before its overflow cleared
(GRT-0273). It read -93.3 ps and TNS -1.98 ns before the repair, so the macro
loops still lose about 110 ps between the tree and the global route. The
repair between the incremental routes took setup to +10.5 ps, TNS 0, with no
pin over the slew limit. Hold reads -18.2 ps (TNS -0.12 ns) at the level-7
undo log's first entry, which takes the macro's read data:

.. code-block:: text

   u_tree.g_level[7].g_macro.u_level.u_log.g_entry[0].stored[46]$_DFF_P_/SI   -18.23
   u_tree.g_level[7].g_macro.u_level.u_log.g_entry[0].stored[25]$_DFF_P_/D    -12.66

The macros hang on leaves of the tree that the tree builder made for the
flops without a gate, and the gated flops on the tree of the clock gates. The
two meet only at the clock port, so a path between a macro and a gated flop
gets no credit for a common clock path, and the whole latency of about
360 ps carries the derates. On route-8's worst path that was 51 ps of setup
(late 362.7 ps against early 311.8 ps at one macro), and the same split
costs hold at FF. A tree that hangs each macro on the branch of its level's
clock gates would share most of that latency. It is not built yet.

Not run or not read: the congestion map of the level-3 flop stage, the hold
paths at the fast corner beyond the ten worst, and the clock nets whose trunk
rule the router took off.

Routed, ECO and final database
------------------------------

Detailed routing of route-10 took 46 minutes on 12 threads and ended with no
marker (28,221 after the first pass, 5,399, 4,392, then 0). On the extracted
routing the functional mode had three setup misses, to -4.5 ps:

.. code-block:: text

   [INFO RSZ-0094] Found 3 endpoints with setup violations.
          0* | ... |   -4.547 |    -5514.3 |       -6.9 |      3 | u_tree.validate_node\[19\]$_SDFFCE_PP0P_/D

The ECO stage (eco-2) repaired 16 slew nets, the three setup endpoints and 27
hold endpoints (33 hold buffers), 47 new or resized cells in all, and routed
95 nets again. Its detailed route ended with no marker in 13 minutes (464
markers after the first pass). Note that the stage's "ECO before" lines still
read setup with ``scan_en`` free, so their -305.4 ps and TNS -48.3 ns are the
scan-enable paths that no mode times. The final stage reads setup with
``scan_en`` low.

The final database, extracted in the final stage, reads at SS and FF:

=====================  ===================================================
Setup, SS              +2.16 ps, TNS 0 (``u_tree.validate_node[56]``)
Hold, SS and FF        +2.01 ps, TNS 0 (a level-7 token flop)
Slew over 150 ps       11 pins, worst 157.9 ps at the level-4 macro's
                       ``waddr_in[3]``
Cells                  63,871, SLVT 4.8% (floorplan check)
Area                   13,356 um2 of standard cells
=====================  ===================================================

These are the flow's own figures. Sign-off's figures are in
``runs/signoff.csv`` with the run that made them.

The clock layer report on the final database (``make clock-layers``) lists
1,240 nets above the leaf buffers. 243 fail: 233 with 0.3 to 24.2 um of wire
below M6 beyond the pin stubs (median 2.3 um), most of them nets of the
level-3 flop stage and of the tree that the tree builder made for the flops
without a gate, and 10 without the trunk rule, among them nets whose rule the
global router took off (GRT-0273). The detailed router takes short pieces of
M4 and M5 near crowded pins, and the rule does not forbid them.

Sign-off of eco-2
-----------------

``signoff run`` on the final database of eco-2 (run ``full_10``, flow of
commit b3838b5) ended SIGNOFF FAIL with 19 checks passed, among them lock,
design, bench, coverage, mutants, gate-level simulation, equivalence, the RTL
comparison (its pending row is now removed), crossings, structure, placement,
macros, grid, parasitics, corners and LVS. Port skew passes, now that the
engine reset is registered at the boundary.

* Setup read -275.3 ps at SS on 373 endpoints, every one a scan enable pin
  reached from ``scan_en`` at 1 GHz. The functional SDC left ``scan_en`` free,
  and sign-off times it there. The block has no capture at speed, so
  ``func.sdc`` now holds ``scan_en`` low, as ``shift.sdc`` holds it high.
  With that SDC, on the same database, the timing checks (run ``timing_10``,
  ``--only slack,electrical,clocks,sdc,constrained,exceptions``) read setup
  +2.2 ps at SS and met at TT. The database was built before the change, and
  the flow's repairs had held ``scan_en`` low for setup already, but global
  placement and the tree still saw the free pin, so a rebuild will differ.
* Hold misses by 6.6 ps at FF on five ingress inputs and by 6.4 ps at SS on
  four scan inputs, in both modes. Their input delay counts from the mean
  clock arrival, and the ECO's hold repair (2 ps margin) read them as met.
* Slew: 4 pins over 150 ps at SS (worst 157.9 ps) and 7 at FF.
* Clock slew at TT: 95.8 ps on 11 pins, all on one leaf of the level-7 undo
  log. Our own check reads 99.3 ps at SS on the same 11 pins.
* DRC: 363 markers of M7.W.3, on M7 shapes 0.192 um wide. Not yet traced.
* Routing: one marker between a signal and a level-7 token clock leaf.
* Power and IR stopped: the command refuses ``macro_mw`` of 0.0, which the
  locked limits set.
* Two exceptions had no comment of their own (fixed in the SDC).

Not run on eco-2: the hand-off views finished only in part (see the README),
the derate check, and ``make model``.

With ``scan_en`` low in the functional SDC, ``make ci`` from a clean checkout
of commit 5c11b8b passed every step: lock, design, bench, coverage and mutants,
then the placement (place-12: +0.45 ps, 55,719 cells, SLVT 2.6%, 12,235 um2,
where place-11 had 56,388 cells and 12,518 um2), the early sign-off run and
the floorplan check. No stage after placement has run on that SDC.

Rebuild on the new grid and SDC (release candidate)
---------------------------------------------------

A clean checkout with an empty build folder ran ``make final`` on the flow of
commit 16375e9 (grid with two columns of V6 and V7 cuts, see below) and the
functional SDC that holds ``scan_en`` low. The ECO stage was then changed
twice, and each change reran only that stage and the final one from the same
routed database.

=========  ==========================================  =========  ========
Run        Stage                                       Setup      Hold
=========  ==========================================  =========  ========
place-13   placement, 55,718 cells                     +11.0 ps   +11.2 ps
cts-11     clock tree and repair                       +27.2 ps   +10.0 ps
route-11   global route after the repair               +9.3 ps    -30.8 ps
route-11   detailed route, extracted, no marker        -13.7 ps   -33.1 ps
eco-3      ECO of commit 4b7d97a, final database       -40.8 ps   -32.2 ps
=========  ==========================================  =========  ========

The M7.W.3 markers of ``full_10`` were the M7 landings of the grid's M5 to M8
stacks. At a cut pitch of 0.08 um, V6 and V7 had three columns and their M7
landing was 0.192 um wide, an even multiple of M7's 32 nm, which the rule
forbids. At 0.082 um they fit two columns and the landing is 0.114 um. pdngen
accepts M5 widths of 0.216 and 0.312 um only, so three columns would have
needed a strap half as wide again.

The hold misses at the ports in ``full_10`` came from the order in which the
ECO read its inputs. The SDC measures the registers' mean clock arrival for
the port budgets when it is read, and the ECO read it before the SPEF, so the
budgets came from unloaded wires. On eco-2's final database, op_data[53] to
the ingress register read +7.55 ps at FF that way and -7.08 ps with the SPEF
read first, against sign-off's -6.6 ps. The ECO and the final stage now read
the SDC after the SPEF. The stages before routing still read it before their
estimates.

eco-3 split four clock nets whose loads were over 75 ps at SS, one of them
``clknet_1_0_0_core_clk_regs`` (75.1 ps), a trunk net of the macros' tree.
The buffer on it added 60 ps to seven branches. After routing, setup read
-40.8 ps from a level-7 undo-log flop on that branch to the level-7 free map,
and hold -32.2 ps where a buffer on a queue leaf with one far load added
57 ps at FF that the repair had read from a net without wires. The ECO now
splits only nets that drive no buffer, inverter or clock gate, which in this
database leaves none, and repairs setup with a 5 ps margin. eco-4, the next
try, stopped in its detailed route with DRT-1231 (a pin without an access
point on a net that the ECO had not touched), which the ECO now handles by
taking that net's wires off and routing again.

eco-5, on the ECO of commit c74290c, was in its detailed route when the
machine that ran it was replaced, and its build folder was lost with it. No
figure of eco-4 or eco-5 exists beyond the crash above. The next release
candidate is built again from a clean checkout.

Release candidate eco-6
-----------------------

A clean checkout on a new machine built the RTL of commit d3c5d03 with the
flow of commit 9a2e232 (grid of place-13, four threads up to global routing
and ten in detailed routing and the ECO). Placement repeated place-13 exactly
(place-15). The flow's changes since eco-3 were:

* The tree's repair gives the trunk rule to every net that drives buffers,
  the tree's dummy inverters included. The ten nets that missed it in eco-2
  have it, and every one of the 1,346 trunk nets keeps it in the routed
  database.
* The ECO's leaf split counts a buffer, inverter or clock gate as a trunk load
  only when it drives something, so the dummy inverters no longer hide a leaf.
  On this database no leaf was over 75 ps and none was split.
* The ECO runs twice. The second pass reads the first one's database
  extracted again, and repairs what the first pass judged from new nets
  without wires.
* A detailed route that stops with DRT-1231 or DRT-0206 takes the named net's
  wires off and routes again.

============================  =========  =========  ===========================
Stage                         Setup      Hold       Note
============================  =========  =========  ===========================
place-15                      +11.0 ps   +11.2 ps   55,718 cells
cts-13                        +27.2 ps   +10.0 ps   1,346 trunk nets
route-13, global route        +10.4 ps   -22.4 ps   overflow 0, 61 extra rounds
route-13, extracted           -10.0 ps   -10.6 ps   no router marker
eco-6 first pass, extracted   -3.6 ps    +1.0 ps    130 cells, 268 nets rerouted
eco-6 final (own timing)      +6.2 ps    +4.0 ps    63,050 cells
``full_11`` on eco-6          +6.2 ps    +4.0 ps    SS setup, FF hold
============================  =========  =========  ===========================

The hold misses after routing sat on the ingress register behind the
``op_data`` ports, where the input budget counts from the mean clock arrival.
The first pass read them with the SDC after the SPEF and repaired them.

The first pass stopped once with DRT-1231 on a scan-enable net and finished
after that net was routed again, but its router left 63 markers. The second
pass's first try routed to no marker and then stopped with DRT-0206 on the
level-8 token clock leaf (one pin not reached). That case was added to the
retry (commit cb188e1), and the second try finished with no marker. The
second pass ran from the first pass's database with ``make -o`` on that
stage, since the script change touches only the retry, which the first pass
never reached. A build from a clean checkout runs both passes with the same
script.

Sign-off run ``full_11`` on eco-6 ends SIGNOFF FAIL with 21 checks passed.
Setup, hold, data slew and DRC pass, so their pending rows were taken out,
and the run record now holds eco-6's figures. What stays open:

.. code-block:: text

   OPEN  clocks   slew/func/TT: 69.554 ps (at most 60), u_order.u_queue.ingress_q[10]$_DFF_P_/CLK; 5 of 11635 pins over
   OPEN  routing  rules/Metal_Spacing/M6: 23; rules/Metal_Spacing/M7: 1
   OPEN  power    power.macro_mw: fakeregfile_64x64 must be a macro of the layout, with a power above zero
   OPEN  ir       (as power)

Every routing marker lies between a clock net with the trunk rule and a
signal net, and most of those signal nets are new in the ECO (``net222xx``).
The router's own check had none. The sign-off check notes that it holds a
net with a non-default rule to the LEF's spacing and not to the rule's. The
markers were not traced further. The own checks on
eco-6: scan shift, clock slew (at most 78.7 ps at SS against 80), derates and
the floorplan check pass; clock layers fail on 243 of 1,346 nets (992 um of
wire below M6 away from the pins, none without the rule), and the IR drop
check reads 3.26% on VDD and 3.40% on VSS at 125.9 mW and an activity of 0.1.

With the pending list and the run record brought up to date (commit
22d7bbf), ``full_12`` on the same database ends SIGNOFF OPEN with 25 checks
passed and routing, power, IR drop and clocks open. ``make views`` wrote the
views from eco-6, and ``make views-trial`` read them with the one failure of
``runs/views_trial.rst`` (the parent flop in the notch, DPL-0033).

Not run on eco-6: a rebuild of it from a clean checkout in one ``make
signoff``.

Leaf drivers moved to their registers (eco-8)
---------------------------------------------

The ingress register's leaf (``clknet_3_2_0_u_order.u_queue.ingress_clk``)
gave the 69.6 ps at TT of ``full_12``. Its buffer stood at (84.6, 92.6) um,
29.5 um from its five registers, and the leaf took 96 um of wire from the
route on. Twelve leaves of the routed database had their buffer more than 20 um from the
centre of their registers. The ECO's first pass now moves such a buffer, with
the leaf's dummy loads, to that centre, and splits a leaf over 66 ps at SS
(75 before), since the ratio of TT to SS clock slew on the slowest leaf was
0.88. Flow of commit e25c8f4, on eco-6's route-13 database:

.. code-block:: text

   ECO leaf driver clkbuf_3_2_0_u_order.u_queue.ingress_clk moved 29.2 um to its 5 registers
   ECO leaf driver clkbuf_4_5__f_u_tree.g_level\[2\].g_flop.u_level.token_clk moved 46.6 um to its 6 registers
   ECO 8 clock leaves split
   ECO 373 new or resized cells
   ECO 738 nets rerouted

The first pass then stopped once with DRT-1231 on the same scan-enable net
as in eco-6 and ended with 228 router markers. On its extracted wires the
second pass read -2.96 ps of setup and -6.82 ps of hold (TNS -0.10 ns), and
it resized or added 211 cells and rerouted 427 nets. Its detailed route came
down to 4 markers, stopped with DRT-0206 on a trunk net, and after the
retry ended with 2 markers on that net.

Sign-off on the final database (run ``eco8_quick``, clocks, slack, routing and
electrical only):

==============================  ================  ================
Figure                          eco-6 (full_12)   eco-8
==============================  ================  ================
Setup at SS                     +6.2 ps           +5.0 ps
Hold at FF                      +4.0 ps           +3.2 ps
Clock slew at TT                69.6 ps, 5 over   pass
Electrical                      pass              pass
Open nets                       0                 1
Shorts                          0                 1
Spacing and area markers        24                81
==============================  ================  ================

The move closes the clock slew at TT, but the routing is worse. The open net
(``clknet_0_u_tree.g_level[7].g_macro.u_level.u_log.g_entry[1].entry_clk``)
and the short between two clock nets lie where the second pass's retry
routed a trunk net again, and the spacing markers beside trunk wires grew
with the number of rerouted nets. The release candidate stays eco-6. A
reroute of the nets that the retry left open, and spacing kept beside the
trunk wires, are the next fixes of the ECO.

The eco-8 split rule also split the eight macro leaves (``clknet_macro_1`` to
``_8``, 66.2 to 68.0 ps at SS), which then drove a buffer without the trunk
rule, so the clock layer report gained eight nets with no rule (261 failures
against 243). The split now leaves the macros' leaves alone (commit 90ddaa9). That change
has not been through a flow run.

The own checks of ``make signoff`` on eco-8: scan shift, clock slew (at most
78.7 ps at SS), derates and the floorplan check (utilization 0.651 of the L
core, SLVT 4.8% of 63,455 cells) pass; clock layers fail on 261 nets, and the
IR drop check reads 3.19% on VDD and 3.36% on VSS. The full sign-off run of
eco-8 was not waited for.
