Surviving mutants of the rebuild RTL
====================================

Sign-off's mutant check on the rebuild RTL (commit b4f6929) caught 27 of 30
mutants over the whole design and 15 of 20 in the control logic, run with
``--only lock,design,bench,mutants``. Eight survived:

====  =======  ===========================  ==============================================
No.   Group    Line                         Change
====  =======  ===========================  ==============================================
10    all      ``obe_tree_stage.sv:61``     level 2, ``uop[59]`` stuck at 1 in ``is_change``
28    all      ``obe_free_map.sv:291``      level-6 bid map, ``claimed_q[0]`` stuck at 0 in the free count
29    all      ``obe_free_map.sv:144``      level 8, ``pending_slot[4]`` inverted in ``set_decoded``
91    control  ``obe_tree_stage.sv:268``    level 1, ``search`` inverted in ``path_valid``
93    control  ``obe_undo_log.sv:44``       level-3 undo log, head resets to 1
96    control  ``obe_tree_stage.sv:67``     level 6, ``is_update`` stuck at 1
97    control  ``obe_rebuild.sv:638``       case match for ``DEMAND`` stuck at 1 in ``chain_first``
102   control  ``obe_rebuild.sv:583``       ``start`` stuck at 1 where ``cause_q`` loads
====  =======  ===========================  ==============================================

For each we worked out what it changes at the ports. Two can change results,
and each now has a directed case at the end of the ``failures`` run, where the
bid side is a perfect tree of 511 levels. For 96 we could neither find an
effect nor rule one out. Every case was run on a copy of the
RTL with the mutant made by hand, where it fails, and on the RTL, where it
passes.

New cases
---------

