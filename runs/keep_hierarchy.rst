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
