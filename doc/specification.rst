Specification
=============

The block ``obe`` keeps the price-level book of one instrument in two
order-statistics trees, bid and ask, of 511 nodes each. It takes one operation a
cycle from the feed decoder at 1.0 GHz and returns one result beat for every
operation to the trigger block. What is seen at the ports and registers is
given in the Interface note. This note gives how the block works inside, and
the sizes and margins of its implementation.

Tree
----

Each price level is one node. A side's tree has nine levels, and level ``L``
holds up to ``2**L`` nodes of that side, so a side holds at most 511 levels.

Key order puts the better level on the left: an ask's key is its tick and a
bid's key is the inverted tick. Rank 0 is therefore the leftmost live node.

=============  ==========  ========================================================
Node field     Bits        Meaning
=============  ==========  ========================================================
tick           16          Price
qty            24          Quantity, zero marks a dead node
left_count     3 to 9      Live nodes in the left subtree
left present   1           Left child exists
right present  1           Right child exists
left slot      L + 1       Slot of the left child at level L + 1
right slot     L + 1       Slot of the right child at level L + 1
=============  ==========  ========================================================

A level-``L`` left subtree holds at most ``2**(8-L) - 1`` nodes. Each count is
wide enough for the changes that can be in flight on it, as section Counts in
flight derives. In a macro word the fields sit at fixed places: tick
15:0, qty 39:16, left count 44:40, present bits 46:45, left slot 54:47, right
slot 62:55 and bit 63 zero.

Slots of each level and side are tracked in a free map, one bit a slot, 1022
bits in all (levels 4 to 8 hold 992 of them). The root of a side is slot 0 of
level 0 and exists when its free-map bit is set.

Storage
~~~~~~~

=======  =====================  ===================================  ===========================
Level    Nodes, both sides      Storage                              Address
=======  =====================  ===================================  ===========================
0 to 3   2, 4, 8, 16            flip-flops                           side, slot
4        32                     fakeregfile_64x64, half spare        side, slot (6 bits)
5        64                     fakeregfile_64x64                    side, slot
6        128                    fakeregfile_128x64                   side, slot
7        256                    two fakeregfile_128x64               bank slot[0]; side, slot[6:1]
8        512                    four fakeregfile_128x64              bank slot[1:0]; side, slot[7:2]
=======  =====================  ===================================  ===========================

Every macro is 1R1W with both clocks on ``core_clk``. Reads are synchronous: the
address is taken at an edge and the word is valid about 240 ps later. A read
and a write of one address at one edge return the old word. The macros are
reached only through the SRAM wrapper.

Searches
~~~~~~~~

Every micro-operation visits one level a cycle from the root down.

* An add, change or remove compares its key with the node's key. Equal ends the
  search at that node. Smaller goes left, larger goes right. A missing child
  ends the search there.
* An add that goes left increments the node's left count, and a remove
  decrements it. Both do so on the way down before the outcome is known.
* An add that ends at a missing child at level ``L`` takes the next free slot of
  level ``L + 1`` and side, sets the child pointer in its own write of the level
  ``L`` node, and the level ``L + 1`` stage writes the new node in the next cycle.
  An add that reaches an empty root takes slot 0 of level 0. An add that needs a
  child of a live level-8 node is refused with ``full``. An add that needs a
  child of a dead level-8 node takes that node over with its own tick and
  quantity. A level-8 node has no children, so the key order holds, and the
  counts above it are those that an unlink and an attach would leave. A free
  slot exists at level ``L + 1`` when a level-``L`` node lacks a child, because
  each node at ``L + 1`` has a parent at ``L``. An unlink releases the slot in
  the write that clears the pointer, and a release into a side that has no
  ready slot is made ready at once, so an add in the next slot finds it.
* An add that ends on a dead node of its tick revives it with its quantity. An
  add that ends on a live node of its tick is a duplicate.
* A remove that ends on a live node writes its quantity to zero. The node stays
  in place, routes later searches and is no longer counted. A remove that ends
  on a dead node or a missing child is missing.
* A change writes the quantity of a live node of its tick and changes no count.
* A query or a rank-0 pass with remaining rank ``r`` at a node with left count
  ``c`` goes left when ``r < c``, ends at the node when ``r == c`` and the node
  is live, and otherwise goes right with ``r - c - live``. A missing child ends
  it as empty.

Pipeline
--------

============  ===================================================================
Cycle         Stage
============  ===================================================================
1             Ingress register, queue write
2             Issue and hazard check
3             Issue register
4 to 7        Flop levels 0 to 3
8 to 12       Macro levels 4 to 8
13            Resolve: status, flush decision, best bid and ask, counters
14            Result formatting
15            Result register and ``res_valid``
============  ===================================================================

An uncontended operation therefore takes 15 cycles from the accepting edge to
its ``res_valid``, and a remove of the best, whose beat waits for its rank-0
pass, takes 16. Level 0 takes the issue register into a token register of its
own, as every level does, and reads its node through a multiplexer of the
flop-held nodes in the next cycle.

The tree stages never stall. A micro-operation that ends its search early
passes the lower levels without reading or writing them. A flop level reads its
node through a multiplexer and writes it at the edge that ends the cycle. Each
quarter of that multiplexer's bits is selected by its own copy of the token's
side and slot, loaded with the token, because one register would drive every
bit of it through a buffer tree (about 165 ps at level 3, rel-14). A
macro level takes its read address from the level above at the edge that ends
the level above's cycle, decides in its own cycle, and presents its write and
the next level's address before the edge that ends that cycle. So every lower
level runs from one macro's read data to the next macro's address pins in one
cycle, and this loop sets the clock.

Bypass
~~~~~~

A write lands at the edge that ends the reading cycle, and the next
micro-operation's read of the same macro is addressed at that same edge, so it
would see the old word. Each macro level therefore keeps the last address and
word that it wrote, one entry, and a read of that address takes the kept word.
Flop levels need no bypass. With the bypass every micro-operation sees every
older effect at each level it reaches. Every write to a macro level replaces the
entry, undo writes too, or a replayed micro-operation would be
handed the word that a restore had undone.

Undo log
~~~~~~~~

Each level keeps a log of the writes made in its last ``10 - L`` cycles: the
slot, the old node, and the free-map changes made by that write (a slot taken
or released at the level below, a slot freed or taken at its own level). Level 0 also logs
the side's live count as the write found it (row D16). The log shifts one
entry a cycle, with or without a write. When a flush starts, the log holds
exactly the failing update's own write and every younger write at that level.

Flush and replay
~~~~~~~~~~~~~~~~

Counts change before the outcome is known, so an add that ends ``duplicate``
or ``full``, or a remove that ends ``missing``, leaves wrong counts behind it,
and younger queries may have read them. At resolve such an update starts a
flush, in the next cycle:

1. Every younger micro-operation is cancelled. It writes no node, takes or
   releases no slot and gives no result. Queries, rank-0 passes and the one
   in the issue register are dropped. Adds,
   changes and removes in the tree finish their search, as described below.
2. Each level restores its log youngest first, one entry a cycle, writing the
   old node and undoing its free-map changes. Level 0 takes ten cycles. The
   tree reports busy until every log is empty.
3. The failing update's result is given as usual.
4. The speculative best of each side is set to the best at resolve, and the
   issue pointer is set to the queue entry after the failing update. Issue
   resumes when the tree is idle, replaying those entries in order.

A change that ends ``missing`` has changed nothing, so it does not flush.

Failure marks
^^^^^^^^^^^^^

Without more, a run of failing updates flushes once for every failure, because
the update behind a failure is cancelled and fails again when it is replayed.
So the cancelled adds, changes and removes go on down the tree during the
restore. Their writes and free-map changes are blocked for the whole restore,
not only in the flush cycle, and they reach resolve within its ten cycles.
There an add whose search ended ``duplicate`` or ``full``, or a remove whose
search ended ``missing``, sets the failure mark of its queue entry.

A cancelled search reads levels while they are being restored, and it can
follow a pointer whose attach the flush blocked into a slot that holds an old
word. Its outcome is therefore a guess, and the mark only chooses how the entry
is replayed. A marked add or remove is replayed as a probe, a search by key
that changes no count and writes no node. The probe is issued as a change of
quantity zero, and bit 0 of its rank field, which a change does not use, is set
when it stands for an add. It decides at resolve from its own search:

======  ==============================================  ==================
Probe   Search at resolve                               Result
======  ==============================================  ==================
add     found its tick on a live node                   ``duplicate``
add     ended at a live level-8 node of another tick    ``full``
remove  did not find its tick on a live node            ``missing``
either  anything else                                   none, wrong mark
======  ==============================================  ==================

A probe with a right mark gives its result and its counter event and starts no
flush, because it has left no count behind. A probe with a wrong mark gives no
result and no event. Its mark is cleared and it starts a flush like a failing
update, except that the issue pointer is set to the probe's own entry, which is
then replayed as an ordinary update.

The scheme is sound because the mark never gives a result. Every result still
comes from a search made in issue order, after every older operation and
through the bypass, so the probe sees any older operation that changed the key
set after the mark was taken. For example, after a failing remove of tick 5,
an add of tick 7 and a remove of tick 7 can both be cancelled with the add's
attach blocked, and the remove's search then misses tick 7 and marks it. On
replay the add ends ``done``, the probe finds tick 7 live, and its flush
replays the remove, which ends ``done``. A ``full`` mark can be wrong in the
same way, because a rebuild changes the tree's shape but not its key set. A probe leaves every count as it found it, so the
operations behind it see the counts of the older operations alone. Each flush
either gives the failing update's result or clears a mark, and the entry that a
wrong probe rewinds to is then the oldest in flight. Replay therefore always
makes progress.

In a run of removes of ticks not held, each flush marks the ten updates that
were in the tree or at resolve behind the failing one. They are replayed as
probes after the restore, and the first unmarked remove after them fails and
flushes again. One flush therefore passes eleven results in 33 cycles, which is
333 million a second, where a flush for every failure gives about 50 million.
Runs of duplicate adds behave the same. A mixed stream pays a flush for each
failure that was not in the tree behind another, and a wrong mark costs one
more flush.

The pipeline model checks these rules twice, once with the guesses of its own
cancelled searches and once with any guess at all. It also shows what each of
four choices prevents:

* A probe trusted without its search. A remove of a held tick and an add of
  the same tick follow a failing update. The flush blocks the remove's write,
  so the add's search finds the tick live and marks it. Trusted, the probe
  gives ``duplicate`` where the add is ``done``.
