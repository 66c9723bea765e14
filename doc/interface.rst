Interface
=========

The block ``obe`` holds the price-level book of one instrument, bid and ask side,
and answers every operation from the feed decoder with one result beat to the
trigger block. This note gives what is seen at the ports and registers. It is
the reference for the testbench.

Ports
-----

======================  ====  =====  ==========  ===========================================
Port                    Dir   Width  Clock       Meaning
======================  ====  =====  ==========  ===========================================
core_clk                in    1                  Engine clock, 1.0 GHz
core_rst_n              in    1      core_clk    Engine reset, active low, synchronous
op_valid                in    1      core_clk    Operation offered
op_ready                out   1      core_clk    Operation accepted when both are high
op_data                 in    64     core_clk    Operation word
res_valid               out   1      core_clk    Result beat, valid only, no back-pressure
res_data                out   128    core_clk    Result word
reg_clk                 in    1                  Register port clock, 100 MHz, asynchronous
reg_rst_n               in    1      reg_clk     Register port reset, active low, synchronous
reg_req                 in    1      reg_clk     Request, four-phase
reg_write               in    1      reg_clk     1 for a write
reg_addr                in    12     reg_clk     Byte address, bits 1:0 ignored
reg_wdata               in    32     reg_clk     Write data
reg_ack                 out   1      reg_clk     Acknowledge, four-phase
reg_rdata               out   32     reg_clk     Read data, valid while reg_ack is high
scan_en                 in    1                  Scan shift enable, low in functional use
scan_in                 in    9                  Scan chain inputs
scan_out                out   9                  Scan chain outputs
======================  ====  =====  ==========  ===========================================

Scan chains are inserted after synthesis. In the RTL ``scan_out`` is tied low and
``scan_en`` only drives the test enable of the clock gates, so the block must be
used with ``scan_en`` low.

Operation word
--------------

An operation is accepted at a rising edge of ``core_clk`` where ``op_valid`` and
``op_ready`` are both high. ``op_ready`` does not depend on ``op_valid``.
``op_valid`` may fall, and ``op_data`` may change, before the operation is
accepted.

=========  ======  ================================================================
Field      Bits    Meaning
=========  ======  ================================================================
opcode     2:0     1 add, 2 change, 3 remove, 4 query; 0, 5, 6 and 7 are bad
side       3       0 bid, 1 ask
tick       19:4    Price as an unsigned offset from the reference price
quantity   43:20   Aggregate quantity of the level
rank       52:44   Query only, 0 is the best level
tag        60:53   Returned in the result
reserved   63:61   Ignored
=========  ======  ================================================================

The best ask is the lowest ask tick and the best bid is the highest bid tick.
Rank ``r`` of a side is the level with exactly ``r`` better levels on that side.

The ingress pins are placed in this bit order, ``op_data[0]`` nearest the inner
corner of the notch, followed by ``op_valid`` and ``op_ready``.

Operations
----------

=========  ===================================  =================================================
Operation  Condition                            Outcome
=========  ===================================  =================================================
add        quantity zero                        ``bad``, no change
add        tick held on that side               ``duplicate``, no change
add        no slot on the tree path             ``full``, no change
add        otherwise                            ``done``, level added
change     quantity zero                        ``bad``, no change
change     tick not held                        ``missing``, no change
change     otherwise                            ``done``, quantity replaced
remove     tick not held                        ``missing``, no change
remove     otherwise                            ``done``, level removed
query      fewer than rank + 1 levels held      ``empty``
query      otherwise                            ``level``, with the level at that rank
other      opcode 0, 5, 6 or 7                  ``bad``, no change
=========  ===================================  =================================================

Operations take effect in acceptance order, as if executed one at a time, and
every accepted operation gives exactly one result beat, in acceptance order.
So an add and a remove of one tick back to back give ``done`` and ``done`` and
leave the tick absent, and a query always sees every older operation and no
younger one. A remove of a tick that an older add in flight has just brought
in is ``done``.

``full`` is given only for an add that would otherwise be ``done``, when the
tree path of its tick ends at a live level-8 node and no subtree on that path
can be rebuilt one level lower, counting the subtree's live levels without
the add. It depends on the shape of the tree, not on a count of levels.
Ascending or descending ticks fill a side to 256 live levels and random ticks
to about 267 before the first ``full``, and the occupancy that the trees
guarantee is 30 levels (specification, section Occupancy bound). The feed
decoder should load a snapshot as medians of halves (the median, then the
medians of the two halves on each side of it, and so on), so that the tree
fills evenly and no rebuild holds the load up. No rebuild is ever dropped, so
the same operations give the same statuses whatever gaps they arrive with.

Result word
-----------

One beat is given for each accepted operation, ``res_valid`` high for one cycle.

=========  ========  =====================================================
Field      Bits      Meaning
=========  ========  =====================================================
tag        7:0       Tag of the operation
status     10:8      0 done, 1 duplicate, 2 missing, 3 full, 4 bad, 5 level, 6 empty
opcode     13:11     Opcode of the operation as received
side       14        Side of the operation as received
=========  ========  =====================================================

