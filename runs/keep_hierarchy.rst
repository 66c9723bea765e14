Level units kept as modules in synthesis (trials keep-1 to keep-3)
==================================================================

The block is mapped flat by Yosys and ABC. With the RTL repairs of commit
dc768a8, the flat placement of commit 3b91ac3 misses setup at SS by 44.35 ps
(TNS -3,637.8 ps, eight threads), and every failing endpoint is on the level-8
read-modify-write path: a level-8 macro's read data runs through the key
compare and the decision into the quantity write data of the same four banks,
27 cells deep. Trial area-1 saw the flat map move the same loop after edits
elsewhere (run record "Area against the outline goal", section Timing). We
kept the level units as modules in synthesis, so that ABC maps each of them on
its own, and placed the result.

Setup
-----

Each trial is a copy of commit 3b91ac3 in which only the synthesis settings
change, run with ``make place FLOW_THREADS=4``. A ``SYNTH_CANONICALIZE_TCL``
hook sets ``keep_hierarchy`` on the kept modules by name pattern, and the flat
``synth -flatten`` then leaves them whole. The rest of the block stays flat.

* keep-1 keeps ``obe_macro_level`` and ``obe_flop_level``, nine modules, which
  hold each level's stage, bypass, token, undo log and write selection.
* keep-2 keeps ``obe_tree_stage`` alone, so the loop crosses a kept boundary
  on its way in and on its way out. It was synthesized and timed on its
  netlist, and its placement was stopped during global placement to make room
  for keep-3.
* keep-3 keeps the same modules as keep-1 and also sets ``SYNTH_OPT_HIER = 1``,
  which adds ``-hieropt`` to ``synth``. Constants and unread ports then cross
  the kept boundaries.

We did not use ``SYNTH_HIERARCHICAL = 1``. In the installed synthesis script
its first coarse pass runs without ``SYNTH_ARGS``, so ``-nofsm`` would be lost
and the state machines recoded, which the flow's configuration rules out.
``SYNTH_KEEP_MODULES`` wants exact module names, and ``read_slang`` names every
instance's module on its own (``obe_macro_level$obe.u_tree.g_level[8].g_macro.u_level``),
so the hook uses a pattern instead.

Results
-------

The flat column is the same RTL. Its synthesized netlist is release run
rel-12's, and its placed figures are the eight-thread placement above.
Netlist figures come from OpenSTA on the synthesized netlist with the flow's
constraints and no wires. Placed figures come from a session on
``3_place.odb`` that reads the flow's libraries and constraints and runs
``estimate_parasitics -placement``. Cells and flops are counted without the
nine macros. Cell area counts each flop at its scan twin's size, as the
floorplan does.

=====================================  =============  =============  =============  =============
Figure                                 Flat           keep-1         keep-2         keep-3
=====================================  =============  =============  =============  =============
Cells after synthesis                  63,885         75,798         76,843         69,736
Flops                                  12,555         15,150         14,628         12,785
Cell area (um2)                        9,484.5        11,347.2       11,050.7       10,055.8
Outline box (um)                       195.2 x 139.6  209.8 x 150.1  207.6 x 148.5  199.8 x 142.8
Netlist, level-8 write data            -41.6 ps       +77.5 ps       +3.7 ps        +112.6 ps
Netlist, worst slack                   -41.6 ps       -64.7 ps       -141.9 ps      -54.0 ps
Netlist, TNS                           -3,342.9 ps    -607.0 ps      -2,947.5 ps    -263.2 ps
Netlist, failing endpoints             141            24             62             11
Placed, level-8 write data             -44.35 ps      +43.3 ps       not placed     +40.2 ps
Placed, worst slack                    -44.35 ps      -40.8 ps       not placed     -13.8 ps
Placed, TNS                            -3,637.8 ps    -585.5 ps      not placed     -36.9 ps
Placed, failing endpoints              not read       28             not placed     6
Placed design area (um2)               14,149         16,052         not placed     14,464
Placed cells                           69,890         78,995         not placed     72,041
SLVT share after placement             6.0%           6.9%           not placed     7.4%
=====================================  =============  =============  =============  =============

