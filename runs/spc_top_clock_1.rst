Top clock tree: trunk, legs and balance
=======================================

The core clock's trunk is built by the clock tree stage itself, not by the tree builder. Four ``buf_16``
repeaters carry clk_core from the west edge along the channel between S0 and S2 to the tap at the north-west
corner of T. From the tap, five nets leave:

- four legs, one to each slice's clock pin, with five ``buf_16`` each, the last beside the pin. The legs to S0,
  S2 and S3 run along T's west edge and the notch-side channel, the one to S1 crosses T below the kernel store.
- one buffer beside the tap that feeds the ungated root, the root of the three clock gates (each moved to the
  middle of its registers first), and the memory branch, which ends in one ``buf_8`` beside each memory's clock
  pin.

The tree builder then builds trees below the ungated root, behind each gate and below clk_ctrl's root amid the
register port. Every net from clk_core to a slice pin or a clock gate gets the grade's trunk rule (double width
and spacing on Metal4 and Metal5).

Balance is done by trims, ``buf_4`` cells put in ahead of a root, against the timer's arrivals at the slow corner:
first the gated trees against the ungated one, then the legs against each other, then the legs against the
top's registers, and last the memories to 0.3 ns ahead of the registers' mean. The slices' registers sit behind
the insertion delay that their views give (mean of the early and late tables at the sharpest edge), so each
slice pin leads the top's registers by that much.

Problems on the way:

- With the gated nets left out, the builder left 683 registers on one gate unbuffered (22 ns of slew). With them
  in, it built each tree apart, and the registers of clk_core spread over 2.2 ns.
- The builder buffered the tap's net again with ``buf_1`` cells, 1.8 ns on the way to the gates. The trunk, legs
  and branches are now held while it runs.
- A trim moves a gap by about 0.13 ns, more than the tolerance, and the loop between the top and the legs added
  trims on both sides in turn (ten on one leg). It now ends when the gap changes sign.
- The trunk rule went on after balancing, and the wider wires then moved the memories 0.25 ns earlier than
  balanced. The rule now goes on before balancing, and again on the trims.
- The first routed views gave the slices' insertion delay as tables, which the first parse missed, so the legs
  were balanced as if it were 0.

- The trunk rule alone left 291 um of the trunks on Metal2 and Metal3. The trunk nets now also keep to
  Metal4 and Metal5.
- A leg's first trim can overshoot the latest leg by 0.1 ns, so the legs are evened out in passes until none is
  left behind.

.. list-table::
   :header-rows: 1

   * - figure (slow corner, placement parasitics)
     - first tree
     - final tree
   * - top registers, mean arrival (ns)
     - 3.73
     - 3.05, from 3.00 to 3.09
   * - slice pins (ns), plus 1.42 ns from the views
     - 2.83 to 2.93, view 0
     - 1.57 to 1.63, so 3.00 to 3.06
   * - memory clocks ahead of the registers' mean (ns)
     - -0.96 to -0.60 (late)
     - 0.22 to 0.32
   * - worst clock slew (ns)
     - 0.74 (slice pins on the placed views)
     - 0.50
   * - clk_ctrl mean arrival (ns)
     - 2.25
     - 1.99
   * - trunk length at the rule on Metal4 and Metal5
     - not routed
     - 7460 um of 7477 um (99.8%), 15 um tapered into pins

On the routed database, sign-off's clocks check passes (clock-pin slew at typical at most 150 ps, port registers
within their window), and its electrical check finds no clock pin over 0.5 ns at any corner.

Our flat script (both levels' netlists and extracted parasitics, late arrivals at the slow corner) gives the skew
across the hierarchy over every sink of clk_core, memories included:

.. list-table::
   :header-rows: 1

   * - layout
     - skew (ns), at most 0.7
     - registers (ns), budget 0.4
     - memories add (ns), budget 0.3
   * - second whole run (trunks on any layer, legs evened out once)
     - 0.758
     - 0.496 (top 3.28 to 3.50, slices 3.01 to 3.45)
     - 0.262
   * - final
     - 0.637
     - 0.375 (top 3.28 to 3.49, slices 3.12 to 3.49)
     - 0.262

The balance above works on placement parasitics, which put the long legs and the memory branch up to 0.2 ns off
the extracted figures, so the margin to the target is thin.

Not done: a second balance on the routed clock, and the flat skew at the fast corner.
