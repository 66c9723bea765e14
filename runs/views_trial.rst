Hand-off views in a parent
==========================

We read the block's abstract and slow timing model into a fresh OpenROAD
session with the kit, as the top level will, placed the block in a small
L-shaped parent and timed one path into it and one out of it. ``make
views-trial`` runs ``scripts/views_trial.tcl`` on ``obe.lef`` and
``obe_slow.lib`` from ``build/flow/views/`` (or from ``VIEWS_TRIAL_VIEWS``) in
about 6 s on two threads. It exits 1 when any item fails, and a missing view is
a failure.

No final database existed yet, so the views came from two databases of the
current flow, copied to ``build/views_trial_src/`` and built there with ``make
views-obe.lef views-obe_slow.lib VIEWS_PARASITICS=placement``: the placed
database, which has no clock tree, and the clock-tree database ``4_cts.odb``,
which is not routed. Their parasitics are placement estimates and the macro
models are typical only, so every slack here is an estimate. Note that a copy
named ``3_place.odb`` inside ``FLOW_BUILD`` matches the flow's own stage rule,
and ``make -n`` showed that it would rebuild the design from synthesis, so the
copy was named ``placed.odb``.

The trial
---------

The session reads the kit's tech LEF, the L and SL cell LEFs, the fakeregfile
LEFs and the SS Liberty list of ``flow/kit.tcl``, then the two views. It then
builds and checks the parent:

* A parent netlist written to the run folder. ``feed_flop``
  (DFFHQNx2_ASAP7_75t_L on ``core_clk``) drives ``op_data[0]`` and ``res_valid``
  drives the parent port ``result_valid``. Every other input of ``obe`` is open.
* An L-shaped die twice the block's size with the block's notch proportions,
  366.228 by 261.900 um with its notch from (244.080, 157.140) um. ``u_obe`` is
  FIRM in R0 at (19.98, 19.98) um.
* Ideal clocks (``core_clk`` at 1 ns, ``reg_clk`` at 10 ns, asynchronous),
  ``constraints/longlife.sdc`` at the slow role, and 500 ps of output delay on
  ``result_valid``, which is what the block's result budget leaves the trigger
  block.

==================  ==========================================================  ==========================
Item                Rule                                                        Clock-tree views
==================  ==========================================================  ==========================
Link                ``u_obe`` is a LEF block with a Liberty cell                pass
Pins                the interface's 297 signal pins in both views, with         pass
                    their directions, on M1 to M7, and VDD and VSS on M9 only
Notch               found from the obstructions, empty on every layer           61.074 by 52.380 um
L                   every metal covered at a 1 um sample                        pass
Pin sides           ingress on the notch's two inner edges in bit order,        33, 33, 129 and 102 pins
                    result up the west edge in bit order, the rest south
Notch placement     the parent flop beside ``op_data[0]`` is legal              FAIL
Timing              each path found through the block's arcs, no negative       pass
                    slack
==================  ==========================================================  ==========================

Timing
------

The reports show the block's arcs. The ingress path ends at the Liberty's
setup and hold checks on ``op_data[0]``, and the result path starts at its
clock-to-output arc:

.. code-block:: text

   SLACK ingress max 802.9 ps
   SLACK ingress min 179.1 ps
   SLACK result max 116.4 ps
   SLACK result min 313.0 ps

                    970.0 ^ u_obe/core_clk (obe)
               375.8 -367.8   macro clock tree delay
               243.6 -124.2   library hold time

          0.0    0.0    0.0 ^ u_obe/core_clk (obe)
   0.2   11.0  353.6  353.6 ^ u_obe/res_valid (obe)
              -500.0  470.0   output external delay

With ideal clocks OpenSTA takes the block's own tree out of its arcs, using the
insertion delay that the Liberty gives for ``core_clk``. It takes the minimum
(309.1 ps) at a setup capture and the maximum (375.8 ps) at a hold capture and
at launch. The late derate applies to the whole clock-to-output arc first, so
the result path's 353.6 ps is the arc at this load (about 668 ps) times 1.092,
less 375.8 ps. A session without the long-life setup gave 292.2 ps. Once the parent
has a tree, these figures can move by up to the block's own spread of insertion
delay, 67 ps.

==================  ===============  ================
Path                Placed views     Clock-tree views
==================  ===============  ================
ingress, setup      2723.8 ps        802.9 ps
ingress, hold       1203.8 ps        179.1 ps
result, setup       1717.7 ps        116.4 ps
result, hold        1808.3 ps        313.0 ps
==================  ===============  ================

The placed views have no clock tree, so their insertion delay runs from 235 to
3,783 ps and their slacks mean nothing (the result arrives at -1,248 ps).

Notch placement
---------------

The one failure is the notch. The parent flop is put in a row of the notch
next to ``op_data[0]``, and ``check_placement`` rejects it:

.. code-block:: text

   [WARNING DPL-0005] Overlap check failed (1).
    u_obe (obe) overlaps feed_flop (DFFHQNx2_ASAP7_75t_L)
   FAIL check_placement rejects the parent flop in the notch (DPL-0033)

A LEF macro is a rectangle. Cutting the obstructions back to the L opens the
notch to routing, but the placer still takes the block's whole bounding box
as its footprint. ``detailed_placement`` moved the flop 50.5 um, from
(142.236, 100.440) to (142.290, 150.930) um, just above the block. The kit's
tech LEF has its OVERLAP layer commented out, so the abstract cannot carry the
L as an overlap shape either. A fakeregfile_64x64 placed in the notch as a
stand-in for a hard decoder passed ``check_placement``, but that check does not
compare one block with another. The trial keeps this item, so ``make
views-trial`` fails until the views or the integration notes settle how the
feed decoder's cells enter the notch.

Bad inputs
----------

``make views-trial-fail-demo`` removes ``op_data[0]`` from the abstract and
expects the trial to fail and name the pin. It did, on the clock-tree views:

.. code-block:: text

   FAIL pin op_data[0] is missing from the abstract
   PINS notch_west 32
   FAIL u_obe has no pin op_data[0] to time
   VIEWS TRIAL FAILED: 3 failures
   views trial failed on the missing pin, as it must

``link_design`` gave no warning for that pin. It dropped the parent's
connection to it, so only the pin check and the missing path show it. We also
ran the trial once on each of these inputs in the build folder:

======================================================  ===============================================================
Input                                                   Result
======================================================  ===============================================================
No views (the default, ``build/flow/views/``)           ``FAIL build/flow/views/obe.lef is missing``, and the same
                                                        for the Liberty
``res_valid`` on the east edge, an M3 box in the notch  ``FAIL pin res_valid at (202.854, 22.140) is not on the west
                                                        edge`` and ``FAIL an obstruction on M3 reaches into the notch``
The L's upper leg cut short on M6                       ``FAIL M6 is open at 1144 points of the L``
======================================================  ===============================================================

Every one of them exits 1.

Other findings
--------------

* ``op_data[1]`` lies 0.030 um nearer the notch's inner corner than
  ``op_data[0]`` (2.136 against 2.166 um), because the two edges snap their
  pins to different tracks. The interface puts ``op_data[0]`` nearest, so the
  trial allows one M4 pitch (0.048 um).
* ``obe_slow.lib`` gives ``area : 12350.487`` without the closing semicolon.
  OpenSTA reads it, but a stricter Liberty reader may not. The figure is the
  cell area, not the 20,780 um2 of the L or the 23,979 um2 of the bounding box.

Not run or not checked
----------------------

* The trial has not been run on views from ``build/flow/final.odb``, which did
  not exist. Extracted parasitics and a routed tree will change every slack.
* The typical and fast Liberty, the SPEF, the netlists, the DEF, the GDS and
  ``obe.sdc`` are not read.
* The parent's nets carry no parasitics, its ports are not placed (DPL-0387
  warnings) and it has no clock tree. No route to a pin of the block was tried.
* Only ``op_data[0]`` and ``res_valid`` are timed. The register port, the
  resets and the scan ports are not.
* No order is checked on the south edge, since the interface gives none.

On the final views of eco-2
---------------------------

``make views-trial`` on the views that ``make views`` wrote from eco-2's final
database gave the same items: pins 33, 33, 129 and 102 on their edges, the
notch open, the notch placement failing (DPL-0033), and slacks of +798.6 ps
(ingress, setup), +179.1 ps (ingress, hold), +143.0 ps (result, setup) and
+288.9 ps (result, hold) at SS with ideal parent clocks.

On the final views of rel-2
---------------------------

``make views-trial`` on the views that ``make signoff`` of rel-2 wrote from
its final database gave the same items again, with the notch placement the
one failure:

.. code-block:: text

   PINS notch_west 33
   PINS notch_south 33
   PINS west 129
   PINS south 102
   FAIL check_placement rejects the parent flop in the notch (DPL-0033)
   SLACK ingress max 788.3 ps
   SLACK ingress min 225.7 ps
   SLACK result max 133.5 ps
   SLACK result min 329.0 ps
   VIEWS TRIAL FAILED: 1 failures

On the final views of rel-8
---------------------------

``make views-trial`` on the views that ``make signoff`` of rel-8 wrote from
its final database gave the same items, with the notch placement the one
failure:

.. code-block:: text

   PINS notch_west 33
   PINS notch_south 33
   PINS west 129
   PINS south 102
   FAIL check_placement rejects the parent flop in the notch (DPL-0033)
   SLACK ingress max 805.4 ps
   SLACK ingress min 182.6 ps
   SLACK result max 218.6 ps
   SLACK result min 248.9 ps
   VIEWS TRIAL FAILED: 1 failures