* Cancelled searches that write after the flush cycle. An add of a new tick
  behind a failing ``duplicate`` attaches its node during the restore, which
  does not undo it, and its replay ends ``duplicate``.
* A probe that writes its zero quantity, as an ordinary change would. Two adds
  of a held tick two slots apart both end ``duplicate``, and the probe of the
  second kills the level.
* A wrong probe that replays from the entry after its own. Its update never
  gives a result.

The model's queue counts operations, so it cannot show the replay of section
Queue and issue that spans the whole queue. Read as a zero span, that replay
would leave 24 operations that never issue.

Counts in flight
^^^^^^^^^^^^^^^^

Level 0 raises or lowers the side's live count, and every level the left count
of the node that an update passes, before the update's outcome is known. Until
a flush has restored them, younger micro-operations read the changes of the
failing update and of the updates behind it. Those readers are all cancelled,
so these counts decide no result. They do decide the failure marks of
cancelled adds, through the fit flags, and a count that wraps there loses the
marks. With 9-bit side counts, for example, the adds behind the first refused
add on a side of 511 levels would read a side count of 0, find a subtree that
fits, and each flush alone when it is replayed.

Each count is therefore sized for the most changes that can be on it at once:

* An update issued in slot ``t`` writes level ``L`` in cycle ``t + 2 + L`` and
  resolves in cycle ``t + 11``, and its flush blocks every write from cycle
  ``t + 12`` on. The level-``L`` writes that wait for one flush are the failing
  update's own and those of the ``9 - L`` updates behind it, ``10 - L`` in all,
  which is the depth of the level's undo log. A reader that meets the restore
  part way sees some of them.
* Each change moves a count by one, up for an add and down for a remove. A
  level-``L`` count can therefore read up to ``10 - L`` above its largest
  settled value, and up to ``10 - L`` below zero: a remove lowers the count
  before it ends ``missing``, so removes of a tick not held, or two removes of
  one tick, take a count of 0 below zero.
* The side count changes at level 0, so it can be off by 10. A subtree size
  that a level finds from the counts above it is off by one at most for each
  unresolved update of level 0, so also by 10 at most.

A count of ``w`` bits is read as negative when its two top bits are set, so it
holds ``-2**(w-2)`` to ``3 * 2**(w-2) - 1``. The widths are the least that hold
each range:

=====================  =============  ==============  ====
Count                  Settled        In flight       Bits
=====================  =============  ==============  ====
Side count             0 to 511       -10 to 521      10
Subtree size           0 to 511       -10 to 521      10
Left count, level 0    0 to 255       -10 to 265      9
Level 1                0 to 127       -9 to 136       8
Level 2                0 to 63        -8 to 71        7
Level 3                0 to 31        -7 to 38        6
Level 4                0 to 15        -6 to 21        5
Level 5                0 to 7         -5 to 12        5
Level 6                0 to 3         -4 to 7         4
Level 7                0 to 1         -3 to 4         4
Level 8                0              -2 to 2         3
=====================  =============  ==============  ====

The side count's entries in the level-0 log and the subtree sizes in the
tokens have the same 10 bits. Every macro level fits the five bits of the macro
word. Level 8 has no children, so no size is found from its count, and it
follows the rule all the same.

The fit flags read the sizes by this rule, and a negative size fits. Ranks and
unlinks read only the count's low ``9 - L`` bits and the size's low nine bits,
because a micro-operation that reads a failing update's change is cancelled
before its rank or unlink can take effect. The full width is read only by the
fit compare, which runs from the token's registers, and stays out of the rank
loop and the unlink's write data.

Queue and issue
~~~~~~~~~~~~~~~

The queue holds ``QUEUE_DEPTH`` (24) operations from acceptance until their result
beat leaves. Issue takes the oldest entry not yet issued, or the ingress register
directly when the queue holds nothing to issue. Accepted operations count from
acceptance until their result, so the queue is full with 24 outstanding. At one
operation a cycle 14 are outstanding, so the depth must be at least the latency
plus the two cycles from a freed entry to ``op_ready``, which is 16.

Besides the operation and its tag, each entry holds two flags. The rank-0 flag
is set when the entry issues as a remove that takes a rank-0 pass. The failure
mark is cleared when the entry is written, set by a cancelled search and
cleared by a wrong probe, as given in section Flush and replay.

An operation with a bad opcode, or an add or change with quantity zero, issues
as a micro-operation marked bad. It passes the tree without reading or writing
and gives its ``bad`` result in order. The probe of a marked add or remove
(section Flush and replay) can use the pattern of a change with quantity zero
because a real change with quantity zero is bad, and the tree writes no
quantity for it.

The entry of a probe with a wrong mark, to which its flush sets the issue
pointer, can be the oldest of 24 outstanding, and the replay then spans the
whole queue.

The hazard check holds the head operation:

* during a flush and while the tree is busy undoing or still holds cancelled
  searches,
* in the slot after a remove that needs a rank-0 pass, which takes that slot,
* while the restore after the cancel of a rebuild trigger runs, as after a
  flush, and while the rebuild engine works,
* while a book clear drains.

Best tracking
-------------

Resolve keeps the best bid and best ask, tick and quantity or empty, updated in
issue order. An add that ends ``done`` with a better key becomes the best, a
change of the best tick replaces its quantity, and a remove of the best tick is
followed by a rank-0 pass whose answer becomes the best. A probe changes
neither.

Issue keeps a speculative best of each side, as it will be once every issued
update has succeeded. An add with a better key sets it. A remove of the
speculative best, or any remove of a side whose speculative best is unknown,
makes it unknown and issues a rank-0 pass of that side in the next slot. A
pass counts as outstanding from the issue of its remove, not from its own
issue, or a remove between the two could slip through without a pass. When
the last rank-0 pass issued for a side resolves, the speculative best becomes
the better of its answer and the adds of that side issued after it. A flush
restores both as step 4 of section Flush and replay gives. Probes take no pass
and leave the speculative best alone.

A remove's result beat carries the best after the remove, so a remove followed
by its rank-0 pass takes its best from the pass, one cycle later.

Occupancy
---------

A side holds its 511 levels only when all nine tree levels are full, so the
number of levels that it holds at the first refused add depends on the order of
the operations. Rotations next to the node that an update touches would not
keep a side fit. A level beyond the current best or worst level is attached
below the outermost node, and a rotation that only folds a chain of three
single children lets that edge grow by one tree level for every two new
levels, so ascending ticks would be refused at 16 live levels.

Partial rebuild
~~~~~~~~~~~~~~~

A side is kept fit to hold more levels
by laying out again, balanced, a subtree on the path of an update. The rebuild
copies the subtree in place. Every new node is written into a slot of its
level that is free when its write comes, and that slot is either free from the
start or was released by an old node that the traversal has already read.
Before any write, the engine proves from its registers, or from a read-only
census of the subtree, that every level has a free slot at every one of its
takes. A rebuild that cannot be proven so is not started, so no write ever
waits on the traversal. The rebuild keeps the key set, the quantities and the
counts above the subtree, and the top of the subtree keeps its slot, so no
pointer above it changes.

The rules below cover design review rows E1 to E8, E10, D13 and D14, and
each has a case in the reference model's tests. The rebuild's
pipeline model (row E9) holds the rules of E1 to E3 and D13 to D17 cycle by
cycle at three and four levels, with the cancel from the level-7 stage, the
restore that passes entries without a change, the start on restored levels,
the takes straight from level 8 and the direction rule. The path release in
the check from the free counts (section Triggers) is not in it, and at
those sizes every restore ends before the first engine read, so the start
rule is held there but not tested.

Triggers
^^^^^^^^

* An add that attaches at level 8 starts a rebuild of a subtree on its own
  path. The add's result is ``done`` as usual.
* An add refused at a live level-8 node is given its result at once and
  starts a rebuild of its path, as section Refused adds gives.
* A remove that leaves the side below half its peak, once the peak is 256 or
  more, rebuilds the whole side. The peak is then set to the live count, also
  when the rebuild gives up, so a side that cannot be rebuilt is not tried
  again at every later remove.

A subtree topped at level ``L`` fits when it holds at most ``2**(8-L) - 1``
live levels, so that its balanced layout ends at level 7 or above. At an
attach the add counts among the live levels. At a refused add it does not.
Each level stage of an add passes on, with the subtree sizes, whether a
subtree of its path fits so far, so the level-7 stage that takes a level-8 slot knows it. A
trigger with no subtree that fits starts nothing and cancels nothing.

When the path turns one way only below a top, the layout is packed away from
that way: the part on the packed side is filled one level lower as far as it
goes, and the other part keeps the rest, so the room is left where the next
levels will come. Among the subtrees of the path that fit, the engine orders
by three keys, each deciding only among equals of the one before:

1. Those that pass the check from the free counts come first, because a
   census costs ``2**(6-L) + 9`` slots.
2. A subtree whose layout is packed to one end and takes fewer than three
   adds there before an attach at level 8 goes after the others. That is when
   the layout's key next to the trigger lands at level 6 or 7, which is when
   the subtree holds more than ``2**(8-L) - 4`` live levels. Without this key
   a drifting window rebuilds full subtrees at its packed end back to back,
   and each takes one more add.
3. On the edge path of the side, which turns the same way at every node from
   the root, the smallest ``S * 2**L`` comes first, for ``S`` live levels
   topped at level ``L``. On any other path the most levels left free above
   level 8 come first. The lower subtree wins among equals in both cases.

If the first subtree cannot be proven to need no wait, the next one is tried.

Ascending and descending ticks and the top of a drifting window add only on
the edge path. There ``S * 2**L`` is the share of the subtree's room that its
levels fill, and the levels left free round that share to a power of two, so
subtrees that differ up to twofold in fill tie, and the lower one wins even
where it is the fuller and makes room for fewer adds. Each candidate's
level is fixed by its place on the path, so the product is wiring and only
the compare widens, to 15 bits. Off the edge path the same key lowers random
ticks to 37 million updates a second and the grid workload to 70 in the
reference model, so it is kept to the edge.

The check from the free counts compares, at each level below the top, the new
slots that the layout takes with the free slots that the older operations
leave. A layout packed away from the trigger is traversed from the trigger's
end (section Sequence, step 5), so its first micro-operation follows the
trigger's path down to level 8. It releases one old node at every level below
the top by cycle ``2 + d`` at level ``d``, and a slot can be taken two cycles
after its release, so each of these slots is free by cycle 11 and the first
take of a level comes in cycle 12 or later. The check therefore counts one
slot more at every level below the top of a packed layout. A layout that is
not packed gets none, because its first micro-operation follows the outer
edge of the subtree, which can end above level 7. The extra slot spares five
of the twelve censuses of ascending ticks, and 43 of the 46 of a window of 128
over 3,000 moves.

