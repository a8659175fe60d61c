Second freeze: the L inside the die plan
=========================================

At the first freeze the L covered 7.689 mm2 (top-08) against the die plan's 7 mm2, with the slice's band
sized for 539,940 um2 of cells. The budget by unit (``make area-budget``) showed where the area was:

.. list-table::
   :header-rows: 1

   * - unit, with scan twins
     - first freeze (um2)
     - second freeze (um2)
   * - slice frame buffer
     - 154,378
     - 90,069
   * - slice window selectors (4)
     - 177,120
     - 127,213
   * - slice total
     - 555,734
     - 440,718
   * - top event buffer
     - 101,704
     - 54,554
   * - top total
     - 301,786
     - 253,458

The copies of the selects that slice-15 added later bring the slice to 445,188 um2 (window selectors 133,206).
The frame buffer and the event buffer became latch arrays, and the selectors register the bin in place of a
184-bit coarse shift. The bench passed at both levels with 1,025 cycles a hop before any layout.

Floorplan
---------

The first placement with the new slice (top-11) had the notch-side channel at 80.64 um, sized for 60% of the
upright tracks at placement. The global route then put 293 guides through the channel's mouth, 87% of its 336
tracks:

::

    notch_guides_Metal2 142 of 168 tracks
    notch_guides_Metal4 151 of 168 tracks
    notch_congestion 0.872

We sized the channel from the guides instead, at most 80% of the tracks beside the two trunk legs (89.76 um).
The lower slices made T 38 um wider and 110 um lower, and the global route overflowed by three tracks at the
kernel store's south-east corner (top-12), where it had at the first freeze with a 100 um east channel. An
east channel of 150 um cleared it (top-13). Top-14 has 237 guides at the mouth (63%), no overflow and no router
violation, and the L covers 6.813 mm2.

Slice timing
------------

The first full sign-off of the new slice (slice-13) failed on one path and one slew:

::

    fail setup/func/slow_1p08V_125C: -0.039328 ns, ...u_window.bin_held[4]$_DFF_P_/Q to ...u_window.window[3]$_DFF_P_/D
    fail slew/func/slow_1p08V_125C: 1 pins over; worst rebuffer4880/A 1.005 ns (at most 1)

The flow's repair had stalled on the latches. A latch that borrows ends its path at zero slack, so with a
setup margin every one of the 2,048 latches counted as a miss and the repair gave up on them before the
window paths:

::

    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-9926] The worst path ends at the latch u_frame.g_half\[0\].g_word\[4\].word\[22\]$_DLATCH_P_.

We moved the margin into the clocks' setup uncertainty during repair, which the borrow absorbs. Two other
attempts failed first and are not kept: taking the latches' data pins out of the repair let it remove the
write data's buffers, and the borrow then ran into its 2 ns limit (-1.85 ns); a slew margin on the tree's
stage rebuilt the clock tree 0.4 ns longer and took the pin registers' input budget. With the margin in the
uncertainty, the window stage still missed by 0.25 ns after routing (slice-14): the read-half register
reached its 1,024 selects through ten buffers. Eight copies of it, two copies of each selector's bin, and the
repair allowed to spend area on the period brought slice-15 to +0.051 ns at the flow's finish, and sign-off's
slack, electrical and clocks checks passed.

.. list-table::
   :header-rows: 1

   * - run
     - flow setup (ns)
     - flow hold, fast (ns)
     - sign-off
   * - slice-13
     - latch zero hid -0.04
     -
     - setup -0.039, one slew 1.005 ns
   * - slice-14
     - -0.251
     - 0.075
     - not run
   * - slice-15
     - +0.051
     - 0.059
     - slack, electrical and clocks pass

Top sign-off
------------

The first full sign-off of the new top (top-14) failed on two checks that the layout's own reports did not show:

::

    fail unlisted/func: 1 crossings with no [[crossing]] entry: u_ctrl_reset.released (clk_ctrl) to scan_out[3] (clk_core)
    fail fanout/func/slow_1p08V_125C: 1 pins over; worst clock_gate_root5571/X 19 (at most 8)

The new chain order ends chain 3 on the control reset's released flop, which reaches ``scan_out`` only while
shifting, as the register port's flops already listed there do; it joined that entry. The event buffer's
sixteen clock gates brought the top's gates to twenty, all on one root buffer. They now hang in groups of at
most eight under the root, by position, before the trees are balanced. Top-15 gave SIGNOFF PASS, and our
checks passed on it: flat skew 0.690 ns at slow, flat setup +0.057 ns past the borrowing latches, flat hold
+0.101 ns at fast. The trunk check had to learn that a hop between two neighbouring pins, as in the top's
delay lines of clock trims, is pin access; a 30 um run on Metal3 still fails it.

The full sign-off runs of the final databases are in ``signoff.csv``, the release record and the README.
