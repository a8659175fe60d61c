Slice runs 07 and 08: first routed slice
========================================

The slice was taken from placement through the clock tree, global and detailed routing, fill and GDS. The
router finished with no violation in five passes, and the flow's own extraction gave +0.008 ns of setup slack
at the slow corner. A sign-off run of slack, electrical and clocks on that database failed on four counts:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 180 pins over; worst u_ingress.kernel[15]$_DFF_P_/RESET_B 1.733 ns (at most 1)
   fail port_buffers: 62 ports meet logic with no buffer or pad between: bc_flank_we, bc_frame_beat[0], ...
   fail slew/func/typ_1p20V_25C: 160.41 ps (at most 150), u_flank.coefficients[38]$_DFFE_PN1P_/CLK
   fail setup/func/slow_1p08V_125C: -0.049643 ns, bc_kernel[24] to u_ingress.kernel[24]$_DFF_P_/D

The reset pins of registers without a reset are tied high. Placement repair had grown trees of inverters and
one-drive buffers behind some tie cells, out to pins a millimetre apart. The flow's timer takes constant nets
off its slew checks, so repair never saw them, while sign-off did. The tree stage now removes every buffer and
inverter behind a tie cell and gives each pin a tie cell of the right value.

Sign-off wants a buffer between each switching port and the logic. The tree stage buffers every port but the
clock and the test inputs, and keeps those buffers by dont_touch, since repair took them out again as
needless. The clock tree aims at 0.2 ns at the registers at the slow corner instead of 0.25 ns, which keeps
the typical corner under its 150 ps.

With these (slice-08) the tie slews and the typical clock slew passed, and setup got worse: -0.403 ns at the
slow corner, on a path from the kernel broadcast register into pipe 1's window select, where the flow read
+0.056 ns. Two faults remained, both seen for the first time here: 36 scan enable pins with a slew of up to
1.2 ns, and two ports whose buffers from placement repair had been removed. The next record covers them.

.. list-table::
   :header-rows: 1

   * - run
     - flow setup (ns)
     - sign-off setup (ns)
     - slew faults at slow
     - ports without buffer
     - worst clock slew at typical (ps)
   * - slice-07
     - +0.008
     - -0.050
     - 180
     - 62
     - 160
   * - slice-08
     - +0.056
     - -0.403
     - 36
     - 2
     - under 150
