Integration notes
=================

``obe`` is delivered as a hardened flat block with the views below, all built
by ``make views`` from the final database into ``build/flow/views/``. The
port list, operation and result words and register map are in the interface
document. The block's own timing, floorplan and supplies are in the
specification.

Views
-----

====================  ==========================================================
File                  Contents
====================  ==========================================================
``obe.gds``           Layout, fakeregfile macros as empty cells
``obe.lef``           Abstract, every used layer closed over the L
``obe.def``           Placed and routed design
``obe.v``             Netlist without fill and tap cells
``obe_pg.v``          Netlist with supply pins, every instance
``obe_slow.lib``      Timing model at SS, 0.63 V, 100 C
``obe_typical.lib``   Timing model at TT
``obe_fast.lib``      Timing model at FF
``obe_*.spef``        Extracted parasitics, one file for each Liberty corner
``obe.sdc``           The block's constraints as timed, clock tree built
====================  ==========================================================

Notch
-----

The feed decoder sits in the notch and reaches the ingress pins on the notch's
two inner edges. ``write_abstract_lef`` closes every layer over the block's
bounding box, so the view stage cuts each of those obstructions back to the L.
The notch is therefore open on every layer in ``obe.lef``.

Timing models
-------------

* The models are written one corner a session, from an SDC without
  ``set_driving_cell``, with parasitics extracted from the routed database.
* They carry no derate. The top level must apply the long-life derates and the
  5% OCV derates to the ``obe`` instance itself.
* Check arcs take no cell derate, so the clock latency inside the block's hold
  arcs is not derated. The block leaves about 9% of its 395 ps tree for that.
* The ``reg_*`` inputs get ordinary setup arcs to ``core_clk``, because a
  model cannot carry the crossing's ``set_max_delay`` bound.
* The kit's extraction rules have one RC model, so the three SPEF files carry
  the same parasitics.

Constraints
-----------

``obe.sdc`` is written by ``write_sdc`` after the block's own constraints are
read with the clock tree built. It is in ps and fF, stands alone, and carries
the slow corner's derates. Its port budgets name the clock pin that the block's
timing used as the reference, so the top's budgets line up with the block's.
The hold derates of the slow role equal those of the fast role, so the one file
serves both corners.

Supplies
--------

The block is fed from the M9 straps of VDD and VSS. The bump plan that the IR
analysis assumes (a bump a rail every 50 um, VSS 25 um east of VDD, 16 um pads)
is generated into the sign-off configuration from the grid by
``scripts/bumps.py``.

Trial in a parent
-----------------

``make views-trial`` reads ``obe.lef`` and ``obe_slow.lib`` with the kit into a
fresh OpenROAD session, links them under a small generated parent and places
``obe`` as a fixed R0 block in an L-shaped parent. It checks every pin against
its edge and bit order and the notch against the obstructions, and it times
``op_data[0]`` from a parent flop and ``res_valid`` to a parent port at SS,
with ideal clocks and the long-life setup. With ideal clocks the timing engine
takes the block's own clock tree out of its arcs by the insertion delay that
the Liberty gives for ``core_clk``, so a parent tree must be balanced against
that delay.

Note that placers take the abstract's bounding box as its footprint. A
standard cell of the parent in the notch is reported as an overlap with
``obe``, although the notch is open on every layer, so the feed decoder's cells
cannot be placed there from these views. The kit's technology LEF has no
OVERLAP layer with which the abstract could describe the L. Until that is
solved the feed decoder must come as a hard block of its own, or its cells
must be placed in the notch as fixed cells without legalization. The trial
keeps this as a failing item (run record "Hand-off views in a parent").