Every dead node keeps a live level below it. A remove that leaves a subtree
with no live level unlinks that subtree and releases its slots. Such a
subtree is the chain from the highest node on the remove's path whose subtree
held the removed level alone, down to the removed node, so the remove frees
every node of it on its own way down. The unlink is decided at the parent of
the chain's top, which has the sizes of both children and the direction in its
own cycle. The parent clears its pointer and releases the top's slot in its
own write, and its log entry records the release as a slot freed at the level
below. Each lower node of the chain releases its own slot as the remove passes
it. A node that lacks a child then has a free slot below it from the edge that
cleared the pointer, so an add in the next slot can attach there. A release at
the top's own stage, one cycle later, would leave that add with neither a
child nor a free slot: take root 100 with 50 and 150 below, a remove of 150
and an add of 200 in the next slot. The size arithmetic runs beside the key
compare and adds one gate to the write data, not to the address loop. A
remove that ends ``missing`` has its releases undone by the flush, like its
counts. The unlink is what lets the traversal below reach every old node by
rank.

REBALANCES counts every remove that ends ``done`` having unlinked a subtree,
and every rebuild that writes its subtree. A trigger with no subtree that fits,
a rebuild that gives up and a rebuild dropped before its first issue count
nothing.

Refused adds
^^^^^^^^^^^^

An add whose search ends at a live level-8 node fails at resolve and flushes
like any failing update. It restores its own log entries with the younger
ones, ``10 - L`` at level ``L``, because the counts that it raised on the way
down are wrong after a refusal. In the two cycles after resolve the engine
runs the check from the free counts of section Triggers on each subtree of the
path that fits. The free slots are those of the flush cycle plus the takes and
less the releases that the younger log entries hold, so a younger remove's
releases never count. A refused add ends at a live level-8 node on its own
path, so a layout packed away from it gets the path release as after an
attach. Then:

* If a subtree passes, the add is ``done``. The rebuild of the first that
  passes, in the order of section Triggers, starts as soon as its levels are
  restored (section Sequence, step 3), the engine
  issues the add once more from a register of its own when ingress resumes,
  and the younger operations are replayed after it. The second pass gives no
  beat, and it cannot be refused, because the subtree that it enters ends at
  level 7 or above.
* Otherwise the add is ``full``. After the restore the engine runs the
  rebuild of its path, census included, so the next add of that region can be
  taken. If every subtree fails, the side's give-up flag is set. While it is
  set a refused add skips the census and holds only its flush, and any add or
  remove of the side that ends ``done`` clears it.

In the specified sequence the beat of a refused add leaves two cycles after an
ordinary one, 17 cycles after acceptance when it is offered alone, and never
waits for a census or a traversal. The RTL waits for the engine's choice, and
for the rebuild when a subtree passes, so its beat comes later and misses the
19 cycles of the Interface note (section Timing simplifications). The cost is
that an add is ``full`` where only a census could have made room. A retry
after the census would keep such an add, but its beat would leave after about
41 cycles, and after about 190 when every subtree needs a census.

For refused adds the failure marks follow one more rule. A cancelled add
whose search ends at a live level-8 node sets its mark only when no subtree of
its path fits, and its probe is right only when its own search ends the same
way, at a live level-8 node with no subtree of its path that fits, because a
rebuild after the mark can have made room. Otherwise it is replayed as an
add and gets its own check and rebuild. A mark taken on a tree that a rebuild
then changes would give ``full`` where the order of operations gives ``done``
(two refused adds back to back in two regions of a full side), and every add
behind an ascending attach would pay a wrong mark's flush.

Sequence
^^^^^^^^

Slots are issue slots in which ingress is held. From step 2 on, slots and
cycles count from the first slot after the cancelled ones, and a
micro-operation issued in slot ``t`` reads level ``d`` in cycle
``t + 2 + d``. A flop level is read in that cycle. A macro level is read at the address that it took at the edge
before, and a read and a write at one edge return the old word, so a read
sees a write of cycle ``w`` when ``t + 1 + d >= w`` at a flop level and
``t + 1 + d > w`` at a macro level. Steps 3 and 7 use this rule.

1. Cancel. The level-7 stage of an attach that takes a level-8 slot registers
   a cancel, so the micro-operations issued in the 9 slots after the add are
   cancelled from the next cycle, and the 8 updates among them are marked as
   after a flush. The add itself goes on to level 8 and resolve. A shrink
   cancels at resolve, 11 slots, or one slot later at the resolve of its
   remove's rank-0 pass, because the remove's beat takes its best from the
   pass and a replay would not issue the pass again. A refused add flushes in
   the cycle after its resolve, 12 slots.
2. Restore. Each level restores, youngest first and one a cycle from cycle 0,
   the entries of the cancelled micro-operations that wrote at that level. An
   entry of a cycle in which the level wrote no node, changed no free-map bit
   and, at level 0, left the side count alone is passed over, so a level takes
   one cycle for each write. The entries stop above the trigger's own, at most
   ``7 - L`` at level ``L`` after an attach and ``9 - L`` after a shrink.
   Behind an ascending attach there are none, because adds that turn right at
   every node write nothing before they end at the new level-8 node. A
   refusal's flush restores every entry, its own included (section Refused
   adds). Meanwhile the engine clears its
   held-word flags and, in the two cycles after the cancel, chooses the
   subtree from registers: the path sizes and slots that the trigger's token
   recorded, and the free counts that the older operations leave, as for a
   refused add.
3. Start. The first census or traversal micro-operation issues in the first
   slot, two or more after the cancel, in which it reads each level of the
   subtree after that level's last restore write. Above the top the engine's
   micro-operations follow the recorded path and read nothing, so the restore
   of the upper levels runs on beside them. Ingress waits until every level
   is restored.
4. Census, only when the check from the free counts fails. One read-only
   micro-operation for each level-6 place below the top follows that place's
   path by its bits and reports every node it reads with its rank. The ranks
   give the first read of every old node at levels ``L + 1`` to 7, in both
   directions, and the engine counts each level's free slots at every take.
   It costs ``2**(6-L)`` slots plus 9 for the last report, which is 73 slots
   for the whole side and 10 for a level-6 top. A subtree that waits in both
   directions is given up, and the next one on the path has its own check.
5. Traversal. Micro-operation ``k`` is a rank query for the ``k``-th live
   level of the subtree in traversal order, one issued a slot, ``S`` slots
   for ``S`` live levels. The order is descending when the layout is packed
   to the left and ascending when it is packed to the right, so the top and
   the nodes near the packed end are written early and the far end last.
   Otherwise it is descending when the top's left part holds more than half
   the subtree. A census that ran tries this order first and the other second,
   and its choice stands.
6. Writes. When the check from the free counts passes, the key of
   micro-operation ``k`` takes its new slot in cycle ``k + 11``, straight from
   level 8. When a census decided the rebuild, the key goes through a
   three-entry delay line and takes its slot in cycle ``k + 13``, because a
   take can then need a slot that a read released two cycles before. A new
   node with a right child in traversal order is held in the engine until
   that child's take and is then written with it. Others are written at
   their own take. The new top is written into the old top's slot.
7. Resume. Ingress resumes in the first slot whose micro-operation reads
   every level after its last rebuild write: at least the write cycle less one
   less the level at a flop level, and the write cycle less the level at a
   macro level (row D14). That is at most 12 slots after the last traversal
   micro-operation, and 10 with the takes of step 6 straight from level 8. A
   refused add that passed its check is issued in that slot, ahead of the
   replay.

An update older than an attach can still resolve after the attach's cancel,
because it was issued at most two slots before the add. If it fails or
starts a shrink, the engine drops the rebuild at that resolve, before its
first issue, and the flush or shrink cancel cancels the add with the other
younger micro-operations and restores, youngest first, every entry that the
cancel's restore has not reached and its own rule restores. The rebuild has
written nothing then, because its first take comes at least 13 cycles after
the cancel. The add is replayed and triggers
again.

Each level keeps the old node that the traversal last read at that level,
with its slot. At a macro level this is the bypass entry. During the traversal
a read loads the entry as a write does, rebuild writes do not replace it
because they never go to a slot that the traversal still reads, and the entry
of each level is cleared at the edge after that level's last restore write
(at the end of cycle 0 when it has none, after an attach's own level-8
write), with the held-word flags, and again when ingress resumes. A restore write loads the entry too, and an entry left from
it would stand in for the traversal's first read of that node, whose slot
would then never be released (row D13). The read data of a macro level
therefore has no source besides the macro and the bypass, and the loop that
sets the clock carries nothing else. A flop level has a register of its own,
which is one input of its read multiplexer.

A micro-operation that passes the same node again takes it from this entry
and does not read the macro. Because ranks come in order, the subtrees of one
level are visited one after another, so every old node is read from its macro
exactly once, and its slot is released at that read. A released slot can then
be taken by a new node of its level two cycles later, and no later
micro-operation reads it. The old top is in the entry from the first
micro-operation on, so its slot can take the new top at once.

There is one take in each cycle, for one key. A take allocates the new
node's own slot at its level. Node writes at different levels go to different
macros and can share a cycle, as do the two writes of a node and its right
child. A node's right child is the next node of the next level in traversal
order, so at most one node of each level waits for its right child at a time.

An operation accepted while the engine works waits for it. One update holds
at most 766 slots (section Slots per update), so an operation accepted just
after a trigger's beat can wait about that long. The 19 cycles of the
Interface note hold only for an operation accepted while STATUS bit 1 is
set, as the note says (row C3). The RTL's engine holds issue longer, and
section Timing simplifications bounds its hold and the wait that follows.

Buffer bound
^^^^^^^^^^^^

The engine holds no key that waits for the traversal, so its buffer is sized
by construction:

* A key is read no earlier than cycle ``k + 2`` and takes its slot in cycle
  ``k + 13`` at the latest, so at most 11 keys are between their read and
  their take, and 9 when they skip the delay line. They ride in the tokens of
  levels 0 to 8 and in the three-entry delay line after level 8.
* A new node waits for its right child's take only at levels ``L`` to 6,
  because level-7 nodes of a layout that fits have no children. With one such
  node a level, at most 7 words are held.

So at most 18 keys are read and not yet written, and the engine's own store
is the delay line of 3 entries and 7 held words with a valid flag each. The
flags have no reset and are cleared at step 2, so a core reset in the middle
of a rebuild leaves none valid for the next one.

