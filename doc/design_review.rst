Design review
=============

The plan was reviewed against the requirements before any design work, by
working concrete cases through it. Each fault found is kept here with its
failing case, its severity, the fix or the reason for none, and the test or run
that covers it. Rows R1 to R9 come from the review of the plan, rows Q1 to Q5
from a second review of the plan, and rows D1 onwards from our own work. Rows
C1 to C11 come from a review of the next architecture change (the partial
rebuild, failure marks for failed updates and a registered core reset), whose
reviewer ran the reference model as a black box. Rows E1 to E10 come from a
review of the guarded in-place rebuild that replaced the scheme of C1 to C5.
Its reproducers ran against the reference model and are now model tests with
the fixed outcome. Its searches are kept in ``model/review``.

The guarded rebuild is now built in RTL. The testbench plays the reference
model's streams on it and checks every status, first refusal and REBALANCES
count against them, so most rows of the rebuild name a stream. Where a row
asked for a case that no test runs yet, the row says so. The engine's timing
is slower than the specified sequence (specification, section Timing
simplifications), and the rows on rates and latency give the RTL's figures.

Testbench runs are named by their plusargs (``+test=NAME``). The twelve listed
runs are the sign-off bench, and ``make bench-targets`` also runs most of the
model's streams and ``refused_latency`` on their own. A stream is named by its
file in ``tb/targets``, its side and its number, as the bench prints it
(stream ``shrink`` ask 0).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - An add that finds an empty child attaches only at resolve. A remove of
       the same tick, or an add of the neighbouring tick, 1 to 9 - L cycles
       later sees no child, returns ``missing`` or overwrites the pointer and
       leaks a slot.
     - high
     - The level stage takes the next free slot from a ready register and
       writes the pointer in its own node write. The next level's stage
       writes the new node. Nothing attaches at resolve.
     - ``attach`` run: add then remove, and add then neighbouring add, at
       gaps 1 to 10 and every level. Protocol model.
   * - R2
     - The best is known at issue only after resolve. A new best ask removed at
       once is reported after it is gone, and a sweep of three best asks
       reports the wrong one. A remove of the best with a step holds five slots.
     - high
     - Speculative best at issue, restored by a flush. A rank-0 pass in the
       next slot after every remove of it, or while it is unknown. Best at
       resolve in issue order. The pass counts in the four-slot budget.
     - ``best`` run (flicker, sweep of several best levels). ``workload`` run
       with removes of the best.
   * - R3
     - Rotation slots were taken right after the update, before the step or its
       key was known. A key rotation through the root moved a pivot under
       younger adds.
     - high
     - Steps decided at resolve, never changing a result. Validator then
       writer, all or nothing, undone by a flush. At most two levels deep
       below the top, no key rotation through the flop levels.
     - Protocol model with one step. ``random`` run checking every rank.
   * - R4
     - An 8-bit pointer at level 7 has no free code for "no child". An add
       below a level-7 leaf follows a stale pointer into another parent's node.
     - high
     - Child-present bits. Left counts of 9 - L bits.
     - ``attach`` run: add under a level-7 leaf while level-8 slot 0 of that
       side holds another parent's node.
   * - R5
     - A remove of an absent tick lowers counts on its way down. A younger
       query reads them, or a refused add wraps the root's count.
     - high
     - Flush of every younger micro-operation on ``duplicate``, ``missing`` or
       ``full``, undo from the level logs youngest first, replay from the
       queue. Counts one bit wider.
     - ``failures`` run: failing updates followed by queries, adds and
       removes at every gap. Protocol model.
   * - R6
     - After a balanced load of 511 and removal of the 255 levels nearest the
       median, the dead inner nodes cannot be reclaimed and a new price is
       refused at 256 live levels.
     - medium
     - Refill of a dead node from its leaf child. The guaranteed occupancy is
       the worst case found by search in the model.
     - Reference model search. ``drift`` run printing the occupancy at the
       first refusal.
   * - R7
     - ``op_ready`` is high in the first cycle of ``core_rst_n``, so an add
       accepted on the reset edge is lost.
     - medium
     - First fixed by gating ``op_ready`` with ``core_rst_n``. That made a path
       from an input port to an output port and put every register on the reset
       among the port registers (port skew, run ``full_r``), so the engine reset
       is now registered at the boundary, in eleven copies loaded at the same
       edge. ``op_ready`` is low from the
       cycle after edge 0 and the logic behind it is in reset from edge 1. An
       operation accepted at edge 0 is taken by logic that is not in reset, is
       in flight when the reset acts and is dropped with the rest, as the
       interface's reset table states. Specification, no RTL change (row C6).
     - ``resets`` runs: an operation offered only in the cycle in which the
       port falls gives no result, a beat shown in that cycle is scored, and
       the first acceptance lands at R+1.
   * - R8
     - One feed point a bump, 50 um apart, gives 2.4 to 3.7% static drop
       against 2%.
     - high
     - Feed points spread over each 16 um bump pad, an M8 strap pair over each
       macro's supply rows, and the 2% split as 1% above M5 and 1% below.
     - ``signoff`` ir on the first routed database.
   * - R9
     - Six-micron channels cannot hold a level stage and about five hold
       buffers for each macro input.
     - medium
     - Channels sized from their stages at 52%: about 17 um for L4 and L5, 14
       for L6, 10 for L7 and L8.
     - Placement density per channel in the floorplan check, and the run record
       of the first placement.
   * - Q1
     - Flop levels are never rebalanced, so a drifted book fills one level-4
       subtree and is refused at about 31 live levels.
     - high
     - Not fixed. The reference model shows that the case is worse than
       stated: a drifting window of 32 or more levels is refused at 16 live
       levels even with steps at the flop levels, and an atomic key move
       through flop-level nodes lifts only windows of up to 8. The partial
       rebuild, now built in RTL, moves windows of up to 254 levels without a
       refusal. The reference model gives a window of 32 at 260 million
       updates a second, but a window of 128 only at 187 million and ascending
       ticks at 105, against the 250 of the four-slot budget, and the RTL is
       slower (row C2). Its guaranteed occupancy is 30 live levels by
       argument, and the lowest refusal found is at 70. Open.
     - Reference model occupancy search. The ``occupancy`` run plays the
       model's streams on the RTL: windows of 128 (10,000 moves, stream
       ``drift`` ask 128) and 254 (100 moves, bid 254) with no refusal,
       snapshots of 32, 64 and 128 loaded outward and moved 300 ticks, and a
       balanced 255 moved to its refusal, each first refusal as the model's.
       ``FIGURE drift_mops`` is 100.8 for the window of 128. The lowest
       refusal on the bench is 94 (row E5), so the 70 found and the 30 argued
       rest on the model.
   * - Q2
     - A run of removes of absent ticks flushes once for every remove, about
       twenty slots each, so the rate falls to about 50 million a second.
     - medium
     - Cancelled updates finish their search without writing, a failing
       search marks its queue entry, and a marked entry is replayed as a probe
       that changes no count and gives its result from its own search. One
       flush now passes about eleven failures, about 330 million a second.
     - ``failures`` run (burst of 160 removes: 365 M/s on the frozen RTL,
       was 51 M/s), and the stream ``failing`` ask 0 of 1,000 removes of
       absent ticks, held to 90% of the model's rate (``FIGURE failing_mops``
       339 on the rebuild's RTL); the pipeline model with every guess of a
       cancelled search (``pipeline_any_guess``) and the four must-fail
       variants of the probe rules.
   * - Q3
     - A book clear during traffic has no defined order against queued and
       in-flight operations.
     - medium
     - Clear is an ordered event: issue stops, issued operations and steps
       finish, both sides are emptied, and the remaining queued operations
       issue on the empty book. The write is acknowledged after the clear.
     - ``registers`` run, clear during traffic, every result checked against
       one of the allowed orders.
   * - Q4
     - An add or change with quantity zero makes a dead node with counts that
       call it live.
     - medium
     - Both give ``bad`` and change nothing, decided at issue.
     - ``operations`` run, both opcodes with quantity zero.
   * - Q5
     - A queue of 16 at a latency of 19 accepts a stream of queries at 0.84 a
       cycle.
     - medium
     - The queue depth must be at least the latency plus the two cycles from a
       freed entry to ``op_ready``. At 14 cycles that is 16, and the depth is
       24.
     - ``queries`` run: one query accepted every cycle.
   * - D1
     - A step frees its slot one cycle after the write that unlinks it. An add
       issued right after the writer finds the pointer cleared and no free
       slot below.
     - low
     - The tree refuses such an add with ``full``, so no state is lost. The
       cleaner fix, releasing the slot with the unlinking write, is built with
       the partial rebuild, which has no steps. The parent of an unlinked
       node releases its slot in its own write (row E1).
     - Protocol model variant, and ``rebuild_free_at_own_stage`` of the
       rebuild's model. The ``best`` run adds a new best below the same
       parent two or three slots after the unlink of the one before (both
       sides flickering, quote flicker), and the ``failures`` run unlinks a
       level-7 leaf of a full level, follows it with a failing update at gaps
       1 to 20 and adds it back. No bench case adds below the parent at every
       gap after the remove.
   * - D2
     - An operation of the other side between the two writers of a rotate can
       flush and undo the second writer while the first stays.
     - high
     - Nothing issues between the two writers of one step.
     - Protocol model variant. The assertion went with the rotation engine,
       and the partial rebuild has no rotate.
   * - D3
     - An undo write that does not refresh the macro bypass hands a replayed
       add the word that was undone.
     - high
     - Every macro write, undo and step writes too, replaces the bypass entry.
     - Protocol model variant; ``failures`` run.
   * - D4
     - A rank-0 pass counted only from its own issue lets a remove of the
       best slip through without a pass.
     - high
     - A pass counts from the issue of its remove.
     - Protocol model variant; ``best`` run with three removes of the best.
   * - D5
     - With the side held between validator and writers as planned, a rotate
       holds six issue slots and a reclaim after a remove of the best five,
       against the four that 250 million updates a second allow.
     - medium
     - Not fixed. The ``workload`` run measures the sustained rate with
       rebalancing. Open.
     - ``workload`` run, ``FIGURE update_mops``.
   * - D6
     - A register write whose handshake ``reg_rst_n`` cuts can be served twice
       if the requester keeps ``reg_req`` high through the reset.
     - low
     - The interface requires ``reg_req`` low while ``reg_rst_n`` is low.
     - Message model variant; ``registers`` run.
   * - D7
     - The L4 and L5 column stood at the notch's inner edge. The east leg joins
       the rest of the core only across that edge, and over the column's 58 um
       only M6 carries east-west wires, so global route overflowed there (763
       gcells on M6).
     - high
     - The macro chain stands 12 um back from the notch.
     - Run records of route-1 and route-2 (``runs/route_congestion.rst``).
   * - D8
     - Scan chains that ran by location alone joined flops of different clock
       gates, whose subtrees differ by over 100 ps. Hold repair put 11,749
       buffers on the scan inputs and the core reached 67%.
     - medium
     - Chains follow clock-gate groups in serpentine order. The tree stage then
       needed 1,873 hold buffers.
     - Run cts-3; the scan shift simulation on the final netlist.
   * - D9
     - Each M5 to M8 via array was as tall as the M8 strap, so every M5 strap
       over a macro closed all M6 tracks in the strap's rows. Over a macro no
       other layer carries east-west wires.
     - high
     - Four rows of cuts in each M5 to M8 array.
     - Global-route probes on cts-3 (``runs/route_congestion.rst``); static
       IR drop at sign-off with the smaller arrays.
   * - D10
     - ``core_rst_n`` gated all 128 bits of ``res_data``, which put the reset
       port's budget and the result port's budget on one path of 128 loads
       (-70 ps at placement, run ci-1).
     - medium
     - Only ``res_valid`` is gated, now by the registered engine reset. The
       interface lets ``res_data`` hold the dropped beat in the first cycle of
       a core reset.
     - ``resets`` runs, which check ``res_data`` in every other reset cycle;
       setup at sign-off.
   * - D11
     - A level-8 reclaim step that the rotation engine drops while busy leaves
       a dead level-8 leaf, which refused every add that reached it, even with
       no live level on the side.
     - high
     - An add that needs a child of a dead level-8 node takes the node over.
     - ``resets`` run with seed 2.
   * - D12
     - A register reset that cuts an access can let the engine take a wrong
       address or write. The engine reads ``reg_addr``, ``reg_write`` and
       ``reg_wdata`` straight from the ports and can still take the access up
       to three ``core_clk`` edges after the reset lowers the request level. A
       requester that drops the fields at edge 0 of ``reg_rst_n`` can then have
       a write land on another register, for example a book clear. Found while
       the handshake of C8 was written into the message model, which had
       assumed a latched copy of the fields.
     - medium
     - Done. The register domain loads the write flag, the word address and
       the two data bits that CONTROL uses into 13 registers of its own at
       the edge that raises the request level, and the engine takes the
       fields from them. The copy has no reset and loads nothing during a
       register reset, so a cut write lands with its own fields or not at
       all. The interface's rule for the requester is removed, and the
       qualified crossing starts at the copy.
     - Message model variant with the fields dropped at the cut fails (the
       engine serves a request whose address is no longer held). The model
       was not rerun, since it already held the fields as the copy now does.
       ``registers`` run with seed 2: no write cut by a register reset lands
       wrong. The crossing check passes on a synthesized netlist with the
       copy as the qualified source.
   * - D13
     - A bypass entry left by a restore skips a release. Root 5 has dead
       level-1 nodes 2 above 3 and 7 above 8. An add of 4 is refused at node 3
       and a younger change of 3 wrote level 2. The restore writes node 3's
       old word back, which loads the bypass entry with that slot. The level-1
       subtree is then rebuilt, its traversal finds the slot in the entry,
       takes the node from there as a second pass, and never releases the
       slot, which leaks. Found by the rebuild's pipeline model.
     - medium
     - The old-node entries are cleared at step 2 of the sequence, with the
       held-word flags, so only a traversal read loads them (specification,
       section Partial rebuild). Built in RTL.
     - Variant ``rebuild_stale_entry`` of ``model/rebuild.m`` fails with "old
       node never read by the traversal"; the model's default clears the
       entries and passes. No bench case builds this book, and the model's
       streams have no changes.
   * - D14
     - Ingress resumes one slot early after a rebuild whose top is at a macro
       level. In the book of D13, the refused add's rebuild writes the new
       top at level 1, and its second pass, issued in the slot that the
       reference model counts (the write cycle less one less the level),
       addresses level 1 at the edge where that write lands. It reads the old
       word and follows a pointer to a released slot. Found by the rebuild's
       pipeline model.
     - medium
     - The resume slot is at least the write cycle less the level, one slot
       later than the reference model counts, and flop levels are unchanged.
       The bound of 12 slots holds. The reference model now counts the later
       slot, and its figures are given with it. Built in RTL, which resumes
       three slots later still (specification, section Timing
       simplifications).
     - Variant ``rebuild_early_resume`` of ``model/rebuild.m`` fails with
       "search reads a free slot". The reference model's test of the resume
       after writes fails with the earlier rule. The bench's streams issue
       their queued operations at every resume, each status checked, but no
       case builds the book of D13.
   * - D15
     - An attach's own level-8 write refills the level-8 entry after the
       cancel has cleared it. Below a dead root 3 with live 1 and 5 at level
       1, a remove of 1 and its rank-0 pass are followed by an add of 4, which
       attaches below 5. No level has an entry to restore, so every old-node
       entry is cleared at the cancel, and the add's write of its new node
       lands at the end of cycle 0 and loads the level-8 entry with its slot.
       The traversal of the whole side reads 4 first, finds the slot in the
       entry and never releases it. Found by the rebuild's pipeline model.
     - medium
     - The entry of a level with nothing to restore is cleared at the end of
       cycle 0, after the attach's own write (specification, section Partial
       rebuild). Built in RTL.
     - Variant ``rebuild_entry_at_cancel`` of ``model/rebuild.m`` fails with
       "old node never read by the traversal"; the default passes. No directed
       bench case follows a remove of the best at once with an add that
       attaches where no level has an entry to restore.
   * - D16
     - The restore that passes over entries without a write also passes over
       a change of the side count. In the side with root 2 and 3 at level 1,
       adds of 7 and 8 come back to back. 7 attaches below 3 and cancels 8,
       which had raised the side count at level 0 but written no node there,
       because it turns right at the root. The entry is passed over, the side
       keeps a count of 4 with 3 live levels, and the replay of 8 leaves 5.
       Found by the rebuild's pipeline model, which logs the side count with
       level 0.
     - medium
     - Level 0 passes over an entry only when the side count is also
       unchanged (specification, section Partial rebuild, step 2). Built in
       RTL.
     - Variant ``rebuild_count_passed_over`` fails with "idle trees hold
       exactly the reference book"; the default passes. In the ascending ask
       stream and the descending bid stream of the ``occupancy`` run, the
       adds cancelled behind every attach trigger turn right at the root,
       and the sweep at the stream's end queries every rank and two past the
       end.
   * - D17
     - The rule for an update older than an attach covers a failure only.
       Such a remove can also start a shrink at its resolve, one cycle after
       the attach's cancel (root 4 with 2 and 6 at level 1 and a peak of 5, a
       remove of 6 and an add of 1 in the next slot), and the engine then
       holds two triggers. A refused add older than the attach flushes 12
       slots, which leave the engine's first micro-operation, in slot 2,
       running, and a traversal read releases its slot.
     - medium
     - The engine drops the rebuild at the older update's resolve, before its
       first issue, and a shrink's cancel restores as a flush does, its own
       entry kept (specification, section Partial rebuild). Built in RTL.
     - Configuration ``rebuild_older_shrink`` passes and reaches the shrink
       after the attach's cancel. The model flushes a refused add one cycle
       early, so the slot-2 case of a refusal is argued, not modelled. No
       directed bench case puts an attach right behind a remove that shrinks
       or a refused add.
   * - D18
     - STATUS can read 0x2, engine idle with the queue not empty. The idle
       bit was registered again from the queue's registered empty bit, so it
       fell one cycle after the edge that accepted an operation into an empty
       queue, and a read sampled in that cycle returned 0x2.
     - medium
     - Bit 1 is the queue's empty bit ANDed with a register of the tree's
       idle and not-busy terms, so it falls with bit 0.
     - ``registers`` run with seed 2: none of 540 STATUS reads is wrong,
       where the RTL before read 0x2 nine times.
   * - D19
     - Counts wrap in flight. Level 0 raises the side count of a full side to
       512, which 9 bits held as 0, and the adds behind a refused add then
       found a subtree that fits, went unmarked and flushed one by one on
       replay: 43.5 million results a second for adds to a full side. Left
       counts of levels 7 and 8 wrapped the same way under adds that go
       left, and removes took any count below zero, where it read as large.
     - medium
     - Each count holds the 10 - L changes that can wait for one flush at
       level L, both ways, and is read as negative when its two top bits are
       set. The side counts and sizes take 10 bits and the left counts of
       levels 5 to 8 take 5, 4, 4 and 3 (specification, section Counts in
       flight).
     - ``failures`` run: adds to a full side, and adds beyond the edge of
       each side at its first refusal, give 333.3 million results a second,
       where the RTL before gave 43.5, 240.1 and 240.1.
   * - C1
     - The 32-key pool fills and the engine stops. Ask side, adds of ticks 1
       to 256 in order, then removes of 1, 256, 2, 255, and so on to 64, 193,
       and then 65. The last remove leaves 127 of a peak of 256 and starts a
       shrink rebuild of 256 old nodes. The model reports 38 keys held at once
       and 82 slots of waiting writes (287 slots in all). With 1,500 random adds
       (471 live) and removes from both ends it reports 65 keys held. By the
       specification's own accounting, more than 16 keys means that a write is
       waiting for a slot that only a later traversal read can free. Reads stop
       when the pool is full, so no slot is ever freed, ``op_ready`` stays low
       and only a core reset ends it (see C5). The stated bound of 23 and the
       model's own 30-second buffer search (20 keys) miss this case because
       they never remove levels from both ends of a large side.
     - high
     - None that we can show to be sound. The only bound that holds by
       construction is the subtree's live size, up to 255 keys, which is far
       too large for flops and cannot be a tenth macro. The rebuild needs a
       write order that can never wait on the traversal, or a proven bound
       with a pool of that size. Until then the specification must say that a
       shrink rebuild can stop the engine.
     - Model test ``held bounds``: the sequence above, and 1,500 random adds
       followed by removes from both ends, hold at most the bound of the
       guarded rebuild, and no take finds no free slot. The ``occupancy`` run
       plays the sequence above (stream ``shrink`` bid 1, from tick 20001)
       with every status and REBALANCES checked and every rank swept after
       it, and the RTL asserts that no take misses its ready slot. The random
       sequence runs in the model only.
   * - C2
     - Insert and delete throughput falls below the required 250 million a
       second whenever rebuilds run. Adds of ask ticks 1 to 256 in order hold
       4,020 slots for 257 adds (64 million a second, model). Random ticks give
       39 to 40 million, and a 32-level window that drifts gives 163 million. The
       ninth of nine ascending adds alone holds 1 + 49 slots, against the
       requirement's four. The interface (section Timing) still promises 250
       million a second or more with rebalancing included. The bench
       ``workload`` run never attaches at level 8, so it measures 998 million
       and cannot see the engine.
     - high
     - No fix within the constraints. With the later choice and timing rules,
       the path release and the choice by fill on the edge path, the
       reference model gives ascending ticks 105 million a second, descending
       104, random 47 and a window of 128 that drifts 187. A window of 32
       gives 260, the mixed workload 672 and failing updates 333. For
       ascending, descending and random ticks the bound of
       ``model/review/rate_bound.py`` shows 250 unreachable for any choice of
       subtree and layout. Ascending adds from empty to 256 levels hold at
       least 1,268 engine slots with the 14 fixed slots of a rebuild, which
       is 168 million a second, and only 3 fixed slots, with the trigger and
       its subtree known at issue, would give 251. Random ticks attach at
       level 8 at least 79 times on the way to 256 levels, and with 17 slots
       or more for each of those triggers they stay at or below 160 million.
       The window of 128 has no bound, and an ideal run without cancelled
       slots and choice cycles gives 242. The four streams are listed as
       misses against the requirement in the specification (section Partial
       rebuild, Slots per update), and the miss stays open (it replaces D5
       and Q1). The interface Timing bullet now gives the RTL's rates.
     - Model ``occupancy.py`` slot table and ``model/review/rate_bound.py``.
       On the RTL the ``occupancy`` run gives ``FIGURE ascending_mops`` 56.2
       and ``drift_mops`` 100.8 (window of 128), the ``random`` run
       ``fill_mops`` 27.7, each beside the model's rate, and the ``workload``
       run ``update_mops`` 254.5. The workload now adds in short runs, so
       that it takes rebuilds (178 in the logged run of section Timing
       simplifications of the specification). A rate below 250 is printed
       and fails no run, and the window of 32 has no measured rate.
   * - C3
     - The interface promises at most 19 cycles with no older operation in
       flight, but an operation can wait for a whole rebuild after the
       trigger's beat has left. Ask adds of ticks 1 to 9 are offered one at a
       time, each after the beat of the one before. The ninth starts a 49-slot
       rebuild at its resolve in cycle 13 and its beat leaves in cycle 15. An
       add of tick 10 accepted at the next edge has no older operation in
       flight and issues only when the engine is idle, about cycle 52, so its
       beat comes about 49 cycles after acceptance. After the 287-slot shrink
       of C1 the wait is about 290 cycles.
     - medium
     - Define an uncontended operation as one accepted while STATUS bit 1 is
       set, and give the longest wait behind a rebuild in the interface.
     - The Interface note defines the bound from STATUS bit 1 and gives the
       longest hold of one update and the longest wait behind rebuilds, which
       the specification derives from the RTL (section Timing
       simplifications). Every bench run fails when two results are more than
       3,400 cycles apart, above the bound of one update, and the drift
       streams give the longest wait measured, behind twelve queued
       rebuilds. No case offers an operation exactly in the cycle after a
       trigger's beat, and no run comes near either bound.
   * - C4
     - The rebuild's restore, done "as for a flush", undoes the trigger's own
       update. When the cancel starts in the cycle after the trigger's resolve,
       each level log holds the trigger's own write as its oldest entry, which
       a flush restores. For the ninth ascending ask add, the pointer to the
       new level-8 node and the node itself are undone, so tick 9 is lost
       although its beat said ``done``, and the scan's size (9, from the live
       count at resolve) no longer matches the eight nodes that the traversal
       finds. A shrink trigger's remove would come back live in the same way.
     - medium
     - State in Sequence step 1 that the restore stops above the trigger's own
       entry, so level ``L`` restores ``9 - L`` entries. The slot count of the
       restore falls by one.
     - Model test ``trigger kept``: a restore that also undoes the trigger's
       attach fails on the subtree size. On the bench every model stream ends
       with a sweep of every rank, and the ``steps`` case of the
       ``occupancy`` run starts single rebuilds below perfect trees of
       depths 6 and 7, with the engine idle, and sweeps after each shape.
       Not done: the pipeline model variant that restores the trigger's
       entry, and a query of every rank with a remove of the trigger's tick
       after each rebuild.
   * - C5
     - The key pool's valid flags are not reset, because section Clear, resets
       and best leaves the whole key buffer out of the core reset. A core reset
       during a rebuild (for example in the hang of C1, with all 32 entries
       valid) leaves stale valid entries that no write will ever clear. The
       next rebuild starts with a smaller or a full pool, and with a full pool
       it cannot read its first key, so the reset does not recover the engine.
       After power-up the flags are unknown, and the four-state simulation sees
       the allocation logic unknown at the first rebuild.
     - medium
     - Reset the 32 valid flags, or clear them when a rebuild starts. The tick
       and quantity fields can stay without reset.
     - The RTL resets the held-word and delay-line flags with the core reset
       and also clears the held-word flags at each traversal start. Model
       test ``flags cleared``: without the clear, the rebuild after a core
       reset in mid-rebuild finds a stale word. Not done: no bench case puts
       a core reset in a rebuild on purpose, and the four-state reset
       simulation offers no operation, so it never reaches a rebuild.
   * - C6
     - An operation offered in the cycle in which ``core_rst_n`` falls is
       accepted at edge 0, because ``op_ready`` is gated only by the
       registered reset, and it is dropped at edge 1 without a result. This is
       the failing case of R7, whose row still says that ``op_ready`` is gated
       by ``core_rst_n``. The requirement asks that no port accept a transfer
       while the logic behind it is in reset. At edge 0 the reset is asserted
       at the port and the accepted operation can never be processed.
     - medium
     - Specification, no RTL change. The logic behind ``op_ready`` is in
       reset from edge 1 and not at edge 0, so an operation accepted at edge 0
       is accepted by logic that is not in reset. It is in flight when the
       reset takes effect and is dropped with everything else in flight.
       Gating ``op_ready`` with the port would put an input on an output with
       no register. Section Register port and resets of the specification
       gives this reason, and row R7 says the same.
     - Bench ``resets`` run: an add offered in the cycle in which
       ``core_rst_n`` falls, on an empty book, a loaded book and in traffic,
       gives no result, and the first acceptance lands at R + 1.
   * - C7
     - The held read data is cleared at edge 1 while the register domain can
       still load it. The specification says that the retimed reset clears
       every engine register, including the one that holds read data until
       the request falls. In a read of ID, the register domain's acknowledge
       synchronizer samples the engine's acknowledge 10 ns before edge 0, and
       ``reg_rdata`` is loaded two ``reg_clk`` edges later, 10 ns after edge 0.
       It gets zero, where the interface promises the value read before the
       reset. With the sample 19 ns before edge 0, the load meets the clear at
       edge 1 and ``reg_rdata`` can take a mix of both values, against "all 32
       bits of one value". The N of at least 18 derivation guards only the
       later reload, not this clear.
     - medium
     - The held read-data register of ``obe_reg_core`` has no reset in the
       RTL and is loaded only when the engine serves an access, so it holds
       while the register domain takes an acknowledge seen before edge 1. The
       specification now says so where it gives what the core reset clears.
       No control output depends on it after reset.
     - Message model: passes as built, and the variant with the read data
       reset fails (read data belongs to another request). Four-state reset
       simulation. Bench ``resets`` run: reads of ID and UPDATES cut by a core
       reset at each ``core_clk`` offset across the acknowledge.
   * - C8
     - A request whose acknowledge has been seen is served again after a core
       reset if ``reg_req`` is still high. The interface lets the requester keep
       ``reg_req`` high for any time after ``reg_ack`` rises, and hold the address
       and data only until then. Take a write of 0 to CONTROL whose
       ``reg_ack`` has risen, with ``reg_req`` kept high for 60 ns. A core reset
       of 40 cycles starts meanwhile. The engine leaves reset at edge 41, sees
       the request still high and serves it at edge 43, so enable is 0 after
       the reset and ``op_ready`` stays low. The interface says that such a
       write "is undone by the reset". If the requester has changed
       ``reg_addr`` after ``reg_ack``, which is allowed, the engine decodes an
       address that is not held, so the crossing is no longer qualified. The
       specification's own N of at least 18 derivation assumes that such a
       request is served again.
     - medium
     - The register domain of the RTL already lowers its request level when
       it takes the engine's acknowledge, and raises a new level only after
       ``reg_req`` has fallen, which clears ``reg_ack``. After a core reset the
       engine therefore serves only an access that was never acknowledged.
       The specification and the message model described a level that
       followed ``reg_req``, and now describe the handshake as built. The
       interface lets the requester keep ``reg_req`` high and change the
       fields after ``reg_ack``. The minimum core reset now comes from the
       fall of the request level, at least 21 edges, and the 40 specified
       stand.
     - Message model: passes as built and with a core reset of two
       ``reg_clk`` edges after the acknowledge falls. It fails with a level
       that follows ``reg_req`` (fields no longer held) and with a reset of
       one edge (served again while the earlier acknowledge is taken). Bench
       ``registers`` run: ``reg_req`` held 1 to 10 ``reg_clk`` cycles after
       ``reg_ack`` with the fields moved, and a core reset at each offset
       after it.
   * - C9
     - A book clear can run ahead of operations that were accepted well before
       the write. During a rebuild, ``op_ready`` stays high until 24 operations
       are queued. A clear written 200 ns later is taken when the engine is
       idle and empties both sides before those operations issue, so they act
       on the empty book. Operations that were issued and then cancelled by a
       flush or a rebuild cancel, and are waiting for replay, go the same way.
       The interface tells the testbench that only an operation accepted
       during the write can go to either book, so a correct design fails that
       check.
     - medium
     - Give the testbench a rule that the design meets. An operation whose
       beat left before ``reg_req`` rose used the old book, and one accepted
       after ``reg_ack`` rose uses the new book. Any other operation accepted
       before ``reg_ack`` rose can use either, and all results must agree with
       one order.
     - The ``registers`` run clears the book in traffic of up to 100 levels
       a side, with failing updates in every other round, and holds every
       result to one of the orders above. Not done: a clear placed in a
       rebuild with a full queue, or in a flush replay, on purpose.
   * - C10
     - The speculative best can be set from the stale best when a shrink is
       triggered by a remove of the best. Take ask adds of ticks 1 to 256,
       then removes of 1 to 129, each of the best. The 129th remove leaves 127
       and triggers a shrink. Its rank-0 pass (answer 130) resolves in the
       cancel cycle, and the cancel sets the speculative best from the best at
       resolve in that same cycle, without giving an order. If the copy is
       taken before the pass, the speculative best is 129. The replayed remove
       of 130 then takes no rank-0 pass, and its beat cannot show the best ask
       131.
     - low
     - Set the speculative best when issue resumes after the rebuild, or after
       the trigger's pass has resolved.
     - The ``occupancy`` run, stream ``shrink`` ask 0: 256 ask adds, then
       removes of the best from 20001 to 20140. The remove of 20129 shrinks
       the side and each later remove is of the new best, with the best ask
       of every beat checked.
   * - C11
     - The interface and parts of the specification still describe the steps
       that are not built, so a testbench written from the interface checks
       ``full`` wrongly. The interface says that a snapshot loaded median first
       and then alternately outward is refused at 29 levels, but the model
       refuses it at 257. The interface also says that ``full`` can depend on
       arrival gaps because a step may be dropped, and allows it in a rotation
       window. The specification says that ``full`` never depends on gaps.
       A checker that expects 29 fails a correct design, and one that accepts
       ``full`` anywhere misses a wrong ``full``. The specification keeps the
       rotation-window exception under Searches, the rotation-step hazard
       under Queue and issue, the dropped rotation steps in flush step 3, and
       the validator and writers in the Units table. The interface also keeps
       "rebalancing steps" for REBALANCES and STATUS.
     - medium
     - Bring the interface in line with the specification. ``full`` is exact
       for a given order of operations, the guaranteed occupancy is 128 live
       levels (256 for adds alone), and REBALANCES counts rebuilds. Remove the
       step text from the four places in the specification.
     - The ``occupancy``, ``attach``, ``failures`` and ``random`` runs
       compare every status of the model's streams with the model, ``full``
       included, and elsewhere the bench accepts ``full`` only at 30 live levels or more.
       The interface now gives the refusal rule and REBALANCES as unlinks
       and rebuilds. Not done: the interface still gives the refusal at 29
       levels for a snapshot loaded outward, ``full`` that depends on gaps
       through a dropped step, and a pending step in STATUS bit 1.
   * - E1
     - The text has the chain top of an unlinking remove found at its own
       level stage, "when the selected size is one". The pointer to it is in
       the parent, which was written a cycle earlier. Take root 100 with
       children 50 (level-1 slot 0) and 150 (slot 1), remove 150 and add 200
       in the next slot. If the parent's pointer is cleared by a second write
       a cycle later, the add reads the root before that write lands, follows
       the pointer into slot 1 and attaches 200 under a node that is being
       freed. The level is lost, a level-2 slot leaks, and at a macro level
       the second write also meets the next micro-operation's write on the
       one write port. If instead the parent clears the pointer and slot 1 is
       freed at the child's stage, the add finds no child and no free level-1
       slot, because slot 1 is freed at the end of that same cycle. It is
       refused with 2 live levels, and the proposal has no rule for that
       refusal.
     - high
     - Fixed in the specification (section Partial rebuild), the reference
       model and the RTL. The unlink is decided at the parent of the chain's
       top, which clears its pointer and releases the top's
       slot in its own write, logged at its own level as a slot freed below.
       Each lower chain node releases its own slot as the remove passes it.
       The model applies an unlinking remove's writes stage by stage and
       checks after each that a node without a child has a free slot below
       it.
     - Model test ``unlink at parent``: the case above, and a leaf removed
       from a tree full down to each level from 1 to 8 followed by an add
       below its parent. The variant that releases at the top's own stage
       fails with "no free slot below a node that lacks a child". The
       pipeline model of the rebuild passes with the unlinking remove, and
       its variant ``rebuild_free_at_own_stage`` fails with the same
       assertion: below a dead root whose two level-1 slots are taken, a
       remove of an absent tick unlinks one child, and an add in the next
       slot finds neither the child nor a free slot. On the bench, the
       ``best`` run adds below the same parent two and three slots after an
       unlink (row D1), the ``failures`` run adds back a level-7 leaf
       unlinked from a full level, and the ``steps`` case of the
       ``occupancy`` run adds where a leaf was unlinked, with the engine
       idle. Not done: the case above at gap 1, an add in the slot right
       after the unlink.
   * - E2
     - The rank-0 pass of a remove that triggers a shrink is cancelled. Add
       ticks 1 to 256, then remove 1 to 129, each the best ask. The remove of
       129 leaves 127 of a peak of 256 and starts a shrink rebuild of 128 old
       nodes (226 slots). Its rank-0 pass issues in the next slot, so it is
       younger than the trigger, and the cancel drops it with every rank-0
       pass (section Flush and replay, step 1). The remove is done and is
       never replayed, so no pass is issued again. Its beat takes the best
       from the pass, so it either never leaves, which stops the result port,
       or shows 129 instead of 130. Row C10 also stands.
     - high
     - Fixed in the specification, the reference model and the RTL. A
       shrink whose remove took a rank-0 pass cancels one slot later, at
       the resolve of that pass, so the pass gives the beat 130 and the
       cancel drops only younger micro-operations. The speculative best is
       set from the best at resolve when issue resumes (row C10). The model
       takes the pass's answer before the shrink, and counts the remove, the
       pass, 11 cancelled slots and the 7 before the engine can start besides
       the census and traversal.
     - Model test ``shrink of the best``, which fails when the cancel drops
       the pass (a remove of the best without its pass). In the pipeline
       model, ``rebuild_one_side`` shrinks a side of peak 4 by a remove of
       the best and passes, and ``rebuild_pass_cancelled``, which cancels at
       the remove's resolve, fails with "remove result left waiting without
       its pass". On the bench, the ``occupancy`` run plays the case above
       (stream ``shrink`` ask 0, from tick 20001, row C10), with the best ask
       of every beat checked.
   * - E3
     - A probe with a ``full`` mark gives ``full`` without the retry. Load
       ticks 1000 + 4i (i from 0 to 510) as medians of halves, remove 1052,
       1048, 2604 and 2600 (507 live), then add 1057 and 2609 back to back.
       1057 is refused at the live level-8 node 1056 and flushes. Its level-7
       subtree is rebuilt and its replay is ``done``. 2609 was cancelled by
       that flush, and its search ended at the live level-8 node 2608, so its
       entry is marked. Replayed as a probe, it ends at the same node and its
       result is ``full``, while the model gives ``done``. The result then
       depends on arrival gaps, against the rule that ``full`` is exact for
       an order of operations (row C11), and the occupancy argument fails,
       since no subtree of the path of 2609 was tried. An add cancelled
       behind an attach trigger is marked in the same way.
     - medium
     - Fixed in the specification, the reference model and the RTL. A
       cancelled add whose search ends at a live level-8 node sets its
       mark only when no subtree of its path fits, and its probe is right
       only when its own search ends the same way. Otherwise it is replayed
       as an add and gets its own check and rebuild. Marks for
       ``duplicate`` and ``missing`` stay. The model now runs streams with
       the marks that cancelled searches set, and in the case above both
       adds are ``done`` in the stream as in sequence.
     - Model tests ``probe of a full mark`` (the case above as a stream; a
       mark for every add that ends at a live level-8 node gives ``full`` for
       2609 and fails) and ``streams exact`` (four streams of 3,000 adds and
       removes give the results of the sequence). In the pipeline model,
       ``rebuild_one_side`` passes with adds refused back to back in two
       regions, and ``rebuild_full_mark_where_fits``, which marks every add
       that ends at a live node of the deepest level, fails with "result
       status differs from the reference": an add cancelled behind a
       duplicate is marked ``full`` and its probe gives ``full`` where the
       sequence rebuilds a level-1 subtree and gives ``done``. On the bench,
       the ``attach`` run plays the case above (stream ``choice`` ask 3), with
       1057 and 2609 offered back to back and both ``done`` as the model
       gives.
   * - E4
     - The slot figures are optimistic. Adds cancelled behind an attach
       trigger search a tree that holds the trigger's new level-8 node. In an
       ascending stream the next add ends at that live node and is marked
       ``full``. After the rebuild its probe finds the mark wrong and flushes
       again, about 21 slots. In the ascending run all 65 triggers have such
       an add, so the mean becomes 19.84 slots an update instead of 14.53, or
       50 million a second instead of 69. The model also counts one slot for
       a failing update, so the "All failing" row shows 1,000 million a
       second where the Interface note, section Timing, gives 333 million,
       and an add refused with no subtree to rebuild is counted one slot
       although it flushes.
     - medium
     - Fixed in the reference model. Streams run one operation offered a
       cycle with the marks of every cancel. The count charges 22 slots for a
       flush without engine work, and a cancel or flush with engine work by
       the sequence of the specification (section Partial rebuild), the
       resume of row D14 included. A rebuild cancel is started only when some
       subtree of the path fits. With the mark rule of E3, the later choice
       and timing rules and the path release, ascending adds hold 9.49 slots
       an update (105 million a second) with no wrong mark, failing updates
       give 333 million a second and a window of 32 that drifts 260 million.
       Ascending and descending ticks (105 and 104 million), random ticks (47)
       and a window of 128 (187) are listed as misses in the specification
       (row C2).
     - Model test ``ascending marks``: no wrong mark on an ascending stream,
       where a mark for every add that ends at a live level-8 node gives 247;
       1,100 removes of absent ticks hold 33 slots per 11 results, and a
       failing update alone holds 23. Slot table of ``make -C model
       occupancy``. On the RTL the ``occupancy`` run gives ``FIGURE
       ascending_mops`` 56.2 and ``drift_mops`` 100.8, each beside the
       model's rate, and the ``failures`` run ``failing_mops`` 339, held to
       90% of the model's rate. The RTL's slots follow the engine timing of
       the specification, section Timing simplifications, and the bench
       does not count wrong marks.
   * - E5
     - A shrink that gives up is tried again at every later remove, and the
       census gives up every subtree of a refused path at 94 live levels. Load
       255 levels as medians of halves, add four level-8 leaves under each of
       the level-6 units 2, 3, 15, 30 and 62 (peak 275, no subtree fits, so
       none is rebuilt), then remove the level-7 leaves of the other 59 units
       and every level of levels 0 to 5. Levels 0 to 6 stay full, with dead
       nodes above one live level-6 leaf in each light unit, so no level has a
       free slot, and the heavy units make the new layout take slots before
       the old nodes are read, in both directions. Each of the 44 removes from
       137 live levels down to 94 starts a whole-side rebuild that waits both
       ways and gives up, 93 slots each. An add of 20067 is refused at 94 live
       levels after all four subtrees of its path that fit fail (census 156
       slots). That is below the 128 asked, and it contradicts the 256 found
       by the model's search.
     - medium
     - Partly fixed in the specification, the reference model and the RTL.
       A shrink that gives up sets the peak to the live count, so the
       case above tries one shrink, at 137. The guarantee is 30 live levels a
       side, argued in section Occupancy bound. With the refusal rule of E6
       an add is also refused where only a census finds room, and the lowest
       refusal found is now 70 (one heavy unit, three searches of 300 s, and
       one of 240 s with the later choice and timing rules). The 128 asked
       stays open.
     - Model test ``refusal at 94``: one shrink per peak, and the add of
       20067 refused at 94, at or above the guarantee. It fails with a shrink
       tried at every remove, and the guarantee check fails on the frozen
       steps. ``model/review/shrink_giveup.py`` for the searches. The
       ``occupancy`` run plays the same side (stream ``shrink`` ask 3). The
       first of eight refused adds below live level-8 nodes comes at 94 live
       levels, as in the model, and sets the give-up flag. An add that ends
       ``done`` clears it and more refused adds follow, every status and
       REBALANCES checked. Not done: REBALANCES does not count a shrink
       that gives up, so no bench check shows one shrink per peak.
   * - E6
     - A refused add offered alone misses the 19-cycle latency. In the state
       of E3, add 1057 with nothing else in flight holds 27 issue slots
       (cancel 11, restore 9, rebuild 5, replay 1), and its beat comes about
       41 cycles after acceptance. In the state of E5, the refused add 20067
       waits for 156 census slots before its ``full`` and its beat comes
       after about 190 cycles. The Interface note, section Timing, gives 15
       cycles with no older operation in flight. Row C3, an operation
       accepted just after a trigger's beat, is not addressed either.
     - high
     - Fixed in the specification and the reference model. The status is
       given without a retry. In the two cycles after resolve
       the refused add is checked against the free counts that the older
       operations leave. If a subtree of its path passes, it is ``done`` and
       the engine rebuilds that subtree and issues the add a second time.
       Otherwise it is ``full`` and the rebuild of its path runs after it.
       Its beat leaves at 17 cycles in both cases. First refusals and the
       window of 128 are unchanged, the largest window falls from 255 to 254
       and the lowest refusal found from 94 to 70. The specification gives
       the wait behind engine work (up to 766 slots, row C3), and the
       Interface note gives it with the RTL's bound (specification, section
       Timing simplifications).
       The RTL gives the same statuses, but a refused add's beat waits for
       the engine's decision, and a ``done`` comes from its replay after the
       rebuild (specification, section Timing simplifications), so the row
       stays open on the RTL.
     - Model test ``refused latency``: 17 cycles for the refused add of E3,
       which is ``done``, and for that of E5, which is ``full``. A status that
       waits for a census fails the check. On the RTL the
       ``refused_latency`` run of ``make bench-targets``, which is not one of
       the twelve listed runs, offers the refused adds of E3 and E5 alone
       with STATUS bit 1 set and fails. The ``done`` beat leaves 64 cycles
       after acceptance and the ``full`` beat 40, against 19. Not done: an
       add offered just after a trigger's beat (row C3).
   * - E7
     - The area estimate is low, and the old-node register lengthens the loop
       that sets the clock. Seven held words at levels 0 to 6 need about 385
       flops (tick, quantity, left count, left pointer, own slot and a flag)
       and the three-entry delay line at least 123, so 508 of the 550 cells
       of that line are flops before their selection into the write data of
       levels 0 to 7 (about 440 cells). The old-node registers of levels 0 to
       7 need about 488 flops, and their selection into the read data about
       440 cells, against 450. By this count the change is about 4,800
       cells, not 3,850, against 3,000. The old-node register is also a new
       source of the read data that drives the compare and the next address,
       which is the loop that sets the clock (place-10 is at -22 ps).
     - medium
     - Partly fixed in the specification. At the macro levels the bypass
       entry holds the old node during the traversal and is cleared when
       ingress resumes, so the macro read data gains no source. Only the flop
       levels keep an old-node register. The estimate by block, flops
       counted, was about 4,800 cells with the refusal check of E6 and the
       give-up flag of E10 and about 5,200 with the later choice and timing
       rules. It is about 5,500 with the choice by fill on the edge path and
       the path release, against 3,000. Trial synthesis of the RTL gives
       about 16,600, and the row stays open.
     - Trial synthesis (specification, section Trial synthesis and
       placement): 63,009 cells with the rebuild against 52,109 for the
       frozen RTL, about 16,600 of them for the rebuild over the parts in
       the level stages. Place-rb3 misses setup by 2.0 ps on 24 endpoints,
       and the level stages, macro levels included, by 1.8 ps (run record
       of the rebuild's timing at placement). Not run: routing and sign-off
       timing of this RTL, so the macro loop is judged at placement only.
   * - E8
     - The restore of a refusal trigger is given two ways. The triggers say
       that a refused add "flushes like any failing update", which restores
       its own entry. Sequence step 2 says that the restore stops above the
       trigger's own entry for every trigger, and the model counts 9 restore
       slots for a refusal too. If the own entry is kept, every node at which
       the refused add went left keeps one count too many after its replay.
       In the state of E3, add 1057 goes left at the root 2020 (left count
       253), so the root's count ends at 255 after the replay where 254 is
       right, and a query of rank 254 returns 2016 instead of the root 2020.
     - low
     - Fixed in the specification, the reference model and the RTL. A
       refusal restores its own entry too, ``10 - L`` entries at level
       ``L``, and an attach or a shrink stops above it. The model charges the
       refusal's flush its 12 cancelled slots and its restore, which a rebuild
       after a passed check overlaps once the levels of its subtree are
       restored.
     - Model test ``refusal counts``: rank 254 is the root 2020 after 1057
       is taken, and keeping the refused pass's counts fails it. On the
       bench, the ``attach`` run plays the state of E3 (stream ``choice`` ask
       3) and queries every rank at the stream's end, and
       ``refused_latency`` sweeps after its two refused adds of that state.
       Not done: a query of every rank right after each refused add.
   * - E9
     - The change rewrites the pipeline protocol (releases by an unlinking
       remove, a cancel without a failure, marks taken before a shape change,
       first-read releases, the old-node registers, takes at k + 13), but the
       pipeline model is unchanged, and the reference model applies each
       rebuild at once. E1, E2 and E3 are faults of exactly this kind and none
       of them shows in ``make -C model test``, which passed.
     - medium
     - A pipeline model of the rebuild, ``model/rebuild.m``, holds the
       specified protocol cycle by cycle at three and four levels. It found
       rows D13 and D14, now fixed in the specification. Not modelled: core
       reset, register port, book clear and a census that gives a subtree up.
       The later timing rules are in it, and it found rows D15 to D17. The
       path release in the check from the free counts is not in it yet.
     - The pipeline model of the rebuild in ``make -C model model``, with
       an unlinking remove, attach, shrink and refusal triggers, the census,
       the traversal, the takes and the resume, checked against a reference
       that applies each rebuild at once. It holds the cancel from the stage
       above the deepest level with an older update that fails or shrinks
       after it, the restore that passes over entries without a change, the
       start on restored levels, the takes straight from the deepest level
       after a check from the free counts and the direction by packing. It
       passes in six configurations: ``rebuild_one_side`` (three levels, five
       books, two operations, 104,191 states), ``rebuild_three_ops`` (three
       operations and a queue of two, 2,999,309 states), ``rebuild_deep``
       (four levels, a census after a refusal, 50,080 states),
       ``rebuild_two_sides`` (75,331 states), ``rebuild_older_shrink`` (a
       shrink that resolves after an attach's cancel, 11,196 states) and
       ``rebuild_census_delay`` (four levels, a census rebuild whose second
       level-2 take needs a slot released two cycles before, 2,920 states).
       The variants of E1, E2 and E3 fail as those rows give, and those of
       D13 to D16 as theirs. With the takes of a census rebuild straight from
       the deepest level, ``rebuild_direct_after_census`` fails with "a
       rebuild take finds no free slot". With an entry that changed only the
       free map passed over, ``rebuild_release_passed_over`` fails with
       "traversal reads a slot that it has released": a remove cancelled
       behind a shrink has released its chain, and the restore leaves the
       slot free below a restored pointer. The engine started at the choice
       alone, without waiting for its levels, fails in no configuration,
       because at three and four levels every restore ends before the first
       engine read, so that rule is not shown. No configuration reaches a
       census that gives a subtree up or the give-up flag.
   * - E10
     - A refused add with no subtree that passes now costs a census of every
       candidate, up to 200 slots, where the Interface note, section Timing,
       gives about twenty for a failing update and 333 million a second for a
       burst. In the state of E5, a burst of adds below the live level-8
       nodes costs 176 slots each (11 + 9 + 156).
     - low
     - Fixed in the specification, the reference model and the RTL. Each
       side has a give-up flag, set when every subtree of a refused path
       fails and cleared by any add or remove of the side that ends
       ``done``. While it is set a refused add holds only its flush. In the
       state of E5 the first refused add holds 175 slots and each later one
       23. Refused adds to a full side have right marks and share flushes,
       333 million a second.
     - Model test ``refused burst``, which fails with the flag off. Slot
       table of ``make -C model occupancy``, row "Refused adds, full side".
       The ``occupancy`` run plays the side of E5 with refused adds while
       the flag is set (stream ``shrink`` ask 3, row E5), each ``full`` as
       the model gives. Not done: the rate of a burst of refused adds, since
       the ``failures`` run measures bursts of removes of absent ticks and
       adds of held ticks only.
   * - L1
     - Gated subtrees spread their arrivals by over 100 ps, and the hold
       repair of the global-route stage put chains of buffers on scan inputs
       and before a long wire into a level-7 macro's write data, the worst
       setup path of route-5.
     - high
     - Every clock gate is taken to ICGx4 and the branches are balanced
       after the tree. Hold is repaired after the tree with a setup margin
       and on the extracted wires in the ECO, never at global route.
     - ``runs/cts_balance.rst``: flop groups from 269 to 394 ps (cts-4)
       against 364 to 399 ps (cts-5). Run rel-1 meets hold at FF by +3.9 ps
       in sign-off's timing, release run rel-8 by +4.0 ps, with 5,260
       hold buffers after the tree, and release run rel-9 by +4.1 ps, with
       5,290 (``runs/rebuild_timing.rst``).
   * - L2
     - ``core_rst_n`` runs without a register to ``op_ready`` and
       ``res_valid``, so the top level sees a path from an input to outputs
       and every register on the reset is a port register.
     - medium
     - The engine reset passes one register from the pin: eleven copies,
       loaded at the same edge, one for each region of its loads.
     - ``scripts/check_feedthrough.tcl`` (``make feedthrough``, part of
       ``make own-checks``): OpenSTA finds no path, unconstrained ones
       included, from any of the 123 non-clock input ports to any of the 172
       outputs, with ``scan_en`` held at 0 and free, and the fanin of every
       output starts only at registers or tie cells. It passes on rel-2's
       routed database and on the placed database of commit cef8e3a, and
       misses on the bad case ``tests/cases/feedthrough_port.tcl``
       (``runs/reset_retiming.rst``). It passes on rel-8's and rel-9's routed
       databases too. Port skew passes in rel-2 (35.3 ps over 184 port
       registers), in rel-8 (21.5 ps) and in rel-9 (21.5 ps).
   * - L3
     - The final netlist differed from the RTL on 31 outputs and 338
       register next states.
     - high
     - Fixed at the cause in ``obe_issue`` and ``obe_undo_log`` (section RTL
       freeze of the README).
     - Sign-off's RTL comparison passes in run rel-1 and in release runs
       rel-8 and rel-9.
   * - L4
     - Trunk nets leave M6 and M7 after the incremental routes of the repair
       and ECO stages.
     - medium
     - Every trunk net takes the trunk rule before the first global route,
       and the ECO's incremental routes keep the clock layer range. The
       detailed router still places short wires below M6 near pins.
     - ``scripts/clock_layers.py`` on rel-1's final database: 184 of the
       trunk nets fail with 265 um below M6 away from their pins, two of them
       split leaves without the rule. On rel-8's: 57 of 644 nets, 133.1 um,
       on rel-9's: 66 of 647 nets, 127.7 um, and on rel-10's: 66 of 648
       nets, 140.1 um (``runs/rebuild_timing.rst``, sections Release run
       rel-9 and Run rel-10). Open.

Review of the guarded rebuild
-----------------------------

We worked through the following and found no fault:

* The traversal reads every old node from its macro exactly once, in either
  direction, because the live keys below any node are contiguous in rank, so
  a slot released at its first read is never read again. New nodes go only
  into slots that are free or released, there is one take a cycle, at most
  one word a level waits for its right child, and the writes of one cycle
  fall on different macros. The bound of 11 keys between read and take plus 7
  held words holds (the model's most is 12).
* The census can give the first read of every level-7 node from the level-6
  nodes' counts and present bits, in both directions, and with ingress held
  from the census to the last write the tree it counted is the one
  traversed.
* The unlinked chain lies on the remove's own path and ends at a leaf. With
  the release logged at the parent's level (fix of E1), a younger add that
  takes the released slot is undone first, so a flush leaves the slot held.
  A ``missing`` remove's speculative unlink is undone with its counts.
* A core reset in the cancel and restore, the census, the traversal and the
  writes drops everything in flight, the free maps empty both sides, and the
  held-word and delay-line flags are cleared at step 2 of the next rebuild.
  A register reset does not reach the engine. A book clear waits for the
  engine to be idle, so a rebuild finishes on the old book, and row C9's rule
  covers the queued operations.
* The retry cannot loop. After a rebuild of a subtree that fits, the replay
  attaches at level 8 at worst and starts one more rebuild, and with no
  subtree the result is ``full`` at once. A retried add that is the oldest of
  24 outstanding replays the whole queue, the case that the specification
  already gives for a wrong probe.
* At one operation a cycle the queue fills to 24 while ingress is held and
  ``op_ready`` falls, with no deadlock. The trigger's beat leaves at its
  resolve and the cancelled operations' beats follow in order.
* The resume rule matches the one-entry bypass.

The notes above and below describe the rebuild as it was reviewed. Since then
the retry of a refused add has been replaced by a check in the two cycles after
resolve (row E6), and the lowest refusal found has fallen to 70 live levels
(row E5).

Not worked through, or not shown: the register check is made during the
restore, while a younger remove's releases still raise the free counts. We
found no state in which this makes a take wait (90 s of random sequences,
``model/review/stale_free.py``), so there is no row, but reading the counts after the
restore avoids the question. No census give-up was found below 94 live levels
(random placements of three and four heavy units, 150 s each,
``model/review/few_heavy.py``, and a hill climb over shapes without level-8 nodes, two
runs of 300 s, ``model/review/census_climb.py``, which found none below 128). Timing of the
new logic was judged by counting gates only, the four-state reset simulation
of the flags without reset was not run, and the clear during a refusal retry
was not worked beyond row C9. The review had no RTL, so every case rested on
the reference model, the hand cases above, and one run of the existing
pipeline model variant. The rows give what the built RTL has run since.