The flat placed area, cell count and SLVT share are rel-12's own placement at
eight threads, whose repair ended its third round at -48.4 ps.

Every variant takes the level-8 loop out of the failing set, and the worst
path moves to a boundary of a kept unit. A level's decision leaves its unit on
``take_below`` and refills the next level's ready slot in that level's free
map, which is mapped in the flat part of the block. ABC maps that refill as
if ``take_below`` arrived at the clock edge. In the flat netlist the level-7
free map had +149.7 ps, and in keep-1 it reads -64.7 ps. Placement of keep-1
ends on this path from the level-6 macro:

.. code-block:: text

   SETUP ROUND 1: worst slack -48.7 ps, from -401.5 ps
   SETUP ROUND 2: worst slack -41.0 ps, from -48.7 ps
   SETUP ROUND 3: worst slack -39.8 ps, from -41.0 ps

   Startpoint: u_tree.g_level[6].g_macro.u_level/g_bank[0].u_sram.g_128.u_macro
   Endpoint: u_tree.g_map[7].u_map.g_map[1].source_slot[9]$_SDFF_PP0_
     249.4 ^ .../g_bank[0].u_sram.g_128.u_macro/rdata_out[14] (fakeregfile_128x64)
     696.2 ^ u_tree.g_level[6].g_macro.u_level/_5837_/Y (AND3x1_ASAP7_75t_SL)   take_below
     982.6 ^ u_tree.g_map[7].u_map.g_map[1].source_slot[9]$_SDFF_PP0_/D
     -40.8   slack (VIOLATED)

Keep-1 also holds 2,595 more flops than the flat netlist, about 260 in each
level. Flat synthesis drops the token fields that no later stage reads, the
bypass node bits that a level never uses and some undo log bits, but a kept
module's output port keeps its driver even where nothing outside reads it. At
level 8 alone the token register grows from 131 to 339 bits. The cell area
grows by 19.6%, and the outline with it. Keep-2 cuts the loop twice and still
holds 2,073 more flops, because each token register feeds the next stage's
kept input port. Its worst path, -141.9 ps, runs from the level-3 decision
into the level-4 free map.

With ``-hieropt``, keep-3 holds only 230 more flops than the flat netlist, and
its cell area is 6.0% larger. The level-8 write data keep +40.2 ps after
placement. The six failing endpoints are the level-4 free map's ready slot,
fed from the level-3 flop unit's ``take_below``:

.. code-block:: text

   SETUP ROUND 1: worst slack -18.0 ps, from -402.5 ps
   SETUP ROUND 2: worst slack -14.9 ps, from -18.0 ps
   SETUP ROUND 3: worst slack -13.9 ps, from -14.9 ps

   Startpoint: u_tree.g_level[3].g_flop.u_level/stage_side$_DFF_P_
   Endpoint: u_tree.g_map[4].u_map.g_map[0].source_slot[4]$_SDFF_PP1_
     695.3 v u_tree.g_level[3].g_flop.u_level/_9175_/Y (AND3x4_ASAP7_75t_SL)   take_below
     961.6 v u_tree.g_map[4].u_map.g_map[0].source_slot[4]$_SDFF_PP1_/D
     -13.8   slack (VIOLATED)

The level-7 free map meets with +0.07 ps and the level-8 free map with
+7.1 ps, so the boundary class stands close behind the worst endpoint.

Flow scripts on a kept hierarchy
--------------------------------

The floorplan links the hierarchical netlist flat. Names inside a kept unit
then carry a slash after the unit's instance
(``u_tree.g_level[8].g_macro.u_level/token[176]$_DFF_P_``) where the flat
netlist has a dot. The flow's own scripts still find what they look for in
keep-1 and keep-3:

* The scan swap matched its synchronizer patterns on four flops, which lie in
  the register port and are not kept, and swapped the other flops (15,146 in
  keep-1, 12,781 in keep-3).