Writes never wait, because a subtree is rebuilt only when, at every take of
every level, the slots free at the start plus those released by earlier first
reads exceed the takes so far. The check from the free counts reads the
condition from registers, counting only the release that the first
micro-operation of a packed layout makes at each level, and it holds whenever
the takes come, which is why those keys need no delay line. With the census
it is counted exactly, because ingress is held from the census to the last
write, so the tree it counted is the tree that is traversed. A census
rebuild that took its keys straight from level 8 would wait, for example on a
side of 255 levels loaded median first with one level-7 leaf removed, after an
add that attaches at level 8 elsewhere.

Occupancy bound
^^^^^^^^^^^^^^^

An add is refused only at a live level-8 node, because a dead level-8 node
has no live level below it and is unlinked by its remove, and only when no
subtree of its path passes the check from the free counts. With ``n`` live
levels, that check passes for some subtree of every refused path while ``n``
is 29 or less:

* The subtrees of one level are disjoint and each holds a live level, so a
  level holds at most ``n`` nodes. Below a node whose subtree holds ``m``
  live levels, a level holds at most ``2**j`` nodes ``j`` levels down, and the
  rest of that level at most ``n - m``.
* A layout topped at level ``L`` takes at most ``2**(d-L)`` new slots at
  level ``d``, and none at ``L``.
* If the path's level-4 subtree holds at most 15 live levels, it fits, and
  levels 5 to 7 have at least ``32 - n``, ``64 - n`` and ``128 - n`` free
  slots, at least 3, 35 and 99, against at most 2, 4 and 8 taken.
* Otherwise it holds ``m`` of 16 or more, and the level-3 subtree fits.
  Level 4 holds at most ``1 + n - m`` nodes and level 5 at most
  ``2 + n - m``, so levels 4 to 7 have at least 2, 17, 35 and 99 free slots
  against at most 2, 4, 8 and 14 taken.

The guaranteed occupancy is therefore 30 live levels a side. At 30, a level-4
subtree of 16 and 14 levels elsewhere can fill level 4, and the check from
registers fails. The lowest refusal that we found is at 70 live levels,
with dead nodes above one live leaf in every light level-6 unit and a few
heavy units below which the census waits both ways. That is below the 128
asked, and it is listed as open. The argument depends neither on the order of
the choice nor on the timing.

Figures
^^^^^^^

The figures below come from the reference model, which applies every rebuild
before the next operation, and from ``make -C model occupancy``. They are the
same for bid and ask.

=============================================  ==========  ==========
Operations on one side                         Target      Rebuild
=============================================  ==========  ==========
Ascending or descending ticks from empty,      256         256
live levels at the first refusal
Distinct ticks in random order, 25 seeds       median 256  256 least,
                                                           267 median
Window of 128 levels moving 10,000 ticks       no refusal  no refusal
Largest window that moves 10,000 ticks                     254
Worst case over sequences with removes         128         70 found,
                                                           30 argued
Grid workload (M updates a second)             250         672
=============================================  ==========  ==========

The worst case found by the model's own search (90 seconds) is 128 or 131,
as its seed varies. The 70 comes from a search of 240 seconds by
``model/review/shrink_giveup.py`` with the rules above, over sides with dead
levels 0 to 5 and a few heavy level-6 units, and it ends at one heavy unit.
There a census would find room, and the rebuild after the refusal takes the
next add of that region. On the side that the
review built with five heavy units, every subtree also fails the census, and
its add is refused at 94. A retry after the census would keep the largest
window at 255 and that lowest refusal at 94, but it misses the latency.

The rebuild writes into the slots that its traversal releases because a copy
into free slots alone would pass only small subtrees, since the upper levels
of a large side have no free slots. Such a copy would refuse ascending ticks at
62 live levels, random orders at 66 least and 123 median, and a window of 128
while it fills.

Slots per update
^^^^^^^^^^^^^^^^

Counted at one operation offered a cycle, every held slot included. The model
runs each stream with the failure marks that cancelled searches set. It
charges 22 slots for a flush without engine work, and counts each restore
from the writes that the cancelled updates' searches make on the side as the
trigger left it.

The grid workload is one side of the testbench's grid stream: 255 ticks one
apart loaded as medians of halves, 100 removes, then 2,000 adds and removes
that keep 100 to 200 live levels. Every add is of an absent tick of the
loaded grid, so it revives a dead node or attaches where the load left room,
and few adds reach level 8. The model does not run the testbench's other
workload stream, whose adds are of ticks not held anywhere in a band of 512,
and section Timing simplifications gives its rate on the RTL.

==========================  =======  =====  ======  =====
Stream                      Mean     p99    Most    M/s
==========================  =======  =====  ======  =====
Grid workload               1.49     19     86      672
All failing                 3.00     23     23      333
Refused adds, full side     3.00     23     23      333
Ascending ticks             9.49     120    247     105
Descending ticks            9.65     122    250     104
Random ticks                21.49    186    346     47
Window of 32 drifting       3.84     50     50      260
Window of 128 drifting      5.36     66     225     187
==========================  =======  =====  ======  =====

The slots of an update split as follows, on average. The update's own slot
includes its rank-0 pass and probes.

==========================  ======  ======  ======  =========  ======  ======
Stream                      Cancel  Choice  Census  Traversal  Writes  Update
==========================  ======  ======  ======  =========  ======  ======
Grid workload               0.17    0.04    0.04    0.09       0.09    1.06
Ascending ticks             2.10    0.47    1.21    3.50       1.12    1.09
Random ticks                3.91    0.87    3.48    10.02      2.12    1.08
Window of 32 drifting       0.66    0.15    0.00    1.12       0.41    1.50
Window of 128 drifting      1.00    0.22    0.01    2.15       0.48    1.50
==========================  ======  ======  ======  =========  ======  ======

Four streams stay below 250 million a second, and we list them as misses. For
three of them the miss follows from the trigger and the take rate alone,
whatever subtree is chosen and however it is laid out.

* Ascending and descending ticks. An add beyond the highest level attaches
  below it, so the edge of the side grows by one node an add, and only a
  rebuild of a subtree that holds the edge makes room there. A rebuild lays
  out every live level of its subtree, one take a cycle, and holds 14 slots
  besides: 9 cancelled, 2 for the choice, and at least 3 before ingress may
  read the last write at level 7. Over every choice of subtree, every layout
  of the edge with its left subtrees down to level 8, and a rebuild after any
  add, the least total from empty to 256 levels is 1,268 slots, 5.95 an
  update or 168 million a second, counted without a census by
  ``model/review/rate_bound.py``. Keeping part of the subtree in place does
  not change this, because an edge node left at its level keeps every later
  add below it. With the trigger known at issue
  and its subtree chosen by then, a rebuild would hold 3 slots besides its
  keys, and the least total is 251 million a second with no census and the
  best choice at every rebuild. Four slots give 239 and five 229. The stream
  has a rebuild every 4.3 adds of 36 slots and gives 105 million a second.
* Random ticks. A random tick falls in each of the ``n + 1`` gaps of ``n``
  levels alike. While no level-8 node stands, levels 1 to 7 have at most
  ``255 - n`` gaps, so at least ``2n - 254`` of them attach at level 8 and
  start a rebuild. From empty to 256 levels that is at least 79 rebuilds,
  each of at least 17 slots (9 cancelled, 2 for the choice, a layout of at
  least 3 levels and 3 before ingress resumes), or 6.25 slots an update and
  at most 160 million a second. From 148 live levels on, this bound alone is
  above four slots an update. The stream gives 47 million a second, and the
  last 32 adds hold 45% of its slots.
* Window of 128 drifting. The window's add, its remove and the remove's
  rank-0 pass hold 3 slots a move, so a move may hold 5 engine slots, and it
  holds 7.7, with a rebuild every 4.5 adds of 35 slots. We found no bound for
  this stream. With no cancelled slots and no choice cycles at an attach,
  which would need the trigger and its subtree known at issue, the reference
  model gives 242 million a second, and ascending ticks 144.

Only a change of the constraints would lift these streams. Two takes a cycle,
at different levels, would halve the traversal. Then a rebuild of 14 fixed
slots gives at most 217 million a second for ascending ticks by the same
count, and only 10 fixed slots or fewer pass 250 (252), so the trigger would
also have to be known at issue, with the subtree sizes of both edges of each
side kept in registers.

The window of 32 reaches 260 million a second with a rebuild every 6.8 adds of
about 32 slots. Failing updates, refused adds to a full side among them, share
their flushes through the marks, eleven results in 33 slots. Where every check
of a refused path fails, the first refused add holds 175 slots (1, a flush of
12, 6 before the census can start and a census of 156) and each later one 23,
as long as the side does not change.

No rebalancing work is dropped. The engine holds ingress for as long as it
needs, and the queue fills and ``op_ready`` falls meanwhile. One update holds
at most 1 + 12 + 8 + 255 + 9 + 1 + 9 + 5 + 200 + 255 + 11 = 766 slots. That
is a refused add that passes its check (its flush, 8 slots before the
traversal of 255 levels can start, the writes after it, and its second pass),
whose second pass attaches at level 8 and starts a rebuild (its cancel, 5
slots of restore, a census of every candidate, 73 + 41 + 25 + 17 + 13 + 11 +
10 + 10, and a traversal of 255 levels with its writes). An attach alone holds
at most 481 slots. The most seen for one update, over every run and search, is
355. The searches are cut by time, so that figure varies from run to run.

Cells
^^^^^

We estimate the rebuild's cells with its flops counted from the fields that
they hold.

================================================  =======  ==========
Block                                             Flops    Cells
================================================  =======  ==========
Side counts, peak and give-up flag                38       120
Subtree size and fit flag in each level stage     90       330
Trigger path record (sizes, slots, turns)         89       180
Cancel from the level-7 stage                     2        40
Unlinking at the parent's stage                            150
Free count of each level and side                 88       350
Free counts that older operations leave                    200
Restore past entries without a write, start       9        180
Choice, fit and free-count check in two cycles    40       1,000
Rank traversal issue and direction                20       110
Old-node register of levels 0 to 3, bypass load   244      540
Layout generator (new level, count, children)     60       350
Delay line and its bypass, 7 held words, writes   508      1,050
Census issue and per-level take counting          150      650
Refused add held for its second pass              41       90
Control                                           40       200
Total                                             1,420    about 5,500
================================================  =======  ==========

