Bench tests for STATUS, refused adds and a write cut by a register reset
========================================================================

Three faults of the RTL at commit b2c26b5 were found against the Interface
note and the Specification, and we wrote a bench test for each before the RTL
was mended. Each test was run on a copy of that commit's RTL, where it fails,
and again on the mended RTL, where it passes. The listed runs are held to
twelve, so the tests run inside existing runs: ``status_idle`` and
``reg_reset_fields`` at the end of ``+test=registers +seed=2``, and
``refused_rate`` at the end of ``+test=failures``. Each can also be run alone
under its own name.

STATUS read as 0x2
------------------

A STATUS read returns one value sampled in one ``core_clk`` cycle (Interface,
section Register port), so bit 1 set with bit 0 clear is never read. The test
starts a STATUS read with the engine idle and offers one query, add or change
at 60 offsets, from ten core cycles before the rise of ``reg_req`` to past the
rise of ``reg_ack``, three times for each kind. The run's ``reg_clk`` of
10.013 ns moves the sample across the ``core_clk`` phase. A read also fails
when the operation was held in the queue for the whole access and the value
is not 0, or when the operation came after the acknowledge and the value is
not 3.

The idle bit was registered from the queue-empty bit and so lagged it by one
cycle. An operation accepted at the edge before the sample gave 0x2:

.. code-block:: text

   STATUS read 00000002 with a query accepted 10 core cycles after the request and 27 before the acknowledge, a value that no single cycle gives
   STATUS reads around one operation: 540 reads, 126 of 0x0, 10 of 0x1, 7 of 0x2, 397 of 0x3
   BENCH FAIL 7 of 540 STATUS reads wrong, ...

The mended RTL forms bit 1 from the unregistered queue term and a registered
tree term, and gives 0 wrong reads (135 of 0x0 and 405 of 0x3).

Refused adds one a cycle
------------------------

A failed update does not flush younger operations one failure at a time, and
a flush passes eleven results in 33 cycles (Specification, section Failure
marks, and Interface, section Timing). The test loads ask ticks 10000 to 11020
in steps of 2 as medians of halves, which fills all nine levels, and offers
600 adds of odd ticks between them, one a cycle. Every one must be ``full``.
It then fills the ask side with ticks descending from 10256 to the first
refusal and offers 600 adds below 10000, and does the same on the bid side
with ascending ticks and adds above the highest. Each stream must give at
least 333 million beats a second.

A flush leaves a gap in the beats, so the rate is taken over whole periods,
from the beat before the first gap to the beat before the last. Over the plain
span of 600 beats the mended RTL gives 600 beats in 1,810 cycles (331.5),
because the last period is charged its gap with 6 of its 11 beats. Between
the first and the last gap it gives 594 beats in 1,782 cycles in each of the
three streams, and every add is ``full``. The copy of b2c26b5 gave a beat
every 23 cycles on the full side, a flush for each refusal, and 600 beats in
2,492 cycles on the edge streams.

Write cut by a register reset as the engine leaves reset
--------------------------------------------------------

No port accepts a transfer while the logic behind it is in reset, and a write
that a register reset cuts writes its own data to its own address or nothing
(Interface, section Register port reset). A write of 1 to CONTROL waits through
a core reset, and edge 0 of a register reset at its minimum length falls from
edge R to edge R + 5, 20 times in each core cycle at phases that the slow
``reg_clk`` moves. Just after edge 0 the requester moves its fields, to data 0,
to data 3 (a clear with enable set), to address 0x006 with data 2, or to the
unused address 0x028. Two adds are accepted at edges R + 1 and R + 2. Then
CONTROL must read 1, ASK_LEVELS 2 and ``op_ready`` must be high, and no
``reg_ack`` may rise for the cut write.

The engine took the fields from the ports at R + 3, after the register domain
had been reset, and so wrote CONTROL from the moved fields:

.. code-block:: text

   write of 1 to CONTROL cut by a reg reset 1.58 core cycles after edge R, moved to 004 with 00000003: ASK_LEVELS reads 0 after two adds, so the book was cleared
   write of 1 to CONTROL cut by a reg reset 2.74 core cycles after edge R, moved to 004 with 00000000: CONTROL reads 00000000, expected 1
   BENCH FAIL 30 of 100 cut writes acted with other fields, ...

The mended register domain captures the fields with the rise of its request
level and holds them for the engine, which gives 0 wrong writes of 100.

Results
-------

Verilator 5.046 built the bench as the sign-off command does.

==========================================  ===============  ===============
Figure                                      b2c26b5 RTL      mended RTL
==========================================  ===============  ===============
``status_reads_wrong`` (of 540)             7                0
``refused_full_side_mops``                  43.5             333.3
``refused_bid_above_mops``                  240.1            333.3
``refused_ask_below_mops``                  240.1            333.3
``reg_cut_writes_wrong`` (of 100)           30               0
``+test=registers +seed=2``                 FAIL, 4.0 s      PASS, 4.7 s
``+test=failures``                          FAIL, 4.1 s      PASS, 2.5 s
==========================================  ===============  ===============

The tests alone take 1.3 s (STATUS), 0.6 s (cut writes) and 0.7 s (refused
adds). Before them the two runs took 2.3 s and 2.2 s. ``signoff run
signoff/obe.toml --only lock,design,bench`` on the mended RTL passed lock,
design and all 16 bench items, and its twelve runs took 36.7 s of wall time
together, close to the 40 s that the command allows the bench.

Not checked
-----------

* A cut write that took effect with its own fields cannot be told from one
  that did not take effect, since the core reset has just set CONTROL to 1.
  The test checks only that no other value and no clear was written.
* The 0x1 value of STATUS is accepted. Ten reads gave it on the copy of
  b2c26b5 and none on the mended RTL.
* The streams were run with one seed. The four-state (Icarus) simulation and
  the netlist runs were not made with these tests.
