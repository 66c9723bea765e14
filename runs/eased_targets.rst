Update rate on new ticks and latency of a refused add
=====================================================

Two targets were measured on streams that made them look met or were given
figures that disagreed. We measure both again on streams that cover the
requirement, and list the misses.

Update rate
-----------

The workload run loaded a grid of 255 ticks a side and then added and removed
only ticks of that grid. Its adds revive dead nodes or attach where the
balanced load left room, so few of them start a rebuild, and its 254.5
million operations a second said little about adds of new prices. The run
now starts with a stream of new ticks: 128 levels a side, 4 ticks apart,
loaded as medians of halves, then 8,000 operations offered one a cycle, each
on a random side, an add of a tick not held anywhere in a band of 512 ticks
from the touch or a remove of a random held level, with 96 to 160 levels a
side. Its rate is printed as ``FIGURE update_mops``, which sign-off reads as
``bench_update_mops`` and judges against 250. The grid stream follows after
a core reset and prints ``grid_update_mops``. Every beat of both streams is
checked against the testbench's book as before. The run does not fail on a
rate, but it fails when the stream of new ticks gives any ``duplicate`` or
``missing`` beat, because then it measured something else.

That check failed once while the stream was written. The tick of a new add
was drawn by a do-while loop, which Verilator ran only once, so the stream
repeated held ticks and measured failing adds at 333.6 million a second.
With a loop that returns from inside it gives the rates below. A copy of the
testbench whose draw returns held ticks on purpose ends with
``BENCH FAIL workload: 893 duplicate or missing results in a stream of new
ticks and held levels``.

.. code-block:: text

   workload: 8000 updates of new ticks in 111861 cycles, 0 refusals, 3689 unlinks and rebuilds, 155 and 123 levels held
   FIGURE update_mops 71.5
   workload: 71.5 million a second is below the target of 250
   workload: 4000 updates on the grid in 15594 cycles, 0 refusals, 1225 unlinks and rebuilds, 197 and 197 levels held
   FIGURE grid_update_mops 256.5
   BENCH PASS

======  ==============  ==============  ==========
Seed    New ticks       Grid            Wall time
======  ==============  ==============  ==========
1       71.5            256.5           3.9 s
2       81.0            194.6           3.2 s
3       73.5            283.1           2.9 s
4       93.8            295.8           2.7 s
======  ==============  ==============  ==========

Before the change the run took 0.5 s and gave 254.5 on seed 1. The
watchdog of the run is now 250,000 cycles, and the run takes 102,239 to
130,927.

Latency of a refused add
------------------------

The specification gave a refused add 17 cycles in one section and
``36 + C`` for the ``full`` beat in another, with no bound for ``done``,
and the Interface note gave about 40 and 64. The specification now derives
both from the engine's states (section Timing simplifications): the ``full``
beat leaves ``36 + W + C`` cycles after acceptance, at most 72, and the
``done`` beat ``61 + W + C + S``, at most 244, where ``C`` is at most 36 demand
counts and ``S``, the live levels that the rebuild lays out, at most 147. The
two known cases fit it exactly (64 with ``W = 1``, ``C = 1`` and ``S = 1``,
and 66 with ``C = 2`` and ``S = 3``).

The ``refused_latency`` run of ``make bench-targets`` keeps its two sides and
adds two inputs:

* A full side of 511 levels, 4 ticks apart, in which eight level-6 nodes in
  turn lose both children and the right child's two leaves. The add just
  above the left child's left leaf ends at that live leaf, and the level-6
  subtree of three live levels passes its check.
* On each side twice, 262 ascending ticks 2 apart, 40 to 80 of them removed
  at random, then adds of ticks not held inside the range, until ten adds
  have been held for the engine or 300 have been offered.

Every add is offered alone with STATUS reading 0x3. The run prints the worst
``full`` and ``done`` latencies as figures, and misses on every beat over 19
cycles and on every beat over the bound. A copy with the bounds set to 39 and
65 misses on the side of the lowest refusal (40 cycles) and on the hollowed
nodes (66).

.. code-block:: text

   latency refused add below hollowed level-6 node 3: 66 cycles, done
   MISS latency of refused add below hollowed level-6 node 3 is 66 cycles, above 19
   refused latency: worst full 53 cycles (bound 72), worst done 79 cycles (bound 244), limit 19
   FIGURE refused_full_cycles 53
   FIGURE refused_done_cycles 79
   BENCH FAIL 14 targets missed, the first: latency of refused add whose check passes is 64 cycles, above 19

======  ===========  ===========  ==========================  ==========
Seed    Worst full   Worst done   Thinned sides: adds held    Wall time
======  ===========  ===========  ==========================  ==========
1       40           83           3 ``done``                  4.8 s
2       40           84           1 ``done``                  4.9 s
3       51           66           1 ``full``                  4.8 s
4       53           79           1 ``done``, 1 ``full``      4.5 s
======  ===========  ===========  ==========================  ==========

The hollowed nodes give 66 on every seed. On the thinned sides most refused
adds find no subtree that fits and answer ``full`` after 15 cycles (355 to
385 of the 1,200 adds a seed), and the engine holds only one to three. The
bound is never exceeded, and the run fails on the 19 cycles, as it must.

Not checked
-----------

* The bounds add the largest ``C`` and the largest ``S`` separately, and no
  tree that reaches either was found. ``S`` of 147 comes from a count of the
  engine's demand against the nodes that a side can hold, not from a run.
* The thinned sides give few held refusals, so the ``full`` and ``done``
  figures there rest on one to three adds a seed.
* The reference model runs the grid workload only, not the stream of new
  ticks, so that stream has no model rate to stand beside.
* The figures above are of the RTL of commit b2c26b5. The RTL of commit
  dc768a8, which repairs three RTL faults, gives the same figures on every
  seed, as the table below shows. The twelve listed runs all passed on the
  working tree just before that commit, whose RTL differed from it only in
  the register port, and ``signoff run --only design,bench`` there read
  ``bench_update_mops=71.5`` and noted that the runs took 51 s in all,
  against the 40 s that keeps gate-level runs and mutants quick.
* The listed runs now take about 3 s more, and no sign-off run of mutants,
  coverage or gate-level simulation was made with the longer workload.

=========================  ==================  ==================
Seed 1 to 4                Commit b2c26b5      Commit dc768a8
=========================  ==================  ==================
``update_mops``            71.5, 81.0, 73.5,   71.5, 81.0, 73.5,
                           93.8                93.8
``grid_update_mops``       256.5, 194.6,       256.5, 194.6,
                           283.1, 295.8        283.1, 295.8
Worst ``full``, cycles     40, 40, 51, 53      40, 40, 51, 53
Worst ``done``, cycles     83, 84, 66, 79      83, 84, 66, 79
=========================  ==================  ==================