Mutant 29 changes one output of the level-8 decoder that sets the map bit of
a pending release, the one for slot 92 (found in sign-off's mutated netlist).
A pending release of slot 76 then frees slot 92 as well, and one of slot 92
frees nothing. We take each level-8 leaf to sit in the slot of its place after
the perfect load, as the allocation order gives and the failure below bears
out. The leaves at places 10, 50 and 76 are removed and added back.
Level 8 is full, so the first two unlinked slots become the ready slots and
slot 76 goes to the map, which on the mutant also frees the live slot 92. The
leaf at place 200 is then removed and added back, and on the mutant it takes
slot 92 and overwrites that leaf. The sweep that follows fails:

.. code-block:: text

   BENCH FAIL result mismatch for opcode 4 side 0 tick 0 qty 14721217 rank 184 tag 178:
   expected ... [47035 16333207 e0] ..., got ... [25435 12233181 e0] ...

Our first copy inverted the bit for every slot, and a case that sent slot 200
to the map caught it while sign-off's mutant survived. The case now sends slot
76.

Mutant 28 counts a level-6 bid slot as free again whenever a restore claims
back a slot that the chain of a failing remove released. Only the engine's
check reads the count. Below one level-5 node we leave a single live level-7
key under dead nodes, and four removes of an absent tick beside it each release
the dead level-6 node and claim it back. Another level-5 node is cut down to
seven live levels with one free level-6 slot, and a refused add below it needs
two new level-6 nodes. The RTL's check fails and the add takes the full beat.
On the mutant the count shows five free slots, the check passes, and the add is
replayed as done:

.. code-block:: text

   BENCH FAIL result mismatch for opcode 1 side 0 tick 25185 ...: expected ... status 3 ...,
   got ... status 0 ...

Both cases depend on the slot order of the free maps after a perfect load. A
change of the refill order or of the choice's rules could make them miss the
mutants while they still check correct behaviour.

Remaining survivors
-------------------

* 10, level 2 takes an operation of kind 0 for a change. Only bad operations
  travel with kind 0, and they enter the tree with mode ``MODE_NONE``, so
  nothing searches, writes or attaches with them. The only change is that such
  a token survives the cycle of a flush at level 2. It reaches resolve inside
  the flush's squash window and gives no beat, and the replay gives the bad
  beat once. The tree's empty flag sees the token for a few cycles more, but
  the engine reads that flag only while it drains a traversal, when ingress is
  held and no flush can come. A copy with the mutant passes the ``failures``
  run, which offers a bad operation behind a flushing update at every gap from
  1 to 12.
* 91, level 1 records the path only when the path micro-operation does not
  search there. A level's token register loads only on a valid token and keeps
  its last word otherwise. After the path search passes level 1, the register
  holds it with the valid bit clear, so the mutant loads the level-1 record in
  the next cycle, from the same node and the same parent fields, and keeps
  loading it until the first traversal micro-operation arrives. Nothing writes
  level 1 in that time, because ingress is held and the restore has ended. A
  path never ends at level 0 for a refusal or an attach (an attach trigger
  takes a level-8 slot), and a shrink uses only the level-0 record.
* 93, the level-3 undo log's head resets to 1. Every valid bit resets, the head
  steps through the ring in both directions, and the youngest entry is always
  the one below the head, so the log is the same ring turned by one entry.
* 96, level 6 takes every token for an update. Outside a flush a query, rank-0
  pass or path micro-operation writes its node back unchanged and logs the same
  word, which a restore puts back in the right order. In the cycle of a flush
  the tree is frozen, and the kept tokens reach resolve inside the squash
  window. Traversal micro-operations also write back the old node at level 6,
  from the old-node entry after the first visit, and such a write would
  overwrite a new node that the writer had already put into the released slot.
  The writer's own write wins in a common cycle. An old level-6 node is
  visited for at most seven consecutive ranks and its slot can be taken three
  cycles after the first visit, so the overwrite needs a new level-6 node
  without a second child, which is written at its own take, with its key at
  most two ranks before the old node's first key, taking that slot while the
  old node has most of its visits to come. We found no layout that does this,
  but it is not shown to be impossible, and we wrote no case for it.
* 97, every state after ``DEMAND`` loads ``chain_first`` as ``DEMAND`` does.
  Only ``DEMAND`` reads it (through ``demand_next``, and the demand registers
  load only in ``DEMAND``), and ``DEMAND`` is entered only from the last cycle
  of ``PATH_WAIT``, which sets it, or from ``LAST_CHECK``, which keeps that
  value. This takes the states before ``DEMAND`` in the case to keep their own
  assignment in the mutant, as its place in the logic of ``chain_first``
  suggests. A copy made by hand on that reading passes the ``failures`` run
  and the choice and shrink runs of the bench-targets list.
* 102, ``cause_q`` follows ``cause`` in every idle cycle instead of only at
  the start. At the start both load the same value, and every state after
  ``IDLE`` sees the same ``cause_q``. In ``IDLE`` it feeds only the candidate
  registers, which load every cycle and are loaded again during the restore,
  at least seven cycles before the choice reads them.

These arguments come from reading the RTL. They are not proofs. Beyond the
listed runs, a copy with mutant 96 made by hand passes the ascending,
descending, fill, drift, failing-burst, shrink and choice runs of the
bench-targets list, and one with mutant 91 passes the drift, shrink and choice
runs. These copies and the one of 97 give the RTL's own misses in the
refused-latency run (64, 64 and 40 cycles).

Result
------

With both cases the check, run with ``--only lock,design,bench,mutants``,
catches both mutants in the ``failures`` run:

=============  ========  ========  ====
Draw           Before    After     Bar
=============  ========  ========  ====
whole design   27 of 30  29 of 30  85%
control logic  15 of 20  15 of 20  70%
=============  ========  ========  ====

The bench passes 16 of 16. Mutant 10 survives in the whole design, and 91, 93,
96, 97 and 102 in the control logic. We did not run coverage or make
bench-targets with the new cases.

After the side and reset copies
-------------------------------

The copies of the engine's side and reset registers and the writes from each
level's own slot (commit cef8e3a) moved the RTL's lines, so the check drew a
different set. Run with ``--only coverage,mutants`` on that commit, it caught
28 of 30 over the whole design and 15 of 20 in the control logic. Survivors 10,
91, 93, 96, 97 and 102 are the ones above. One is new:

====  =======  ===========================  ==============================================
No.   Group    Line                         Change
====  =======  ===========================  ==============================================
24    all      ``obe_rebuild.sv:87``        ``record_count`` of level 7, bit 2 inverted
====  =======  ===========================  ==============================================

* 24, the path record's left count of level 7 reads 4 more or 4 less. Only the
  traversal rule of a candidate reads it, and a level-7 candidate fits only
  with a size of one key at most, so the mutant makes such a rebuild descend
  instead of ascend. A layout of one key issues rank 0 either way and writes
  one node without children, whose slot fields are zero in both directions,
  so nothing at the ports can change. A copy with the mutant made by hand (the
  rule reads the level-7 count with bit 2 inverted) passes the bench, 16 of
  16 with the same figures, and the bench-targets list with the RTL's own miss
  in the refused-latency run.

This argument comes from reading the RTL and is not a proof.

=============  ==============  ==============  ====
Draw           Commit 5527f76  Commit cef8e3a  Bar
=============  ==============  ==============  ====
whole design   29 of 30        28 of 30        85%
control logic  15 of 20        15 of 20        70%
=============  ==============  ==============  ====

The check also proved two others of its draw equivalent. Coverage on commit
cef8e3a passed with 99.84% of lines and 99.08% of branches.

The free maps' clock gates then took an enable from registers (the commit
after cef8e3a), which moved the lines again. On that RTL the check's draw set
its mutant 24 aside by its own rule and drew again, and caught 29 of 30 and
15 of 20. The survivors are 10, 91, 93, 96, 97 and 102, as above. Coverage
passed with 99.84% of lines and 99.08% of branches.
