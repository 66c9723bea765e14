Testbench: the rebuild's target streams on the built RTL
========================================================

The partial rebuild of the specification (section Occupancy, subsection
Partial rebuild) is specified but not built. The testbench therefore holds two
sets of expectations, chosen by the plusarg ``+rebuild``:

==========================  ==============================  ======================================
Expectation                 Built RTL (no plusarg)          ``+rebuild``
==========================  ==============================  ======================================
Guaranteed occupancy        1 live level a side             30 (section Occupancy bound)
REBALANCES                  rotation engine steps           rebuilds of the reference model
Register test chains        three single children           four, down to an attach at level 8
``occupancy`` run           loads, windows and shapes       model's shapes stream, status by status
Model streams               refused                         tests of their own name
==========================  ==============================  ======================================

The first version of the streams moved the ``occupancy``, ``attach`` and
``failures`` runs and the step counts to the rebuild's expectations, so six of
the twelve listed runs failed on the RTL (``attach``, ``occupancy``, both
``resets``, ``registers`` and ``random``). Sign-off's mutant check needs every
listed run to pass with no mutant on, so the listed runs went back to the
built RTL, and the rebuild's checks moved behind the plusarg.

Streams
-------

``python3 tb/targets/generate.py`` writes the six streams into tb/targets/
from the reference model with the rebuild on, every operation with the
model's status, in about 13 s. We wrote them again into a scratch folder and
they came out identical to the committed files. Each stream starts from a core
reset, and the bench offers one operation a cycle and holds every status to
the model's.

=================  ==========================================  ===================  ==================
Test               Stream and check                            Model                Built RTL
=================  ==========================================  ===================  ==================
``ascending``      ticks up from empty on each side, the        256, 104.5 M/s       9 (16 spaced)
                   first refusal at 256 or more, again with
                   30 idle cycles between operations
``descending``     the same, ticks down                         256, 104.5 M/s       9
``fill``           25 seeds of random distinct ask ticks,       256 least,           13 least,
                   median first refusal at 256 or more          267 median           38 median
``drift``          window of 128 moved 10,000 ticks and of      no refusal,          refused at 9
                   254 moved 100, with no refusal               187.2 M/s for 128    while loading
``failing_burst``  after a balanced load of 200, 1,000          333.1 M/s            339.0 M/s, passes
                   removes of ticks not held and 1,000 adds
                   of ticks held
``occupancy``      with ``+rebuild``, snapshots of 32, 64       none, none, none,    17, 17, 17,
                   and 128 loaded outward and moved 300         255, 256             255, 256
                   ticks, a balanced 255 moving, a hollowed
                   511 then beyond
=================  ==========================================  ===================  ==================

The rates are figures. A rate below 250 million a second prints a line and
fails nothing. On the built RTL a rate covers only the operations up to the
first refusal, 10 to 64 of them, so its 1,000 million a second means nothing.

Runs
----

``make bench-targets`` (scripts/bench_targets.mk) builds the bench with
Verilator into build/bench_targets and runs the five stream tests and the
twelve listed runs, each with ``+rebuild`` and a limit of 300 s. On the RTL as
built it gives:

.. code-block:: text

   FAIL    +test=ascending +rebuild           ascending_levels=9 ascending_mops=1000.0 | 6 targets missed, the first: ascending ask 0: first refusal at 9 live levels, the model's at 256 (test ascending, 1942750)
   FAIL    +test=fill +rebuild                fill_least_levels=13 fill_median_levels=38 fill_mops=990.1 | 26 targets missed, ...
   PASS    +test=failing_burst +rebuild       failing_mops=339.0 duplicate_mops=339.0
   FAIL    +test=occupancy +rebuild           | 131 targets missed, the first: occupancy bid 0: first refusal at 17 live levels, the model's at none ...
   PASS    +test=workload +rebuild            update_mops=661.7
   bench-targets: 7 of 17 runs passed, status 1, logs in build/bench_targets

That is the expected result until the rebuild lands. The ``resets``,
``registers`` and ``random`` runs fail with ``+rebuild`` on an add refused
below 30 live levels. With a limit of 1 s the target reports two runs as
``TIMEOUT`` and ends with status 2, and with the macro and clock gate models
left out the build fails and it ends with status 2 as well.

=======================================  ===================  ===================
``signoff --only design,bench``          before               after
=======================================  ===================  ===================
listed runs passing                      6 of 12              12 of 12
``bench_update_mops``                    661.7                661.7
``bench_latency_cycles``                 16                   16
``make bench-targets``                   not present          7 of 17, status 1
=======================================  ===================  ===================

Without ``+rebuild`` the twelve listed runs print the same lines as the bench
of commit a598946 (release candidate eco-6), which we built alone and ran with
the same seeds, apart from the sign-off command's own probe lines.

Not checked
-----------

* No design has passed the ``+rebuild`` set, so its checks have only been
  seen to fail. A wrong expectation in it would show first when the rebuild
  lands.
* Every status of a stream must equal the model's. The specification implies
  that ``full`` is exact for a given order of operations, but does not say so.
* With the rebuild, REBALANCES is taken to count the model's rebuilds, which
  comes from design review row C11. The register table in the interface
  still says steps.
* The model charges no flush for a duplicate add, so ``duplicate_mops`` has no
  model rate to stand beside.
* Once the block refuses an add that the model takes, the stream stops, and
  the operations already in flight are held to the book alone, with
  ``full`` allowed at any occupancy.
* The window of 254 is moved 100 ticks only, about 166 issue slots a move in
  the model, against the 10,000 of section Figures.
* The ``registers`` run with ``+rebuild`` stops before its chains of four, so
  that part has not run to a verdict.
* GNU make exits 2 whenever a recipe fails, so ``make bench-targets`` cannot
  end with status 1. The recipe's own status stands in make's ``Error`` line
  and in the summary line.
* The target builds with the project's own models of the macros and of the
  clock gate, not with those of the sign-off command. A run that crashes
  was not provoked.
* Mutants, coverage and the gate-level runs were not run.