An update beat (add, change, remove, and every ``bad`` beat) carries the best
bid and best ask after the operation. A query beat carries the level found.

=============  ========  ==========================================
Field          Bits      Meaning
=============  ========  ==========================================
bid tick       31:16     Best bid tick, 0 when empty
bid quantity   55:32     Best bid quantity, 0 when empty
bid empty      56        No bid level held
ask tick       79:64     Best ask tick, 0 when empty
ask quantity   103:80    Best ask quantity, 0 when empty
ask empty      104       No ask level held
=============  ========  ==========================================

=============  ========  ==========================================
Field          Bits      Meaning
=============  ========  ==========================================
level tick     31:16     Tick at the rank, 0 when empty
level qty      55:32     Quantity at the rank, 0 when empty
level empty    56        No level at that rank
rank           72:64     Rank of the query as received
=============  ========  ==========================================

Every other bit of ``res_data`` is zero, and ``res_data`` is zero while
``res_valid`` is low, except in one cycle of a core reset that section Resets
gives.

Timing
------

* ``op_ready`` is low during a core reset as section Resets gives, while the
  control register's enable bit is clear, and while the operation queue cannot
  take another operation. With the queue empty it is high. Queries, changes,
  and adds and removes that do not fail, start no rebuild and take no rank-0
  pass are accepted at one per cycle. A remove of the best level holds two
  slots, because its rank-0 pass takes the next one.
* The latency of an operation is the number of ``core_clk`` edges from the edge
  that accepts it to the edge that raises its ``res_valid``. With no older
  operation in flight and STATUS bit 1 set when it is accepted, it is at most
  19 cycles. The design gives 15, or 16 for a remove that takes the best level
  of its side.
* Every operation behind an add or remove that starts a rebuild waits for the
  rebuild, and ``op_ready`` stays high until the queue is full. One update
  holds the tree for at most 1,825 cycles. An operation waits for every update
  ahead of it in the queue and for one more update whose beat has already
  left, so its latency is at most 44,067 cycles (specification, section Timing
  simplifications).
* An add refused at a live level-8 node misses the 19 cycles above when a
  subtree of its path fits, because its beat waits for the rebuild engine.
  Accepted with no older operation in flight and STATUS reading 0x3, it
  gives ``full`` at most 72 cycles after acceptance, or ``done`` at most 244
  cycles after it when the engine rebuilds a subtree first (specification,
  section Timing simplifications). When no subtree of its path fits, its
  ``full`` beat comes after 15 cycles.
* The rate of a stream of adds and removes offered one a cycle depends on
  where its adds land, because an add that attaches at level 8 holds ingress
  for a rebuild. The table below gives the rates that the testbench measures,
  rebuilds included. None of them is guaranteed. Only the grid stream, whose
  adds return to ticks that the side held at the start, reaches the 250
  million a second asked, and on three of four seeds.
* A failed update does not flush younger operations one failure at a time,
  so a stream of removes of ticks not held, or of adds of ticks held, offered
  one a cycle, gives about 339 million results a second.

=========================  ===========  ===============================================  ==============
Stream                     Live levels  Adds                                             Million a
                           a side                                                        second
=========================  ===========  ===============================================  ==============
Workload run               96 to 160    ticks not held, uniform over a band of 512       71.5 to 93.8
                                        ticks a side, half the operations
Grid                       100 to 200   absent ticks of the 255 a side loaded at the     194.6 to 295.8
                                        start, a quarter in runs of 3 to 6
Ascending or descending    0 to 256     a new best or worst tick, every operation        56
Random fill                0 to 267     ticks not held, uniform, every operation         28
Drifting window            128          one above the window, every other operation      101
=========================  ===========  ===============================================  ==============

The first two rows are the two streams of the testbench's workload run on
both sides, over four seeds, and the rate of the first is the one judged
against the 250 million asked. The other streams run on one side from empty
(specification, section Partial rebuild).

Register port
-------------

A register access is a four-phase handshake on ``reg_clk``. The requester sets
``reg_addr``, ``reg_write`` and ``reg_wdata`` and raises ``reg_req``, and holds
all four until it sees ``reg_ack`` high. After that it can change the three
fields, and it can keep ``reg_req`` high for any number of cycles. The block
raises ``reg_ack`` when the access is done, with ``reg_rdata`` valid for a
read, and lowers it at the first ``reg_clk`` edge at which ``reg_req`` is low.
Each access is served once, however long ``reg_req`` stays high. A new access
starts when ``reg_req`` rises again, which the requester must not do before it
sees ``reg_ack`` low. ``reg_rdata`` is zero while ``reg_ack`` is low. An access
to an unused address is acknowledged, reads zero and writes nothing.
``reg_clk`` may stop while no access is in progress and ``reg_rst_n`` is high.

