First placement of the top
==========================

The top was synthesized from the full RTL with the slices as black boxes, then floorplanned, scanned,
gridded and placed at full size. The slice's placed views did not exist yet, so the slices entered as
views of the right size (1624.32 x 1016.82 um, from the slice's placed floorplan) with pins on their east
edge and single-value Liberty arcs (0.35 ns setup, 1.3 ns clock to output at the slow corner). Every slack
that involves a slice pin, the broadcast to S3 included, rests on those arcs and is an estimate.

Synthesis
---------

13,625 cells, 3,217 registers and 602,041 um2 with the four memories (251,650 um2 of cells). With flops at
their scan twins' area the cells take 298,447 um2.

Outline
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - bounding box
     - 4243.68 x 3148.74 um, 13.362 mm2
   * - notch
     - 2513.28 x 2109.24 um
   * - L area
     - 8.061 mm2, against 7 mm2 in the die plan
   * - T
     - 974.88 x 1016.82 um
   * - channels between slices
     - 37.80 um
   * - notch-side channel
     - 96.00 um

The L misses the die plan because each slice is 1.65 mm2 as placed, against 1.49 mm2 in the first cut.
The slices alone take 6.6 mm2.

Placement
---------

Slow corner, func mode, ideal clocks with 0.25 ns setup uncertainty, the grade's derates (1.12 late on
cells), scan flops, clock gates and a 0.3 ns lead on the memories' clocks:

::

    wns 1.275
    tns 0.000
    broadcast_s3_slack 3.310
    top_region_utilization 0.656

The worst path is the kernel store's read into its capture register. The first try left T's logic
spread into the channels of the west arm, which put 423 wires through the notch-side channel's mouth
(127% of its tracks). A placement blockage over the west arm during global placement, removed before
repair, kept the logic in T.

.. list-table::
   :header-rows: 1

   * - run
     - notch channel
     - wires at the mouth
     - share of upright tracks
     - T utilization
   * - logic free to spread
     - 80 um
     - 423
     - 127%
     - 0.544
   * - west arm blocked in global placement
     - 80 um
     - 228
     - 69%
     - 0.655
   * - channel widened
     - 96 um
     - 231
     - 58%
     - 0.656

Of the 231 wires, 108 are repeater segments of broadcast and return nets whose branches to S2 and S3
split below the mouth, so each such wire passes twice. The channel check holds it to half the tracks
and still fails.

Early sign-off
--------------

``signoff run --early`` gave SIGNOFF PARTIAL on the synthesized netlist (without slice views) and on the
placed DEF (with the stand-in views): lock, sdc, constrained and exceptions passed in both modes.

Not checked
-----------

Slack against the real slice views, hold, clock tree, routing and the notch channel's congestion in the
global router.