That is about 2,500 cells over the 3,000 asked, a fifth of it for the held
words and the delay line, and section Trial synthesis and placement gives the
RTL's figure. The third key of the choice on the edge path, a 15-bit compare
of ``S * 2**L``, takes about 300 cells more than a 4-bit count of spare levels
would, and the path release, one more in each level's free count in the check,
about 30 cells. The pass over entries without a write (a find-next over at
most ten write flags at each level), the order of the choice (one compare with
a constant for each subtree) and the direct takes (a 41-bit multiplexer) take
about 400 cells. No path of the rebuild is longer than a level stage. The
subtree sizes and fit flags come from the level above, the cancel is
registered at the level-7 stage, the choice and the layout are sequential
over registers, and the takes use the ready next-free register of each level.
The read data of a macro level and the read multiplexer of a flop level are as
section Sequence gives.

RTL
^^^

The RTL has the whole rebuild. The parts in the level stages and at resolve
are the unlink at a remove, the side live counts, the subtree sizes and fit
flags of each add's path and the free count of each level and side. A level's
free map has two release ports and two claim ports, because the unlink of one
remove and the chain release of the remove before it can meet at one level in
one cycle, and so can their restores. The engine (``obe_rebuild``) holds the
choice, the census and the traversal control, the layout stages
(``obe_rebuild_layout``) find each key's new place, and the writer
(``obe_rebuild_writer``) takes the slots and holds the words. The engine works
as follows.

1. Cancel. Resolve starts the engine with the cancel of an attach or a shrink,
   which drops the 11 slots behind the trigger and restores every log entry of
   the 9 - ``L`` cycles before it at level ``L``, or with the flush of a
   refused add that has a subtree that fits.
2. Path search. Eight cycles after a cancel, or nine after a flush, every
   level has made its last restore write, and the engine issues a read-only
   search for the trigger's tick. Each level from 0 to 7 records its slot, its
   turn, the live levels below it and its left count.
3. Choice. For each subtree of the path that fits, the engine counts the new
   slots of its layout at every level, one level of its packed end a cycle, and
   compares them with the free counts, one more at each level for a packed
   layout. Each candidate is compared with the best so far by the three keys of
   section Triggers as its check ends. A shrink has the one candidate of the
   whole side, not packed. The counts are registered, and the check with the
   compare takes the next cycle while the next candidate is counted, so the
   decision comes two cycles after the last count. The first candidate is
   taken in the cycle in which the level-7 record is loaded, and its packing is
   completed from the level-7 turn in its first count. When no candidate above
   level 7 fits, the engine waits one cycle for that record.
4. Census, when the chosen subtree fails the check. One read-only rank
   micro-operation for every key of the subtree is issued a slot, in the
   direction of the rule. A level reports the first read of each old node below
   the top, found from its old-node entry. The engine starts each level's count
   at its free count, lowers it at every take that the layout stages place at
   that level (key ``k`` in cycle ``k + 13``) and raises it three cycles after
   every first read there. A take that finds the count at zero fails the pass,
   and a failed pass is run again in the other direction. A subtree that fails
   both ways is marked tried, and the next best is chosen.
5. Traversal. Micro-operation ``k`` searches by the trigger's tick above the
   top and by rank ``k`` from the top down, in the direction of the check or of
   the census that passed. A level releases the slot of every old node below
   the top at its first read, on the release port that the remove's own release
   uses. These releases are not logged, because the traversal ends before any
   later update can flush.
6. Writes. Each key is taken from resolve and its place from the layout
   stages, both delayed to cycle ``k + 13``. The writer takes the ready slot of
   the key's level, or the old top's slot for the new top, writes a node without
   a second child at once and holds a node with one at its level until the next
   take one level down. The first child's slot is the last take one level down.
   Held words are kept for levels 0 to 6.
7. Resume. The last take's writes land at its edge. In the next cycle the
   engine empties the old-node entries and lets ingress resume, so the first
   operation after it reads level 0 two cycles after the entries are emptied.

The old-node entry of a macro level is its bypass entry. A census or
traversal read loads it, rebuild writes do not, and it is emptied when a
census or traversal starts and after the last write. A flop level has a
register of its own, as in section Sequence. The bypass entry takes its word
from the restore or the stage only, so no path runs from the engine's write
port into the bypass match of the level above.

The level stages, free maps and layout stages are built for the clock as
follows.

* A token carries its parent's size, left count, live bit and turn, and each
  level finds its own size from them while it reads its node, so no
  subtraction follows a read. The unlink compares the child's count with that
  size less one or two.
* The unlink's release reaches its map on the second release port late in
  the parent's stage. The map registers it and places it in the next cycle.
  A side with no ready slot offers the pending slot at once, so an add in the
  next slot still attaches below the pointer that the unlink cleared, and a
  restore that claims the pending slot in that cycle drops the release. The
  ready registers are then filled in a fixed order: the first, the second, the
  pending release, a direct release on the first port and the refill, and no
  refill is made for a side with a pending release. Both outcomes, with a take
  and without, are prepared from registers, and the take only selects one.
* The refill's side and its find-first search are chosen from registers
  alone. A restore's claim cancels the refill only at the map's clear port,
  because the claim comes from the flush register, and through the side choice
  it would lead about twenty levels of logic into the level-8 map bits (run
  rb15, -32.3 ps after the tree stage's repair).
* The search gives the lowest free slot twice: as an index, for the ready
  registers, and as a one-hot mask (in groups of 16 slots), which clears the
  slot in the map. The map's own loop, from its bits through the search to
  their next state, has no index encoder or decoder in it.
* The free count follows every change one cycle late. Only the engine reads
  it, after the restore and the path search.
* A layout stage holds its range relative to the range's lowest key, with the
  middle key that the stage above found for it. It compares registers and
  prepares both ways down beside the compare. The stages take ten cycles, and
  the delay after them brings every key to its take in cycle ``k + 13``.
* The demand count takes each packed part from a register found one cycle
  ahead.
* Resolve loads the fields of a flush (entry, cause, side and tick) in every
  cycle, because they are read only in the cycle of the flush.
* Each level's writes and takes use that level's own slot, the old top's slot
  at the top and the level's ready slot below it, in place of the slot chosen
  by the key's level, so no write waits for that choice.
* The engine's side register has a copy for each level, loaded with it, which
  selects the level's ready slot and steers its writes and takes. Synthesis
  keeps the copies apart. One register would drive all of them through a
  buffer tree of about 290 ps into the clock-gate enables of the flop levels'
  nodes, which are clocked about 155 ps before the registers that launch them
  (run cts-rb3, -198.7 ps).
* A free map's clock gate opens in every cycle with a token at its level,
  during a flush or an undo, with a pending release on its side, or with a
  refill due on its side, all from registers. This covers every change of the
  map, and a map bit that no release or claim touches keeps its value. The
  exact enable would run through the stages' releases and the undo's claim
  compares into gates clocked about 170 ps before the launching registers.
* The event counters' carries are written as wide ANDs. Synthesis chains
  them all the same, and the placement's repair closes them (+0.7 ps in
  place-rb3).

A refused add whose path has a subtree that fits gives no beat at resolve and
flushes. When the engine's check passes, the queue is rewound to the add, which
is replayed as an ordinary add after the rebuild and gives its ``done`` beat
then. Otherwise resolve gives the ``full`` beat and counts the refusal, and the
engine runs the census path of step 4 unless the side's give-up flag is set.
Resolve keeps each side's peak and starts a shrink at the resolve of the
remove, or of its rank-0 pass when it has one. Of the REBALANCES events of
section Triggers, resolve counts the unlinks and the engine counts each
rebuild as its traversal starts.

Assertions check that no take finds its level without a ready slot, that each
key reaches the writer with its place, that no word is left held at the end
of a traversal, that each level's slot is the key's slot, that the side's
copies equal the side and that a free map's clock gate is open whenever the
map changes.

Timing simplifications
^^^^^^^^^^^^^^^^^^^^^^

The RTL gives every result and every layout of the reference model with its
default options. The testbench's rebuild targets check every status against the
model's streams, and a run with the engine's writes logged showed the same
level and left count for every key of every rebuild (120 rebuilds of
ascending ticks, 120 of descending ticks, 2,960 of the random fills and 21,315
of 66 streams of our own that load 300 levels median first, remove 200 at
random or from the best end, and then add and remove at random, with 62
shrinks, 20 refused adds that passed their check and 15 refusal rebuilds).
The bench's shrink streams also run refused adds while the give-up flag is
set, past the first refusal, with every status as the model's. The RTL's
timing differs from the sequence above in the following ways, and the model's
matching options are given.

=================================================  ===========================  =======================================
Simplification                                     Model option                 Effect
=================================================  ===========================  =======================================
The cancel is taken at resolve and restores        ``early_cancel=False``,      2 more cancelled slots, and a restore
every entry of its cycles                          ``skip_unwritten=False``     of 9 cycles at level 0
The path is searched after the restore, not        ``engine="serial"``          17 slots before the choice
recorded by the trigger's token
The demand is counted one level of a packed end    ``engine="serial"``          ``C`` slots, 1 to 8 for each
a cycle, and checked in the next cycle                                          candidate, and two for the decision,
                                                                                in place of 2 for the whole choice
The census reads every key, ``S + 13`` slots a     ``engine="serial"``          ``S + 13`` or ``2S + 26`` slots in
direction tried, in place of ``2**(6-L) + 9``                                   place of at most 73
for both directions
Every key goes through the delay line              ``direct="never"``           2 slots a rebuild that passes the check
Ingress resumes ``S + 14`` slots after the         ``engine="serial"``          3 slots a rebuild
traversal's first issue, in place of ``S + 11``
A refused add's beat waits for the engine's        none, latency only           a ``full`` beat at most 72 cycles after
decision, and a ``done`` beat for the rebuild                                   acceptance and a ``done`` beat at most
                                                                                244, in place of 17 (below)
The engine waits for the level-7 record when no    none                         one slot for such a rebuild
candidate above level 7 fits
=================================================  ===========================  =======================================

The options are those of the model's ``serial`` variant in ``make -C model
occupancy``, and the model's test ``serial engine`` holds its results to those
of the default options. The variant counts one cycle for the decision, where
the RTL takes two. The RTL's logged engine cycles are one more than the
variant's for every one of the 240 rebuilds of the bench's ascending run and
the 178 of its workload run, so the first rebuild of ascending ticks holds 50
cycles from the cancel, against the variant's 49. The figures below were
counted with the model's decision set to two cycles (``SERIAL_DECIDE`` in
``model/tree.py``), and the model's option and its test count one (section
Open items).

With these options the slots per update, counted as in section Slots per
update, are as follows. The last column gives the rate that the testbench
measured on the RTL for the stream closest to each one, one operation offered a
cycle (``make -f scripts/bench_targets.mk bench-targets``).