========  ==============  ======  ======================================================
Address   Name            Access  Contents
========  ==============  ======  ======================================================
0x000     ID              RO      0x0BE0_0001
0x004     CONTROL         RW      bit 0 enable (reset 1), bit 1 clear book (write 1)
0x008     STATUS          RO      bit 0 queue empty, bit 1 engine idle
0x00C     BID_LEVELS      RO      Live bid levels, 0 to 511
0x010     ASK_LEVELS      RO      Live ask levels, 0 to 511
0x014     UPDATES         RO      Adds, changes and removes that ended ``done``
0x018     QUERIES         RO      Query beats, ``level`` or ``empty``
0x01C     REFUSALS        RO      Adds refused with ``full``
0x020     ERRORS          RO      Results ``duplicate``, ``missing`` or ``bad``
0x024     REBALANCES      RO      Subtrees unlinked at remove and subtrees rebuilt
========  ==============  ======  ======================================================

Bits not listed read zero. Clearing CONTROL bit 0 stops acceptance only, and
accepted operations complete.

STATUS bit 1, engine idle, is set when the queue is empty, no micro-operation is
in the tree, no restore runs and no rebuild is pending or running.

Counters are 32 bits, wrap at the top, and are cleared by ``core_rst_n``. A read
returns all 32 bits of one value, sampled in one ``core_clk`` cycle during the
access. A counter read while the engine counts returns the value at some
cycle between the rise of ``reg_req`` and the rise of ``reg_ack``. BID_LEVELS
and ASK_LEVELS follow the book one ``core_clk`` cycle after each update and are
read in the same way.

Writing 1 to CONTROL bit 1 clears the book. The clear is ordered among the
operations: operations accepted before the write's ``reg_ack`` rises and already
issued complete on the old book, issue then stops until the engine is idle, both
sides are emptied, and issue resumes with the remaining queued operations on the
empty book. ``reg_ack`` rises after the book is empty. Which operations were
issued before the clear depends on the crossing's timing, so a testbench must
treat an operation accepted during the write as going to either book, and must
check that each result agrees with one order. Bit 1 reads zero.

Resets
------

Each reset is synchronous to its own clock and clears its own domain alone. In
this section edge 0 is the first rising edge of the reset's clock at which the
reset is low, and edge R is the first rising edge at which it is high again.
Both resets can be applied together, with any overlap, and each then acts as
given here.

Engine reset
~~~~~~~~~~~~

``core_rst_n`` is registered at the input and takes effect at edge 1. There it
empties both sides, the queue and the pipeline, clears the counters and sets
CONTROL to its reset value. An operation accepted up to and including edge 0
gives no result unless its beat was shown before edge 0. The ports show:

====================  ============  ===================================================
Cycle after edge      ``op_ready``  ``res_valid`` and ``res_data``
====================  ============  ===================================================
before 0              as usual      As usual. A beat shown in the cycle in which
                                    ``core_rst_n`` falls is a result.
0                     low           ``res_valid`` low. ``res_data`` can still hold the
                                    beat registered at edge 0, which is dropped.
1 to R - 1            low           ``res_valid`` low, ``res_data`` zero
R                     high          ``res_valid`` low, ``res_data`` zero
====================  ============  ===================================================

The reset therefore holds ``op_ready`` and ``res_valid`` low in exactly the
cycles that follow an edge at which ``core_rst_n`` is low. ``op_ready`` is still
low in the cycle in which ``core_rst_n`` rises. The first operation can be
offered in the cycle after edge R and is accepted at edge R + 1.

The register domain keeps running. A request made during the core reset, or
still waiting when it starts, is held without ``reg_ack``. The engine takes a
request that is waiting at edge R at edge R + 3 and raises its acknowledge at
edge R + 4, and ``reg_ack`` rises at the third or fourth ``reg_clk`` edge after
that. A clear is acknowledged as section Register port gives, which can be
later than edge R + 4.

A register access that the core reset cuts ends in one of two ways. If the
register domain saw the engine's acknowledge before it fell at edge 1, the
access completes as usual. A read then returns the value read before the reset,
and a write has taken effect and is undone by the reset. The access is not
served again, even when ``reg_req`` is still high after the reset. Otherwise the
request waits and is served after the reset as above, so a read returns a value
from after the reset and a write takes effect after it. The requester sees one
``reg_ack`` either way, and a read returns all 32 bits of one value.

Register port reset
~~~~~~~~~~~~~~~~~~~

``reg_rst_n`` acts at edge 0. It clears the handshake state of the register
domain, and from edge 0 to edge R ``reg_ack`` is low, ``reg_rdata`` is zero and
no request is taken. ``reg_ack`` can still be high in the cycle in which
``reg_rst_n`` falls. The requester must hold ``reg_req`` low at every edge at
which ``reg_rst_n`` is low. The fields can change from edge 0. A request that
is high at edge R is taken there, so ``reg_req`` can rise in the same cycle as
``reg_rst_n``.

The engine keeps running and keeps its book, counters and CONTROL. A write
whose handshake the reset cuts may or may not take effect, and when it does,
it writes its own data to its own address. A read cut by the reset is
dropped.

Minimum lengths
~~~~~~~~~~~~~~~

With both clocks running, ``core_rst_n`` must be low at 40 consecutive
``core_clk`` edges and ``reg_rst_n`` at four consecutive ``reg_clk`` edges.
The Specification, section Register port and resets, derives both.