* The macro placement found all nine macros by ``g_level`` and ``g_bank`` in
  their names.
* The stitch built nine chains over 170 clock groups. Its
  ``eliminate_dead_logic`` then removed 2,136 instances in keep-1 and 2,981 in
  keep-3, against 9 in the flat run. These are gates behind unread ports of the
  units that synthesis kept. Dead flops stay, because they are already on the
  chains.
* The placement repair inserted 492 low tie cells in keep-1 and 183 in keep-3,
  against 158 flat.
* ``scripts/check_floorplan.py`` passed on both placements (utilization 0.605
  and 0.603 over the L core, every channel 0.52 to 0.64 dense).
* ``signoff run signoff/obe.toml --early`` on each placement ended SIGNOFF
  PARTIAL with sdc, constrained, exceptions and placement passed. The lock
  check was not applicable in the copy.

The sign-off configuration names only registers of the register port, which
stays flat. A crossing entry or a script of our own that names a register
inside a level unit by its dotted path would need the slash form.

Not run
-------

* We did not test what the change is for: no edited RTL was synthesized with
  the kept units to show that the level loops no longer move. The figures
  above only show that the kept units map the level-8 loop faster.
* No clock tree, routing, hold or sign-off figure exists for any variant. The
  logic checks (``equiv``, ``rtl``, ``structure``, ``crossings``) read the final
  netlist and were not run. The synthesized netlist is hierarchical, and
  ``-hieropt`` changes the ports of the kept modules, so the comparison of the
  netlist with the RTL is the first check to watch.
* No testbench ran on a netlist of these trials.
* The trials ran at four threads and the flat placement at eight. Placement
  results repeat only at a fixed thread count, so differences of a few
  picoseconds are within that noise.
* Keep-2 was not placed.

Conclusion
----------

Keep-3 is worth a full run. At placement it reads -13.8 ps and a TNS of
-36.9 ps on six endpoints, against -44.35 ps and -3,637.8 ps flat, for 6% more
cell area and an outline box of 28,537 um2 (flat 27,249 um2). The
remaining class is a level's ``take_below`` into the next level's free map,
which the kept boundary hides from ABC. Such a run should first show whether
the tree and routing keep that class within reach of the ECO, and whether
the equivalence and RTL checks accept the hierarchical netlist. Keep-1 and
keep-2 are not worth pursuing, because of their dead flops.

Settings of keep-3
------------------

The trial's copy of ``flow/config.mk`` adds, after ``ABC_AREA``::

  export SYNTH_OPT_HIER = 1
  export SYNTH_CANONICALIZE_TCL = $(OBE_HOME)/flow/synth_keep.tcl

and ``flow/synth_keep.tcl`` holds one command::

  setattr -mod -set keep_hierarchy 1 obe_macro_level* obe_flop_level*

keep-1 is the same without ``SYNTH_OPT_HIER``. Neither is in the flow, and the
hook would also have to join the synthesis inputs that ``flow/flow.mk`` hashes.

Trial keep-4: the kept level units to global route
---------------------------------------------------

Keep-3 left two questions open: whether the tree and routing keep the boundary
class within reach of the ECO, and whether the flow's scripts after placement
still find their objects on a netlist whose level units are kept. We took
keep-3's settings to the global route in a copy of commit e886832. The flat
column comes from the release runs on the same RTL. Rel-13 repeated rel-12's
figures at placement, at the balance stage and in the tree stage's setup
rounds, and it gives the later flat figures.

Setup
~~~~~

The copy differs from e886832 in three files. ``flow/config.mk`` adds
``SYNTH_OPT_HIER = 1`` and ``SYNTH_CANONICALIZE_TCL``, ``flow/synth_keep.tcl``
holds keep-3's one ``setattr`` command, and ``flow/flow.mk`` lists the hook
among the synthesis inputs so that its content is hashed. Each stage ran as
its own make target with ``FLOW_THREADS=6 FLOW_ROUTE_THREADS=6``. Rel-13 ran
at the default eight threads.