==========================  =====  ====  ====  =====  ==========  ============
Stream                      Mean   p99   Most  M/s    Specified   RTL, bench
==========================  =====  ====  ====  =====  ==========  ============
Grid workload               2.27   56    139   441    672         195 to 296
Adds of new ticks                                                 72 to 94
All failing                 3.00   23    23    333    333         339
Refused adds, full side     3.00   23    23    333    333
Ascending ticks             21.26  199   535   47     105         56
Descending ticks            21.26  199   535   47     104         56
Random ticks                42.49  314   569   24     47          28 (fill)
Window of 32 drifting       6.45   86    86    155    260
Window of 128 drifting      9.95   107   463   101    187         not measured
==========================  =====  ====  ====  =====  ==========  ============

The bench's ascending streams run from empty to the first refusal on both
sides, and its workload run has two streams on both sides, so those columns
differ from the model's streams. The grid stream is the grid workload on
both sides. The stream of new ticks loads 128 levels a side, 4 ticks apart,
as medians of halves, and then offers 8,000 operations, each on a random
side: an add of a tick not held, uniform over 512 ticks from the touch on
that side, or a remove of a random held level. A side below 96 levels gets
an add and one above 160 a remove. Its adds land all over the band, and
REBALANCES grows by 3,273 to 3,689 over its 8,000 operations, against 1,177
to 1,285 over the 4,000 of the grid stream. Both rates in the table are of
four seeds. The listed workload run (seed 1) gives 71.5 for new ticks, which
is the figure judged against the 250 asked, and 256.5 for the grid. The
slots of an update split as follows.

==========================  ======  ======  ======  =========  ======  ======
Stream                      Cancel  Choice  Census  Traversal  Writes  Update
==========================  ======  ======  ======  =========  ======  ======
Grid workload               0.21    0.51    0.09    0.09       0.26    1.11
Ascending ticks             2.57    7.37    3.47    3.50       3.27    1.09
Random ticks                4.78    10.92   9.60    10.02      6.09    1.08
Window of 32 drifting       0.81    1.99    0.00    1.12       1.03    1.50
Window of 128 drifting      1.22    3.51    0.02    2.15       1.55    1.50
==========================  ======  ======  ======  =========  ======  ======

The choice column holds the restore wait and the path search, 17 slots a
rebuild, and the two decision cycles, and is the largest difference from the
specified timing. The census
reads a whole side in about 270 slots, so a window of 254 holds about 576 slots
a move. The bench allows 3,400 cycles between two results, more than the
longest hold of one update below, and a drain of 3,400 cycles for each
operation outstanding and one more.

A refused add offered alone, with STATUS reading 0x3, meets nothing in the
queue or the tree, so its latency follows from the engine's states
(``obe_rebuild``). When no subtree of its path fits, the engine does not
start and the ``full`` beat leaves after 15 cycles like any failing update.
Otherwise, counted from the accepting edge:

=====================================================  ==============
Step                                                   Cycles
=====================================================  ==============
Ingress to resolve, as for every operation             13
Engine start, registered at resolve                    1
Wait for the restore of the add's own flush            8
Path search, issue and record down to level 7          9
Wait for the level-7 record when only it fits          ``W``, 0 or 1
Demand counts, one a cycle                             ``C``
Last check and decision                                2
Decision flag, result formatting and result register   3
=====================================================  ==============

The ``full`` beat therefore leaves ``36 + W + C`` cycles after acceptance.
``C`` counts one cycle for each subtree of the path that fits and is not
packed, and one for each level of the packed end of one that is, down to
level 7, so a subtree topped at level ``L`` takes at most ``8 - L``. With all
eight subtrees fitting and packed, ``C`` is at most 36, and ``W`` is 1 only
when the level-7 subtree alone fits, with ``C`` of 1. The ``full`` beat
therefore leaves at most 72 cycles after acceptance.

When the chosen subtree passes the check from the free counts, the decision
flag is also the first traversal issue, and the ``done`` beat comes from the
add's replay after the rebuild. The traversal issues the ``S`` live levels of
the subtree one a cycle and its last take follows its issue by 12 cycles,
``S + 12`` cycles in all. One drain cycle follows, the add issues again in the
next cycle, and its beat leaves 14 cycles after that issue, as for any
operation. The ``done`` beat therefore leaves ``61 + W + C + S`` cycles after
acceptance. That is 64 for a refused add below a dead level-7 node (``W``,
``C`` and ``S`` of 1) and 66 below a hollowed level-6 node (``W = 0``,
``C = 2`` and ``S = 3``), as measured.

``S`` is bounded by the check. A subtree topped at level 1 or below fits with
at most 127 live levels. At the root the layout's new slots at each level
``d`` can be at most one more than the free slots there, so the side holds
at most ``2**d + 1`` less that demand at level ``d``, at most twice the
nodes of level ``d - 1``, and at level 8 at most twice those of level 7.
Counting the demand as the engine does, for every ``S`` from 1 to 255, these
nodes hold ``S`` live levels only up to 147, with a packed layout, and up to 2
without. So ``S`` is at most 147, and the ``done`` beat leaves at most
``61 + 36 + 147`` = 244 cycles after acceptance. The bound adds the largest
``C`` and the largest ``S`` separately, and we have not found a tree that
reaches either. The testbench's ``refused_latency`` run
(``make bench-targets``) measured ``full`` beats at 40 to 53 cycles and
``done`` beats at 64 to 84 over four seeds, and fails on the 19 cycles.

An update that starts the engine holds issue from its own slot to the first
slot in which issue resumes, and every operation behind it waits that long.
Counted in issue slots, one a cycle, from the update's own, with ``W``, ``C``
and ``S`` as above:

==========================================================  =====================
Step                                                        Slots
==========================================================  =====================
The update's own slot                                       1
Slots issued behind it up to its resolve, cancelled         11
Cancel or flush, registered at resolve                      1
Wait for the restore                                        7, or 8 after a flush
Path search, issue and record down to level 7               9
Wait for the level-7 record when only it fits               ``W``, 0 or 1
Demand counts, one a cycle                                  ``C``
Last check and decision                                     2
Census, each direction tried                                ``S + 13``
Subtree given up in both directions, next pick              9
Traversal, first issue to last take                         ``S + 12``
Drain, and the cycle in which issue sees the engine idle    2
==========================================================  =====================

An attach whose chosen subtree passes the check from the free counts
therefore holds ``45 + W + C + S`` slots, and a shrink one slot more when it
waits for its remove's rank-0 pass. A census adds ``S + 13`` when it passes in
its first direction and ``2S + 26`` when it passes only in the second. A
subtree given up costs ``2S + 35`` before the next one is censused, and when
every subtree is given up, the drain follows the last pick in place of the
traversal. A refused add waits one slot more for its restore. When it passes
its check, its replay issues in the slot in which issue resumes, as an
ordinary add, and can itself attach at level 8 and start the engine.

The terms are bounded as follows:

* ``C`` is at most 36, as above. A census runs only when no subtree that fits
  passes the check from the free counts. A level-7 subtree that fits holds at
  most one live level, which its layout keeps in the old top's slot, so it
  always passes. Every census therefore has its candidates at levels 0 to 6, ``C`` of
  at most 35 and ``W`` of 0.
* A subtree topped at level ``L`` fits with at most ``2**(8-L) - 1`` live
  levels, so ``S`` is at most 255 at the root and 127, 63, 31, 15, 7 and 3 at
  levels 1 to 6. A shrink rebuilds a side that holds less than half of its
  peak, which is at most 511, so also at most 255.
* Each subtree is censused at most once, in at most two directions, because a
  subtree given up is marked tried.
* A refused add whose check passes rebuilds at most 147 live levels, as above.

The worst case of each trigger is then:

=======================================================================================  =====
Trigger                                                                                  Slots
=======================================================================================  =====
Shrink after a rank-0 pass, census of 255 levels passing only in its second direction    838
Attach, subtrees at levels 1 to 6 given up, the root's census as in the shrink           1,573
Refused add that ends ``full``, with the same census as the attach                       1,574
Refused add that passes its check and whose replay is that attach                        1,802
=======================================================================================  =====

The attach counts ``31 + 35`` slots to its decision, ``2 * 246 + 6 * 35`` =
702 for the six subtrees given up, ``2 * 255 + 26`` = 536 for the root's
census and ``255 + 14`` = 269 for its traversal and drain. The refused add
that passes holds ``46 + 36 + 147`` = 229 slots until its replay issues, with
``W + C`` at most 36. An entry whose failure mark proves wrong first holds a
flush of 23 slots as a probe and is then issued as the update (section Flush
and replay). One update therefore holds issue for at most 1,802 + 23 = 1,825
slots. The bound adds the largest of each term separately, and we have not
built a tree that reaches it.

An accepted operation waits for the updates ahead of it. The queue counts it
among its 24 outstanding operations, so at most 23 are ahead of it. One more
update can still hold the tree after its entry has left the queue, because an
attach, a shrink and a refused add that ends ``full`` give their beats before
their engine work ends, and the engine serves one update at a time. The
operation therefore waits for at most 24 holds of 1,825 slots. Its own
latency is at most 244 cycles, for a refused add whose check passes, and 23
more when its own failure mark proves wrong. So the latency of an accepted
operation is at most 24 times 1,825 plus 267, which is 44,067 cycles. A book
clear during the wait is not counted.

A monitor of the engine's states, added to the testbench for this count and
not kept, matched these sums at every one of the 11,619 engine starts of the
runs ``ascending``, ``descending``, ``fill``, ``drift``, ``shrink``,
``occupancy``, ``choice``, ``attach``, ``workload`` and ``refused_latency``
(seed 1). The longest hold was 821 slots, an attach in ``refused_latency``
whose census of 243 levels passed only in its second direction, with ``C`` of
21. A refused add that passed its check and whose replay started a census
held 788 slots in all. The longest wait that the bench reported in these runs
is 6,923 cycles from acceptance, on the window of 254 levels drifting, behind
twelve whole-side rebuilds of 576 slots.

Trial synthesis and placement
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``make synth FLOW_THREADS=4`` gives the following, with the area of the nine
macros included as in every row.

=========================================  =======  ==========
Design                                     Cells    Area (um2)
=========================================  =======  ==========
Level-stage parts of the rebuild           46,371   8,807
Whole rebuild (place-rb3)                  63,009   10,821
=========================================  =======  ==========

