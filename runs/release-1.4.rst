Release 1.4
===========

Release 1.4 is commit 871a67a. It adds spare cells at both levels and the ``REVISION`` register at the top, so that
a later fix can be made in metal and vias alone and software can tell a fixed chip, and it keeps release 1.3's
function at the ports, outline and pins. The runs that led to it are in the record of the spare and revision runs
(spares-01 to spares-06), and the change of the slice's output budgets in the record of the output budgets.

``make release`` ran on a clean clone of 871a67a, placed beside the locked files so that the lock check compared
them, with an empty build folder and an empty HOME, in 43 minutes, and ended with status 0:

.. code-block:: text

   LOCK PASS
   SIGNOFF PASS spc_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS spc_top: 31 passed; not applicable: frozen, rebuilt, faults

Both runs were under the release bars, with their figures within 2% of ``runs/signoff.csv``, which a recording run
of the same layouts had renewed (commit 62f84b4; its message gives the slice's wire length as 2.35 m, the file
2.37 m). ``signoff/pending`` is empty. Every one of our checks that the release runs passed:

.. code-block:: text

   PASS floorplan_utilization 0.601 of T's 396025 um2 at the floorplan, target 0.60 to 0.62
   PASS utilization 0.681 of 693333 um2 after placement, target 0.60 to 0.689
   PASS utilization 0.690 of T's 396025 um2 after placement, target 0.60 to 0.696
   PASS spares 462 cells in 33 groups
   PASS reach 118.41 um from rebuffer3961 to group 2, bound 150.0 um, 0 cells beyond it
   PASS spare check of spc_slice, 0 failed
   PASS spares 938 cells in 67 groups
   PASS reach 119.13 um from u_event_fifo.entry[6][17]$_DLATCH_P_ to group 1, bound 150.0 um, 0 cells beyond it
   PASS spare check of spc_top, 0 failed
   PASS parasitics 0 driven nets without parasitics, 2595 open outputs
   PASS setup/func/slow_1p08V_125C worst -0.000 ns, 0.012 ns past borrowing latches
   PASS hold/func/slow_1p08V_125C worst 0.090 ns
   PASS hold/func/fast_1p32V_m40C worst 0.049 ns
   PASS skew/func/slow_1p08V_125C 0.554 ns over 20039 sinks of clk_core (at most 0.7)
   PASS slew/func/slow_1p08V_125C 0 of 30652 clock pins over 0.5 ns, worst 0.405 ns at clock_memory5436/A
   PASS ir/VDD 0.132 % (spc_slice 0.038 + spc_top 0.094), at most 2.0 %
   PASS ir/VSS 0.116 % (spc_slice 0.041 + spc_top 0.075), at most 2.0 %
   PASS spc_slice/density/Metal1 worst 0.205 of the limit
   PASS spc_top/density/Metal1 worst 0.347 of the limit
   PASS tm2/spc_top 0 places under 5.0 um beside TopMetal2 wider than 5.0 um over a run of more than 50.0 um
   PASS spc_slice/trunk/nets 67 nets from clk_core to 99 gate and block clock pins
   PASS spc_slice/trunk/spacing 0 places under double spacing on 781 trunk shapes
   PASS spc_top/trunk/nets 143 nets from clk_core to 62 gate and block clock pins
   PASS spc_top/trunk/spacing 0 places under double spacing on 786 trunk shapes
   PASS l_area: 6.790 mm2 within the die plan's 7.000 mm2
   PASS notch channel: 206 wires in 374 tracks
   PASS notch/gds 0 shapes of spc_top inside the notch, 1 near it examined
   PASS notch/lef 0 of 357 pin and obstruction shapes enter the notch
   scan: PASS, 8 chains (both levels)
   Verdict: EQUIVALENT (exit 0) (both levels' final netlists)
   xcheck: PASS, control outputs known in 557 core and 139 control cycles after reset
   intent-benches: every bench passed on the RTL

The release build's routed DEFs have the same SHA-256 as the recording run's (slice ``59197286...``, top
``2a93e55a...``).

``make pin-compare`` of the release's top LEF against release 1.3's:

.. code-block:: text

   PASS order/x=0.000 22 pins in the same order
   PASS order/y=0.000 145 pins in the same order
   PASS order/y=869.400 67 pins in the same order
   234 pins in both, 0 moved, 0 failed

The slice's LEF was compared with release 1.3's by hand, pin by pin on the layers and rectangles of each port:
the same 155 pins with the same shapes. Only their antenna figures differ, since the slice was routed again.

Base layers
-----------

``make base-layers`` on the release build. A later change of metal and vias alone must give the same lines
(``make base-layers-compare BASE=DIR``, with these lines as ``base_layers_spc_slice.txt`` and
``base_layers_spc_top.txt`` in DIR). The top's GDS holds the four slices.

.. code-block:: text

   # spc_slice: 5 base layers, 107 cells with base shapes, 1437651 placements
   # not held, neither base nor metal: DigiBnd.drawing 16/0, SRAM.drawing 25/0, TEXT.drawing 63/0, prBoundary.boundary 189/4
   Activ.drawing            1/0    2265684 ea6ce8f3a5e5ba3019320256020ea3911f5c286b16744787259fe15b3ead9f99
   GatPoly.drawing          5/0    1804681 2e91e87bc9d1bec75d5af7fdbbc979f4083f3b07a9023dfec216e8343cff741b
   Cont.drawing             6/0    4614791 fc51bc4d8a10490c4443e69b2e471a2a49f431a925c2937586e618d4482cbdcf
   pSD.drawing             14/0     441656 da933d0f8dc2f92247e06355f3640c3b46251932162a75583c1a61cbe190316f
   NWell.drawing           31/0     353575 c1086140aec16282918c1920e4b6393262d5e941d50089380750a5f826ba4bd2
   total                      -    9480387 ec2c012e406b75a78c623362b029266b7b976a00cb59477033e3a19e9f6aa0af

   # spc_top: 5 base layers, 115 cells with base shapes, 6449629 placements
   # not held, neither base nor metal: DigiBnd.drawing 16/0, Recog.diode 99/31, SRAM.drawing 25/0, TEXT.drawing 63/0, prBoundary.boundary 189/4
   Activ.drawing            1/0   10226194 afef32e613b4d64b1160ee28d2aafd58659b84d5d174cc0f2d20a034abf1486a
   GatPoly.drawing          5/0    8124077 efccb1009aa2af0fb154c86d2c9390d6de065416b48e1195d59bcfabc1dd3f69
   Cont.drawing             6/0   21177198 10941e19746526c0adea855d3a0bd6de97cd9d72d1a0c0d6b0ec90fc8d820791
   pSD.drawing             14/0    2027549 3e6942e622b565859c79fae930d12fbe69cb5e9c8294bc21f39beff4fd3a1f59
   NWell.drawing           31/0    1606625 7feca7c7646b9f54c68b620af3729de07ed409f8e3ac896e50a64b95d8948890
   total                      -   43161643 fb4509488483e6dc1efba6ae298296ff5d18658665965b4f9d6f00bfb930109c

Release 1.3 against release 1.4
-------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - spares in each slice
     -
     - 33 groups: 66 sg13g2_inv_2, 66 sg13g2_nand2_1, 66 sg13g2_nor2_1, 33 each of sg13g2_xor2_1, sg13g2_a21oi_1, sg13g2_o21ai_1, sg13g2_mux2_1, sg13g2_buf_4, sg13g2_sdfrbpq_1 and sg13g2_tiehi, and 33 sg13g2_tielo ties
   * - spares at the top
     -
     - 67 groups: 134 sg13g2_inv_2, 134 sg13g2_nand2_1, 134 sg13g2_nor2_1, 67 each of the other seven, 67 ties
   * - spares' area, share of the level's cells, leakage at typical
     -
     - slice 6,167 um2, 1.12%, 74.5 nW; top 12,521 um2, 3.98%, 151.3 nW
   * - greatest distance from a cell to a group (reach 150 um)
     -
     - slice 118.41 um, top 119.13 um
   * - revision register
     - 0x00B unmapped, reads 0
     - ``REVISION``, reads 0, 16 tie cells side by side
   * - T's width, L area, pins
     - 1,041.60 um, 6.790 mm2, 234 signal pins
     - the same, no pin moved
   * - utilization at the floorplan
     - slice 0.62, T 0.600
     - slice 0.62, T 0.601 (function's cells)
   * - utilization after placement
     - slice 0.675, T 0.676 (bound 0.68)
     - slice 0.681 (bound 0.689), T 0.690 (bound 0.696)
   * - setup at slow, both levels and flat
     - no negative slack; flat +0.094 ns past the borrowing latches
     - no negative slack; flat +0.012 ns past the borrowing latches
   * - hold slice, slow, typical, fast
     - +0.195, +0.156, +0.087 ns
     - +0.172, +0.124, +0.073 ns
   * - hold top, slow, typical, fast
     - +0.105, +0.131, +0.056 ns
     - +0.111, +0.104, +0.050 ns
   * - flat hold, slow, fast
     - +0.048, +0.035 ns
     - +0.090, +0.049 ns
   * - flat skew, slow, typical, fast
     - 0.528, 0.330, 0.238 ns
     - 0.554, 0.311, 0.196 ns
   * - clock pin slew
     - 0.325 ns over 29,252 pins
     - 0.405 ns over 30,652 pins
   * - IR drop, VDD and VSS, both levels
     - 0.123%, 0.104%
     - 0.132%, 0.116%
   * - current density
     - 0.403 (slice Metal1), 0.369 (top Metal1)
     - 0.205 (slice Metal1), 0.347 (top Metal1)
   * - power at the workload, slice and top with slices
     - 29.16 mW, 132.04 mW
     - 29.51 mW, 133.13 mW
   * - workload energy, slice and top with slices
     - 43,570 nJ, 197,315 nJ
     - 44,100 nJ, 198,946 nJ
   * - cells at synthesis, slice and top
     - 28,823, 9,555
     - 28,823, 9,571
   * - cells placed, slice and top
     - 35,556 and 17,740
     - 36,267 and 18,188
   * - trunk nets and shapes, slice and top
     - 36 and 820, 188 and 845
     - 67 and 781, 143 and 786
   * - scan chains, slice and top
     - 268 to 269, 1,358 to 1,365
     - 268 to 269, 1,359 to 1,363
   * - mutants, slice and top (all, control)
     - 28/30, 17/20; 29/30, 19/20
     - the same
   * - flow against sign-off, 50 worst endpoints
     - slice: 4 output ports 0.060 ns apart (listed); top within 0.017 ns
     - slice within 0.001 ns; top within 0.014 ns (CI on abc90ae, the same layouts)

Top power rose by 1.09 mW (0.8%) and the slice's by 0.35 mW at the workload. The spares themselves switch nothing
and leak 0.45 uW in all, so the rise is in the placement and trees that changed around them; we did not break it
down further. Flat setup past
the borrowing latches fell from +0.094 to +0.012 ns, at the slice's own paths (the slice's flow reads 0.012 ns
there too); it is met. Clock pin slew rose to 0.405 ns, at the input of a memory clock buffer at the top, within
the 0.5 ns limit. The top's equalizer banks now trail the top registers' mean by 0.04 ns at slow on the routed
wires, against the plan's 0.1 ns lead; flat skew stays at 0.554 ns.

Open and not checked
--------------------

- Nothing stands in ``signoff/pending``.
- No metal fix has been made with the spares, so the clocking rule for a spare flop and the reach's timing budget
  are not tried on a real fix.
- The release run does not run the event count's own draw, nor ``make count-proof``, which CI runs.
- The slice's cells placed in release 1.3 are from its release build's sign-off report.