Synthesis gave keep-3's netlist again (69,736 cells, 10,055.8 um2, outline box
199.8 x 142.8 um), and the six-thread placement gave keep-3's four-thread
figures to the hundredth of a picosecond.

Path classes come from a session on each stage's database that reads the
flow's libraries and constraints, estimates parasitics as the stage does,
holds ``scan_en`` low for setup and lists every failing endpoint. The flat
classes after the tree come from the twenty endpoints in rel-13's own log.

Results
~~~~~~~

Setup and TNS are at SS with ``scan_en`` low, as the stage logs give them.
Hold is the stage log's figure: SS with ideal clocks at placement, SS at the
balance stage, and the worse of SS and FF from the tree stage on. Cells are
counted without the nine macros and the tap cells.

=========================================  ==================  ==================
Figure                                     Flat                keep-4
=========================================  ==================  ==================
Placed, worst slack                        -44.35 ps           -13.78 ps
Placed, TNS                                -3,637.8 ps         -36.9 ps
Placed, failing endpoints                  not read            6
Placed, hold                               +11.21 ps           +11.16 ps
Balance, worst slack                       -84.48 ps           -151.96 ps
Balance, hold                              -45.57 ps           -59.48 ps
Tree setup rounds, worst slack             -74.91 ps           -53.19 ps
Tree setup rounds, TNS                     -22.0 ns            -4.42 ns
After the tree, worst slack                -77.06 ps           -49.80 ps
After the tree, TNS                        -22.83 ns           -2.90 ns
After the tree, failing endpoints          not read            358
After the tree, hold                       +10.01 ps           +10.00 ps
After the tree, hold buffers               4,929               5,268
After the tree, cells                      77,884              80,051
After the tree, area (um2)                 15,094 (57%)        15,379 (55%)
Global route, overflow                     0                   0
Global route, wire length (um)             706,332             711,386
Global route before repair, worst slack    -78.43 ps           -55.42 ps
Global route before repair, TNS            -19.77 ns           -1.72 ns
Global route before repair, hold           -9.12 ps            -28.79 ps
Global route after repair, worst slack     -72.27 ps           -22.91 ps
Global route after repair, TNS             -10.39 ns           -0.37 ns
Global route after repair, hold            -9.04 ps            -28.81 ps
Global route, cells                        77,975              80,101
Global route, area (um2)                   15,100 (57%)        15,383 (55%)
=========================================  ==================  ==================

The balance stage figures are taken before any repair, and both runs read
over 400 ps of slew there on the enable nets of the clock gates and on the
``scan_en`` tree. Keep-4's -151.96 ps ran from a level-1 token bit through an
AOI21x1 driving 19 loads (251.6 ps in one gate) into the rebuild engine. The
repair at the start of the tree stage's setup rounds removed it, and the
rounds began at -54.36 ps on the level-4 free map.

Every failing endpoint that the session lists after the tree is in a free map
(357 of the 358 that it counts). The classes are:

========================================  ==========  =========
Class after the tree (keep-4)             Worst (ps)  Endpoints
========================================  ==========  =========
Level-4 free map, ready slot and flags    -49.80      21
Level-3 free map, ready slot and flags    -23.15      11
Level-8 free map, bitmap                  -18.81      308
Level-7 free map, ready slot and flags    -16.46      12
Level-8 free map, ready slot              -13.02      5
Level-8 macro write data                  +9.95       none
========================================  ==========  =========

The twenty worst flat endpoints after the tree are all level-8 macro write
data, from -77.06 ps. In keep-4 that loop keeps +9.95 ps, against +40.2 ps at
placement. The worst path is still the level-3 decision into the level-4 free
map, and the tree cost it 36 ps, mostly in the clock. The flop unit's clock
arrives 54 ps after the free map's, and only 20 ps of that comes back as
common path:

.. code-block:: text

   Startpoint: u_tree.g_level[3].g_flop.u_level/stage_side$_DFF_P_
   Endpoint: u_tree.g_map[4].u_map.g_map[0].source_slot[4]$_SDFF_PP1_
     310.61  310.61   clock network delay (propagated)
     1015.80 v u_tree.g_level[3].g_flop.u_level/_9175_/Y (AND3x4_ASAP7_75t_SL)   take_below[3]
     1284.03 v u_tree.g_map[4].u_map.g_map[0].source_slot[4]$_SDFF_PP1_/D
     256.92 1256.92   clock network delay (propagated)
      19.54 1246.46   clock reconvergence pessimism
     -49.80   slack (VIOLATED)

The flat level-8 loop lost 33 ps to the tree (-44.35 to -77.06 ps). The
level-8 bitmap class (308 endpoints) was +7.1 ps at placement. Its worst path
runs from one level-8 bitmap flop through the find-first logic into another,
all in the flat part of the block.

Flow scripts on a kept hierarchy
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We read the scripts of the tree stages and the global route for name patterns
before each stage. Apart from the scan synchronizers (``*_sync.first_stage*``,
``*_sync.sync_out*``), which lie in the register port, they select cells by
master (``ICGx1_*``, ``ICG*``, ``BUF*``, ``*DFF*``, ``SDF*``, ``BUF|INV|HB``),
by ``isBlock`` for the macros, or by the names of cells that the tool and the
scripts create at the top (``clkbuf_leaf_*``, ``clkload*``, ``clkdelay*``).
A check on the scan-swapped database found that ``get_pins``, ``get_cells``
and ``sta::sta_to_db_inst`` resolve a flop inside a kept unit by its slashed
name, which the balance stage relies on. The counts from the stage logs:

==========================================  ==============  ==============
Stage, object found                         Flat (rel-13)   keep-4
==========================================  ==============  ==============
Scan swap, synchronizer flops kept          4               4
Scan swap, flops swapped                    12,551          12,781
Macros found by level and bank              9               9
Stitch, clock groups                        170 + 1         170 + 1
Stitch, dead instances removed              9               2,981
Placement, nets over 100 loads              64              58
Tree, clock gates taken to ICGx4            169             169
Tree, gate copies                           743             745
Tree, macros given a leaf of their own      9               9
Tree, core_clk sinks                        2,865           2,875
Balance, flop and macro groups              1,074 and 9     1,079 and 9
Balance, late leaves moved                  3               12
Balance, delay buffers                      1,391           1,159
Balance, delay buffers for early macros     2               4
Tree, hold buffers moved beside their pin   4,811           5,133
Tree, nets given the trunk rule             611             493
==========================================  ==============  ==============

No pattern matched fewer objects because of the hierarchy. Fewer nets took the
trunk rule in keep-4. The rule goes to every clock net that drives only
buffers and inverters, and keep-4's balance put in 232 fewer delay buffers,
each of which adds such a net in front of its leaf. We did not check this net
by net.

Two names need care in later scripts:

* The region trees of the placement repair name their buffers from the net
  name with brackets and dots mapped to underscores, but not the slash. A net
  inside a kept unit thus gives 309 top-level buffers such as
  ``u_tree_g_level_8__g_macro_u_level/_0022__tree_1828``, whose slash names no
  instance.
* Inside a kept unit the bank follows a slash
  (``u_tree.g_level[8].g_macro.u_level/g_bank[0].u_sram.g_128.u_macro``). A
  script that removes ``.g_bank[n]`` from a macro's name to find its level
  must also accept ``/g_bank[n]``. The macro placement's own pattern matches
  ``g_bank`` alone and is not affected.

Not run
~~~~~~~

* Detailed routing, the ECO passes and every sign-off check. The equivalence
  of the hierarchical netlist with the RTL is still untested.
* No testbench ran on the netlist.
* No session was run on the global-route database, so its classes rest on the
  stage log's ten worst endpoints. After the repair these are free-map ready
  slots of levels 8, 4 and 7, from -22.91 ps. The stage's first attempt was
  stopped during pin access to free cores for the release run, and the stage
  was started again once the release run had left detailed routing.