The rebuild therefore takes about 16,600 cells over the parts in the level
stages, against the estimate of 5,500 in section Cells and the 3,000 asked.
The RTL has 12,451 flops. The first timing cuts of section RTL, in the tokens'
parent fields, the free maps' pending releases and prepared ready slots, and
the layout stages' extra register, take about 2,100 of these cells (place-rb1
against place-rb3). Synthesized alone to generic gates, the layout stages take
about 3,600 cells and the writer about 1,700. The rest is the choice with its
demand count, the census count, the path record and the engine's write port at
each level.

Placement trial place-rb11 reads +7.0 ps at the slow corner after the
placement stage's repair, with no failing endpoint (eight threads). Release
run rel-9 reads -38.7 ps after the tree stage, -13.0 ps after the global
route's repair and +5.4 ps at SS after routing and the ECO. The run record of
the rebuild's timing gives the paths by class for each run.

Open items
^^^^^^^^^^

* The guaranteed occupancy and the lowest refusal found are below the 128
  live levels asked (section Occupancy bound, rows Q1 and E5).
* Ascending, descending and random ticks and a window of 128 that drifts stay
  below the 250 million updates a second asked, even with the specified
  timing. For the first three, no choice of subtree reaches 250 with the
  trigger found in the tree and one take a cycle (section Slots per update,
  row C2).
* The trial synthesis of the rebuild is far above the estimate of section
  Cells and the 3,000 cells asked (section Trial synthesis and placement,
  row E7).
* The RTL's census reads every key, and its engine searches the path after
  the restore (section Timing simplifications). Ascending ticks give 56
  million updates a second on the bench, random fills 28 and the drifting
  window 101. The bench's workload run gives 71.5 to 93.8 million
  operations a second over four seeds for adds of ticks not held over a band
  of 512 ticks at 96 to 160 live levels a side, against the 250 asked, and
  194.6 to 295.8 for its grid stream.
* A refused add with a subtree of its path that fits waits for the engine
  and answers later than the 19 cycles of the Interface note, and the run
  ``refused_latency`` in ``make bench-targets`` fails on it (section Timing
  simplifications).
* The model's serial variant and its test count one cycle for the engine's
  decision, where the RTL takes two (section Timing simplifications).
* An operation waits for every update ahead of it in the queue. With the
  RTL's timing one update can hold issue far longer than in the specified
  sequence, and an accepted operation can wait for 24 such holds. Section
  Timing simplifications derives both bounds, which add the largest terms
  separately and lie well above the waits measured, and the Interface note
  gives them (row C3).
* The rebuild's pipeline model is scaled to three and four levels. It reaches
  no census that gives a subtree up, has no core reset, register port or book
  clear (row E9), and leaves out or does not reach the parts that section
  Partial rebuild lists. The reference model applies each rebuild at once,
  counts slots from the sequence above, and counts a restore from searches
  made on the side as the trigger left it, each alone. Its streams mark the
  operations behind every cancel on that side, and do not follow the stale
  pointers that a cancelled search can meet.

Register port and resets
------------------------

The register domain runs on ``reg_clk`` and passes each access to the engine by
a level handshake. It raises its request level when ``reg_req`` is high and
``reg_ack`` is low, and the level crosses to ``core_clk`` through a two-flop
synchronizer. At the edge that raises the level, the register domain also loads
the address, write flag and data from the ports into registers of its own. The
engine takes them from there at the edge after it sees the level, serves the
access and raises its
acknowledge level, which crosses back through another synchronizer. The
register domain takes the acknowledge at one edge, where it lowers its request
level, raises ``reg_ack`` and loads ``reg_rdata`` from the engine's read data
register. The engine lowers its acknowledge when it sees the request level
fall.

The request level falls with the acknowledge and not with ``reg_req``, so the
engine never sees an access that ``reg_ack`` has answered. A new level is raised
only after ``reg_req`` has fallen, which clears ``reg_ack``, and has risen
again. A requester can therefore keep ``reg_req`` high after ``reg_ack`` and
change the fields, and the access is still served once. The register domain's
copy of the fields changes only when a level rises, and a level rises only
after the engine has dropped the acknowledge of the last access. The engine
takes the copy only while the level is high, so it crosses as qualified data. The engine loads its read data register only when it serves an access,
and the register domain reads it only as it takes that access's acknowledge.

The live-level counts that BID_LEVELS and ASK_LEVELS read are copies kept in
the register port, from registered add, remove and clear events of resolve, so
they follow resolve's own counts one ``core_clk`` cycle later. Resolve's counts,
their peaks and the shrink compare then have no wire to the register port, and
the placer keeps them beside the best-level logic that shares their decision
nets (run place-rb11). Resolve's counts and the copies reset together, since
their resets are loaded at one edge. The one-cycle lag is inside the window in
which a read samples its value (Interface, Register port), because the request
synchronizer alone takes two cycles.

Each reset is synchronous to its own clock and clears its own domain alone.
Neither reset crosses to the other domain. Each domain sees the other's reset
only as a handshake level that falls, through the synchronizer that already
carries that level. While the engine is in reset, its request synchronizer and
its side of the handshake are held idle, so a request waits. While the register
domain is in reset, it makes no request and ``reg_ack`` is low, and a handshake
that the reset cut ends when the engine sees the request fall.

A register reset lowers the request level at edge 0, but the engine can still
take the access at up to three ``core_clk`` edges after that, before its
synchronizer has seen the level fall. The copy of the fields has no reset and
loads nothing while ``reg_rst_n`` is low, so the engine then takes the cut
access's own fields, whatever the requester drives after edge 0. A requester
that is reset with the port drives its reset values from edge 0, and a take
from the ports could write CONTROL with them or land the write on another
register. The next level rises at edge R at the earliest, four ``reg_clk``
edges after edge 0, and the engine has seen the level fall long before.

``core_rst_n`` is registered at the boundary (``obe_reset_retime``), and those
registers are the engine's reset. There are eleven of them, each loaded from
the port at the same edge, so that every copy carries the same reset in the
same cycle: one for ordering and the top, one for the tree, one for the
register port, and one for the free map of each tree level from 1 to 8, whose
clock gates take the reset into their enables. One register for the whole
engine would drive its reset through a long buffer tree into those enables,
which are clocked before the registers (run cts-rb3). The port therefore
reaches eleven registers and no output, and only those registers are held to the port
skew limit on its account. The engine takes the reset one cycle after the port. It resets every
engine register except data registers that are used only under a valid flag or
a presence bit, and the register port's held fields and read data. The held
fields and read data are loaded only when the engine serves an access and are
read only under the handshake, so no output is unknown after a reset. Keeping
the read data out of the reset also lets it hold while the register domain
takes an acknowledge that it saw just before edge 1.

``op_ready`` is the queue's ready register gated by the retimed reset, so it is
low from the cycle after edge 0, and the logic behind it is in reset from edge
1. At edge 0 that logic is not in reset, so an operation accepted there meets
the requirement that no port accepts a transfer while the logic behind it is in
reset. The operation is in flight when the reset takes effect at edge 1 and is
dropped there with every other operation in flight, so it gives no result.
Gating ``op_ready`` with the port as well would make a path from an input to an
output with no register on it.

``reg_rst_n`` is not registered. It reaches no output without a register, and
of the registers that it resets (the request level, ``reg_ack``, ``reg_rdata``
and the acknowledge synchronizer) all but the synchronizer are reached from
``reg_req`` as well. They run on ``reg_clk``, whose port skew window is ten
times that of ``core_clk``, so a retiming register would gain nothing there.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

Edges are counted from edge 0, the first edge at which a reset is low. The
engine's registers clear at edge 1 of a core reset and the register domain's at
edge 0 of its own, so the minimum lengths in the Interface note come from the
handshake.

* A core reset must last until the register domain has let go of any
  acknowledge that it saw before the reset. The engine's acknowledge falls at
  edge 1. A ``reg_clk`` edge just before that can still sample it, and the
  register domain takes it two ``reg_clk`` edges later, up to 21 ns after edge
  0, where the request level falls. The engine's request synchronizer is held
  in reset up to edge N of an N-edge reset and samples the level first at edge
  N + 1. A level still high there would be served again after the reset had
  undone the access, and the read data would be reloaded while ``reg_rdata``
  takes it. Edge N + 1 must therefore come later than 21 ns plus the
  clock-to-output delays of the two flops, so N must be at least 21. The 40
  edges specified keep the first sample 19 ns clear, nearly two ``reg_clk``
  cycles. An access whose acknowledge was not taken keeps its level high and is
  served after the reset, as intended.
* A register reset must make the engine see the request fall and drop its
  acknowledge before the acknowledge synchronizer leaves reset. The engine
  needs three ``core_clk`` edges for this, or four when the first synchronizer
  flop resolves late, so one ``reg_clk`` cycle would do. Four are specified so
  that both resets need the same 40 ns.

Handshake model
~~~~~~~~~~~~~~~

The handshake is checked in a Murphi model of its messages with four accesses
and up to two resets of each domain. It holds every flop of the handshake and
both resets, and its requester may keep ``reg_req`` high after ``reg_ack`` for
any number of edges. The engine's take and its decode state are one step, and
the clock edges come in any order. It checks that the engine takes the
fields only while the requester holds them, that it never serves an access
while the register domain is taking an earlier acknowledge, that a write is
served twice only across a core reset that undid the first, that a read returns
its own data, that ``reg_ack`` is low in a register reset and that every access
ends. It passes in about a second with the core reset of the specified length
and with the shortest one below.

The model has no time between edges. A core reset is given as the number of
``reg_clk`` edges that it spans after the acknowledge falls, three for the 40
edges specified, and the fields of an access cut by a register reset stay as
they were until the engine's synchronizer has seen the level fall, as the
register domain's copy keeps them. The clear's wait and the
register values are left out.

Each choice of the design and each rule for the requester was flipped once,
and each flip gives a counterexample:

* A request level that falls with ``reg_req``. The requester keeps ``reg_req``
  high after ``reg_ack``, a core reset comes, and the engine serves the access
  again from fields that are no longer held.
* Fields that change as a register reset starts, as a requester reset with
  the port lets them go when the engine takes them from the ports. The engine
  takes the access from the changed fields after that, which is why the
  register domain keeps its own copy.
* Read data cleared by the core reset. The register domain takes an
  acknowledge seen before edge 1 and loads the cleared data.
* A requester that keeps ``reg_req`` high through a register reset. The access
  is raised again after the reset, and a write is served twice.
* A core reset that spans one ``reg_clk`` edge after the acknowledge falls. The
  engine serves the access again while the register domain takes the earlier
  acknowledge. With two edges the model passes, which is the 21 ns bound above.

