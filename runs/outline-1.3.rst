The outline at 60% for release 1.3
==================================

Release 1.2.1 held T at release 1.1's width of 1,068.48 um, 56.8% utilization at the floorplan. Release 1.3 sizes
T from its cells again and lays the top out on the narrower outline. The slice is release 1.2.1's: its GDS, LEF
and timing views in every run below are byte for byte those of release 1.2.1's build. Each run went through the
whole top flow to GDS. Flat skew in these runs was measured by ``make skew`` on the flow's own extraction at slow
(``10_finish_slow.spef``), which is the extraction that sign-off reads.

Outline
-------

T's width is the cells' area at 60% plus the memories with their halos, over the slice's height, now rounded down
to a site so that utilization never falls under the target: (237,808 / 0.60 + 493,793) / 854.28 = 1,041.98 um,
1,041.60 um on the site grid. Rounded up, as before, it would read 0.5999 in the floorplan check.

.. code-block:: text

   top_region_um 1041.60 x 854.28
   top_region_utilization 0.600 width_at_target_um 1041.60
   PASS floorplan_utilization 0.600 of T's 396025 um2 at the floorplan, target 0.60 to 0.62
   PASS utilization 0.676 of T's 396025 um2 after placement, target 0.60 to 0.68

Nothing else of the L changes but what follows: S1, the notch's east end and the die's east edge move 26.88 um
west. No pin moves, since every pin row starts from S0, the notch's inner corner or the west edge
(``make pin-compare`` against release 1.2.1's LEF: 234 signal pins in both, 0 moved, order kept on all three edges).

Memory column
-------------

With the column kept 150 um from S1, the west channel would have shrunk to 67 um, under the notch-side channel
above it (89.76 um), through which the wires between T and the legs to S2 and S3 come down. The column's west halo
now lines up with that channel, and the east channel takes the rest, 127.36 um. Upright global routes on Metal2 and
Metal4 level with each memory's middle (``scripts/channel_guides.py``):

.. list-table::
   :header-rows: 1

   * - height
     - west, release 1.2.1
     - west, release 1.3
     - east, release 1.2.1
     - east, release 1.3
   * - detector state (87 um)
     - 167 of 392
     - 179 of 374
     - 255 of 624
     - 225 of 530
   * - kernel store (397 um)
     - 212 of 392
     - 227 of 374
     - 436 of 624
     - 400 of 530
   * - noise bank 1 (536 um)
     - 244 of 392
     - 208 of 374
     - 436 of 624
     - 419 of 530 (79%)
   * - noise bank 0 (782 um)
     - 241 of 392
     - 253 of 374 (68%)
     - 215 of 624
     - 250 of 530

The global route ended without overflow, and the detailed route without violations.

Memory clocks
-------------

In outline-01 the kernel store and the detector state trailed the top's registers' mean by 0.20 ns on the routed
wires, and the equalizer's banks led by 0.08 ns. The kernel store's read path was the top's worst setup path
(0.265 ns). Reading the finished database both ways showed where the estimate went wrong: from the memory root's
output to the equalizer banks' buffer the placement estimate gave 0.25 ns and a 0.50 ns slew, the routed wires
0.105 ns and 0.23 ns.

.. code-block:: text

   estimate             2.783 3.033 3.299 3.300   slew at the buffer 0.503
   Metal4's wire values 2.807 2.901 3.087 3.088   slew at the buffer 0.213
   routed               2.780 2.885 3.075 3.076   slew at the buffer 0.230
   (memory root X, bank buffer A, bank buffer X, bank A_CLK)

Setting the clock wire values alone changed nothing, since the branch is estimated as signal wires (outline-02).
With Metal4's values for both kinds the estimate came within 0.05 ns of the routed wires (outline-03). The
allowance that took the registers' mean 0.11 ns late had also moved the memories' target, and the estimated mean
of the top's registers now reads within 0.05 ns of the routed one, so the allowance was taken off (outline-04).

That moved the balance between the levels. The allowance had also set the slices' registers later than the top's,
and without it the top's register trees, which read 0.05 to 0.15 ns later on the routed wires, became the latest
sinks of the hierarchy: flat skew 0.769 ns in outline-05, with the top's registers' mean 3.538 ns against the
slices' 3.359 ns in flat timing. The allowance now applies to the slices' balance alone, at 0.15 ns, and the
memories aim at the registers' estimated mean (outline-06):

.. code-block:: text

   PASS skew/func/slow_1p08V_125C 0.528 ns over 20041 sinks of clk_core (at most 0.7)
       registers 0.432 ns over 20021 sinks (budget 0.4)
       memories add 0.096 ns, their clocks 3.054 to 3.328 ns against the registers' 3.150 to 3.582 ns (budget 0.3)

   registers 2213 2.977 3.269, mean 3.122 (routed, middle of early and late)
   memory u_detector.u_state.u_macro 3.077 lead 0.046
   memory u_equalizer.g_bank[0].u_bank.u_macro 3.008 lead 0.114
   memory u_equalizer.g_bank[1].u_bank.u_macro 3.007 lead 0.115
   memory u_kernel_store.u_store.u_macro 3.033 lead 0.089

The plan asked for a lead of 0.3 ns. Outline-08 built it (routed leads 0.26 to 0.37 ns) and the top's memories
became the earliest sinks, with flat skew at 0.674 ns, 0.026 ns inside the limit. The routed slack does not ask
for it: the kernel store's read path keeps 0.371 ns at a lead of 0.1 ns, and the memories' inputs 1.24 ns of setup.
The plan now gives 0.1 ns.

With the placement's memory latency at 0.1 ns and no allowance (outline-04), the trunk stage left two Metal3
stretches of 2.36 and 3.80 um on the tap net at pins, so that run missed the trunk rule. Outline-06 and outline-07,
with the allowance, met it with two segments widened and none left.

Scan enable slew
----------------

Sign-off's electrical check failed on outline-01:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 3 pins over; worst u_frame_input.u_token_gate.u_cell/SCE 1.166 ns (at most 1)

A branch of the scan enable's tree runs 810 um from ``load_slew11123`` (``sg13g2_buf_1``) in the east channel to the
token gate in the equalizer band, over Metal3 and Metal5. The global route's estimate read its load at 0.63 ns,
within the repair's 70% of the limit. The scan and test trees carry no timing in use, so at global route each
driver in them is now sized up until every load is within 0.4 ns (20 drivers in outline-03). Sign-off's electrical
check then passed, and the worst routed data transition of the top is 0.87 ns.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup, hold (ns)
     - flat skew (ns)
     - trunks
   * - outline-01
     - T at 60%, column on the notch-side channel
     - +0.265, +0.041
     -
     - pass
   * - outline-02
     - lead 0.1 ns, clock wire values only
     - +0.328, +0.045
     -
     - pass
   * - outline-03
     - Metal4 values for the branch, scan and test trees sized
     - +0.403, +0.060
     -
     - pass
   * - outline-04
     - placement latency 0.1 ns, no allowance
     - +0.353, +0.095
     - 0.598
     - 2 left
   * - outline-05
     - placement latency 0.3 ns, no allowance
     - +0.280, +0.086
     - 0.769
     - pass
   * - outline-06
     - allowance 0.15 ns on the slices' balance alone (kept)
     - +0.371, +0.056
     - 0.528
     - pass
   * - outline-07
     - as outline-06, placement latency 0.3 ns
     - +0.345, +0.096
     - 0.562
     - pass
   * - outline-08
     - as outline-06, lead 0.3 ns
     - +0.526, +0.097
     - 0.674
     - pass

Outline-06 is the layout of commit fabcfc7. Sign-off of the top passed on it (31 checks), beside release 1.2.1's slice. The
flat hold slack fell from release 1.2.1's +0.088 and +0.057 ns to +0.048 ns at slow and +0.035 ns at fast, since the
slices now sit later against the top's launching registers. Not checked in these runs: the typical corner's flat
timing, and the top's placement at other memory column positions than the two described.
