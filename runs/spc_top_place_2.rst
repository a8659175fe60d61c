Top placement against the slice's own views
===========================================

The first placement of the top used stand-in views of the slice. We placed it again from the views of the placed
slice (``make slice-abstract``), and later from those of the routed slice, without other changes to the
placement stage. The slice had shrunk from 1016.82 to 963.90 um in height, so the outline moved with it.

.. list-table::
   :header-rows: 1

   * - figure
     - stand-in views
     - placed-slice views
     - routed-slice views, final flow
   * - die (um)
     - 4243.68 x 3148.74
     - 4288.80 x 2989.98
     - 4289.76 x 2989.98
   * - L area (mm2), die plan 7.0
     - 8.061
     - 7.688
     - 7.689
   * - T (um)
     - 974.88 x 1016.82
     - 1029.60 x 963.90
     - 1030.56 x 963.90
   * - channels between slices / notch-side channel (um)
     - 37.80 / 96.00
     - 37.80 / 96.00
     - 37.80 / 96.00
   * - T utilization
     - 0.656
     - 0.660
     - 0.666
   * - WNS / TNS at slow, func (ns)
     - 1.275 / 0
     - 1.303 / 0
     - 1.220 / 0
   * - broadcast to S3, slack (ns)
     - 3.310
     - 2.483
     - 2.829
   * - wires at the notch channel's mouth, of 400 upright tracks
     - 231 (58%)
     - 196 (49%)
     - 199 (50%)

Timing is with ideal clocks, the memories' clock 0.3 ns early as a pin latency, and placement parasitics. The
worst path in both runs is a memory read into its capture register. The broadcast path to S3 runs from the
register in ``u_broadcast`` through ten repeaters to the pin, 4.69 ns of the period.

The L misses the die plan by 0.69 mm2, which the slices alone explain: four slices take 6.24 mm2 as placed. The
final column includes the buffers at every port and at every slice output that sign-off asked for, and the wider
channel between the memories and S1 that routing asked for (see the routing record). Neither changes the outline.

Not checked here: hold (repaired after the clock tree) and the slices' own paths, which their views hide.