Clocks, test and power
----------------------

* ``core_clk`` enters at the middle of the south edge. Above the leaf buffers
  its tree runs on M6 and M7 only, on wires of the minimum width (0.032 um)
  with twice the minimum spacing (0.064 um). The kit allows these layers no
  wire of twice the minimum width, and its next legal width (0.16 um) asks
  0.072 um beside it, a gap that the detailed router neither keeps nor checks
  (run record "Spacing beside the trunk wires"). The macros' clock pins are
  sinks of the register tree, each on a copy of the nearest flop leaf's buffer. The
  banks of levels 7 and 8 read into each other's write data, so a level's
  bank buffers (BUFx12f) hang from one level buffer at the banks' centre,
  and the latency that all but the last stage share is taken off their paths
  by the derates only once. On separate branches the level-8 banks would
  share 117 ps of about 300 ps and lose 53 ps to the derates (rel-13).
* ``reg_clk`` has its own small tree by the same rule.
* Clock gates are ICG cells behind the clock-gate wrapper, with ``scan_en`` as
  test enable. Before the tree is built, each gate is copied so that every
  copy clocks at most 16 sinks, and the copies hang from the leaves of the one
  tree like flops. A gate with a gated tree of its own below it would share
  only the port with the ungated flops, and the long-life derates on about
  370 ps of clock path would then take about 75 ps from every path between
  them (runs cts-rb11 and cts-rb15). After routing, the ECO splits a gate's
  leaf that reads over 66 ps at SS by position, in halves and then until the loads of a
  group span at most 20 um, and gives each further group a copy of the gate,
  since a copy's 16 sinks can lie spread along the notch. A leaf over 66 ps
  gives its slow registers and gates to new buffers, in groups of at most 12
  loads within 20 um, and keeps its buffers and macros; a leaf driver smaller
  than a BUFx8 is sized up to one instead. A group whose centre lies more than
  30 um from the leaf's driver has its buffer halfway between them, so that
  the long wire is cut in two, and a leaf that keeps slow loads after its
  split has its driver sized up to a BUFx12. A second ECO pass splits the
  leaves that the first pass's gate copies slowed, and a third repairs on the
  extracted wires of the second. Every pass sizes up a clock buffer whose own
  output reads over 75 ps at SS, since the timer can read a driver's output
  slower than any of its loads. The third splits nothing, and also sizes up
  the buffer that drives any clock net with a load still over 75 ps. A driver
  takes the first larger size of its flavor that brings its output and loads
  to 75 ps or under, or the largest, a BUFx16f. In the first and second passes, a net above
  the leaves whose slowest load reads over 75 ps at SS gets a copy of its
  driver on the same input for its loads over 70 ps within 30 um of the
  slowest, since a buffer in front of them would delay their branches by a
  stage. One BUFx12 with 19 loads on 172 um gave 83.2 ps (rel-9).
* A leaf buffer's size is chosen for its sinks' latency among those that keep
  its sinks' clock slew at most 66 ps at SS and its own output at most 75 ps.
  A macro's two clock pins load 50 fF; routed, a BUFx8 gives them 66 ps and
  its own output 87.5 ps, a BUFx12f 46.8 ps and 61.5 ps (rel-20). A
  leaf left early has the delay buffer that drives it alone sized for its
  target, and a macro leaf still more than 8 ps early takes a second delay
  buffer and a faster leaf. The banks of one level are balanced as one group
  at their level buffer, so every delay buffer in front of them is shared,
  and their bank buffers keep their size.
* Useful skew follows the tree stage's setup repair. A flop whose data pin
  misses setup at SS takes its clock one delay buffer (a BUFx4, about 24 ps
  at SS) later when every path from it keeps 45 ps of setup at SS and its
  data pin 25 ps of hold, with at most 16 clock pins on one such buffer and
  up to three rounds. The tree repair does this before its hold repair, and
  the routing stage again on the tree repair's result before the global
  route. There a flop that launches a miss also takes its clock from the
  input of the first buffer up its clock path, through its clock gate, when
  every flop and gate below that buffer keeps 45 ps of setup at its data or
  enable pin and 10 ps of hold on the paths from it, none of them captures a
  miss and no macro is below; a delay buffer left without loads is removed.
  The ECO's hold repair after routing mends the hold that this takes.
* ``scan_en`` is static in both modes. The functional mode holds it low and
  the shift mode holds it high, so no mode times it. The flow repairs setup
  with it low and hold with it free, so that the shift paths into the scan
  inputs get their hold buffers.
* Full scan uses SDFH flops, which have only QN, so chains invert. Eight chains
  run on ``core_clk`` and one on ``reg_clk``. Synchronizer flops stay off the
  chains. The flops of each clock gate stay together on a chain, in serpentine
  order, so that a shift path changes clock subtree only between gate groups.
  Subtrees of different gates differ by over 100 ps, and chains by location
  alone would need 11,749 hold buffers.
* LVT is the main flavour. SLVT is used only where a path needs it, at most 25%
  of cells. On the routed database, the ECO gives every cell on a path within
  3 ps of a setup miss at SS its SLVT twin, registers included, since the
  flavours share footprint and pin shapes. Before that, in the second and
  third passes, a delay buffer on the launch clock of a setup miss is taken
  out when every register and gate below it keeps 45 ps of setup and no
  register of a miss captures below it. The tree stage's balance puts delay
  buffers in front of some gates, and two of them lie on the launch clock of
  the level-3 stage's decision register, which launches the worst paths of
  rel-8.

Floorplan
---------

The outline is an L: a bounding box W by H with W = 1.4 H, less a north-east
notch W/3 wide and 0.4 H tall that is kept for the feed decoder. The notch
holds no row, cell, pin or wire of ours. The die is drawn rectilinear, and the
notch also carries a placement blockage and an obstruction on every metal
layer, for the tools that read only the bounding box.

Synthesis keeps the level-8 unit as a module of its own and flattens the
rest. Mapped with the whole block, the unit's loop from a bank's read data to
the banks' write data missed setup by 44.35 ps after placement (rel-13). Other
units kept as modules leave registers that the comparison with the RTL cannot
pair, because the flat part merges registers across them.

We size the outline from the synthesized netlist. Each flop that scan will
replace is counted at its SDFH size, so the cells come to 7,993 um2. The nine
macros add 2,434 um2 (two of 8.36 by 28.0 um and seven of 8.36 by 33.6 um). At
52% the L core must hold 20,021 um2. The L is 13/15 of its bounding box, so with
a margin of 1.08 um (four rows) round the core the box is 182.8 by 130.7 um and
the notch 61.0 by 52.4 um, with its inner corner at (121.8, 78.3) um.

The macro chain stands on the core's south edge and runs west from below the
notch in level order, so the data flow runs from ingress at the notch to the
result port at the west edge without crossing the L.

* A 12 um channel separates the notch's inner edge from the first column. The
  east leg below the notch joins the rest of the core only across that edge,
  and below M6 a column there would leave it 19 um of the edge's 78 um.
* L4 sits on L5, 2.16 um apart, with a 17 um channel.
* L6 follows with a 14 um channel.
* L7's two banks are stacked, with a 10 um channel.
* L8's four banks form a 2 by 2 block, an east column in R0 and a west column in
  MY, facing one 10 um channel.

The five columns and five channels take 104.9 of the 120.7 um of core west of
the notch, which leaves 14.8 um at the west edge, below the macros' top, for
resolve, result and the result pins. The rows above the macros are open
across the whole width. Every macro has a 1.08 um keep-out. The channels are sized from
their stages at 52% plus about five hold buffers for each macro input, and
measured 0.54 to 0.66 dense after the first placement.

Pins
~~~~

* Ingress: ``op_data[0]`` to ``op_data[63]``, then ``op_valid`` and ``op_ready``,
  alternate between the notch's two inner edges. Even places go up the west
  edge on M4 and odd places east along the south edge on M5, both outward from
  the inner corner, 33 on each edge at 1.2 um. Distance from the corner then
  rises with bit index on both edges.
* Result: up the west edge on M4 at 0.99 um, ``res_valid`` first, nearest the
  south-west corner, then ``res_data`` in bit order.
* South edge on M5: the 19 test pins at 0.96 um around 0.3 W, ``core_clk`` at
  the middle with ``core_rst_n`` beside it, and the 81 register-port pins at
  0.86 um from 10 um west of the notch to the east end.

Power grid
~~~~~~~~~~

* M1 and M2 rails.
* M5 straps 0.216 um wide, in pairs every 5.4 um, so that each stack to M8 has
  three columns of cuts.
* Over each macro, four M5 pairs 0.216 um wide every 2.16 um, centred on the
  macro, joined to its M4 supply rows and to the M8 pairs above them. Each
  macro draws about 8 mA a rail, which the one core pair over it could not
  carry.
* M8 straps 1.6 um wide, in pairs every 10.8 um.
* M9 straps 1.6 um wide, in pairs every 7.14 um (seven to a bump pitch of
  50 um), with VDD on the VDD bump columns and VSS half a pitch east, so each
  16 um pad lands on three straps of its own net. M9 straps are the power
  pins.
* Via stacks from M5 to M8 at a 0.08 um cut pitch, four rows of cuts at each
  crossing, and 0.114 um from M8 to M9. A stack as tall as the M8 strap would
  close every M6 track in that strap's rows, and over a macro M6 is the only
  layer for east-west wires.
* M6 and M7 carry only the via stacks, and are kept for signals and the clock.

Units
-----

=================  ============================================================  ======================
Unit               Job                                                           Module
=================  ============================================================  ======================
Ordering           Ingress register, queue, issue, hazard check, speculative     ``obe_order``
                   best, rank-0 passes, flush and replay, resolve, best bid
                   and ask, result formatting and result register
Tree               Levels 0 to 8 of both sides, free maps, bypass, undo logs     ``obe_tree``
Rebuild            Unlink, side counts, subtree sizes and fit flags in the       ``obe_tree``,
                   level stages, triggers and the refused add's beat at          ``obe_resolve``,
                   resolve, path record, choice, census, traversal, layout,      ``obe_rebuild``,
                   takes and held words                                          ``obe_rebuild_layout``,
                                                                                 ``obe_rebuild_writer``
Register port      reg_clk interface, request and acknowledge crossing,          ``obe_registers``
                   control, status and counters
Wrappers           SRAM, clock gate, synchronizer                                ``obe_sram``,
                                                                                 ``obe_clock_gate``,
                                                                                 ``obe_sync``
=================  ============================================================  ======================
