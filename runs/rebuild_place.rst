Rebuild RTL at placement (place-rb1)
====================================

The rebuild's RTL on the branch ``rebuild`` (commit 9033f1f) was taken through
synthesis, floorplan and placement with the flow of main at commit a7022e2
(``make place FLOW_THREADS=4``), to judge its timing before any routing. The
floorplan is unchanged, so the larger netlist sits at 53% of the core after
placement, against 52% for the frozen RTL.

.. code-block:: text

   [INFO RSZ-0094] Found 4409 endpoints with setup violations.
   worst slack max -303.26
   tns max -673975.88
   worst slack min 11.34
   Design area 13461 um^2 53% utilization.

The frozen RTL's placement (place-15) met setup by +11.0 ps. A report of the
failing endpoints after the stage's repair, with the flow's own placement
estimate, counts 3,970 endpoints under zero:

=====================  ===========  ============  ============
Endpoints in           under 0 ps   under -100    under -200
=====================  ===========  ============  ============
level stages           2,034        1,445         356
free maps              1,300        1,289         1,165
rebuild control        390          298           150
ordering unit          175          36            32
=====================  ===========  ============  ============

The worst paths end in the rebuild's choice registers (``register_pass`` and
``best``, -303 ps), the free maps' claim registers (``second_slot``,
``count``, ``map``, about -285 ps) and the layout stages (``here``, -285 ps).
The free maps now have two release and two claim ports and a free count, and
their claim logic is the largest single class. These paths need pipelining
before the rebuild can be routed. Hold, slew and capacitance were not judged,
and no later stage was run.