* The hold of -28.81 ps at the global route, against -9.04 ps flat, was not
  analysed. The log's worst hold endpoints are scan inputs of token flops in
  the level-7 and level-8 units (``token[248]/SI``) and one functional input
  (``u_tree.g_level[7].g_macro.u_level/token[232]/D``, -22.94 ps).
* The flat failing-endpoint counts are not in rel-13's logs, and rel-13's
  databases were not opened, so the flat classes rest on the logs' twenty
  worst endpoints.
* Keep-4 ran at six threads and rel-13 at eight.

Conclusion
~~~~~~~~~~

The kept units take the level-8 loop out of the failing set at every stage that
ran, and they cut the TNS to a fifth of the flat figure or less. After the tree
keep-4 reads -49.80 ps and a TNS of -2.90 ns, against -77.06 ps and -22.83 ns
flat. After its repair the global route reads -22.91 ps and a TNS of -0.37 ns,
against -72.27 ps and -10.39 ns flat, with no overflow in either run. The worst
class is now the refill of a free map after a level's ``take_below``, led by
level 3 into level 4 after the tree and by levels 8, 4 and 7 at the global
route. Its loss to the tree comes from the clock skew between the flop units
and the free maps, not from logic depth. The cost is 2.8% more cells after the
tree and 2% more design area.

Before keep-3's settings can enter the flow, the hold at the global route has
to be explained, and the equivalence check has to accept the hierarchical
netlist.

Kept units in sign-off's logic checks
-------------------------------------

Keep-4's netlist went through sign-off's logic checks before any kept unit
entered the flow. ``signoff run signoff/obe.toml --only
size,equiv,rtl,structure,crossings`` ran with ``-D flow=`` on a folder that
held keep-4's synthesized netlist and its global-route database as the final
one. Two more syntheses kept fewer units, levels 6 to 8 (keep-678) and level 8
alone (keep-8), each taken to the floorplan stage at four threads, and
``--only equiv,rtl`` ran on them in the same way.

=============  =====  =====  ===================================================
Trial          equiv  rtl    rtl's failing items
=============  =====  =====  ===================================================
keep-4         pass   fail   127 of 13,130 registers without a partner or with
                             another next state
keep-678       pass   fail   5,567 of 13,058 registers, 121 of 1,310 macro inputs
keep-8         pass   pass   none, 23 of 39,746 compare points on 20,000 random
                             cycles, as in rel-13
=============  =====  =====  ===================================================

On keep-4 the netlist had 156 registers that the RTL's synthesis does not
keep, all in the token registers of levels 0 to 5, and the RTL had 24 without
a partner, in the rebuild's ``release_line`` and ``register_pass``. Flat
synthesis removes or merges those registers across the units, and a kept
boundary stops it, so the comparison cannot pair them, and the registers that
read them are then left undecided or found to differ. With levels 6 to 8 kept
the pairing failed in the level-4 and level-5 logs as well, and the count
grew to 5,567. Keep-8 gives the flat netlist's result. Size, structure and
crossings passed on keep-4.

The own checks ran on keep-4's global-route database. Scan shift, derates and
feed-through passed. The workload activity of the own IR check stopped, since
it matched 41.67% of the flops against the 95% that it needs: a kept unit's
cells carry a slash between the unit and the cell, where the trace has a dot.
Commit ef555fc maps the slash.

Keep-4's hold of -28.81 ps at the global route was read at FF with the
global route's parasitics. The worst endpoints are the scan inputs of token
registers in the level-7 and level-8 units, fed from ``scan_in[2]`` or from
the neighbouring token register, and the token paths from level 6 into
level 7 (-16 to -23 ps). These are register-to-register paths with no logic,
which the ECO's hold repair would take, but keep-4 did not reach the ECO. Why
they lose about 20 ps more between the
tree and the global route with the units kept was not found.

The flow keeps level 8 alone (commit 1fd2d5e). Keep-8 was not placed as a
trial. Release run rel-14 is its first layout.
