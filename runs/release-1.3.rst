Release 1.3
===========

Release 1.3 is commit b396e74. It derives T's width from its cells at the specification's 60% utilization, lays the
top out again on the narrower outline, and keeps the function, the ports, every pin and the slice of release
1.2.1. The outline runs that led to it are in the record of the outline runs (outline-01 to outline-08).

``make release`` ran on a clean clone of b396e74, placed beside the locked files so that the lock check compared
them, with an empty build folder, in 38 minutes, and ended with status 0:

.. code-block:: text

   lock: 0 of 55 locked files are missing or changed
   SIGNOFF PASS spc_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS spc_top: 31 passed; not applicable: frozen, rebuilt, faults

Both runs were under the release bars, with their figures within 2% of ``runs/signoff.csv``, which a recording run
of the same tree had renewed. Every one of our checks that the release runs passed:

.. code-block:: text

   PASS floorplan_utilization 0.600 of T's 396025 um2 at the floorplan, target 0.60 to 0.62
   PASS utilization 0.676 of T's 396025 um2 after placement, target 0.60 to 0.68
   PASS setup/func/slow_1p08V_125C worst -0.000 ns, 0.094 ns past borrowing latches
   PASS hold/func/slow_1p08V_125C worst 0.048 ns
   PASS hold/func/fast_1p32V_m40C worst 0.035 ns
   PASS skew/func/slow_1p08V_125C 0.528 ns over 20041 sinks of clk_core (at most 0.7)
   PASS slew/func/slow_1p08V_125C 0 of 29252 clock pins over 0.5 ns, worst 0.325 ns
   PASS ir/VDD 0.123 % (spc_slice 0.035 + spc_top 0.088), at most 2.0 %
   PASS ir/VSS 0.104 % (spc_slice 0.036 + spc_top 0.068), at most 2.0 %
   PASS spc_slice/density/Metal1 worst 0.403 of the limit
   PASS spc_top/density/Metal1 worst 0.369 of the limit
   PASS tm2/spc_top 0 places under 5.0 um beside TopMetal2 wider than 5.0 um over a run of more than 50.0 um
   PASS spc_top/trunk/nets 188 nets from clk_core to 62 gate and block clock pins
   PASS spc_top/trunk/layers 0 segments off Metal4 Metal5, 1490 within 2.0 um of a pin left out
   PASS spc_top/trunk/width 0 segments under double width
   PASS spc_top/trunk/spacing 0 places under double spacing on 845 trunk shapes
   PASS l_area: 6.790 mm2 within the die plan's 7.000 mm2
   PASS notch channel: 206 wires in 374 tracks
   PASS notch/gds 0 shapes of spc_top inside the notch
   PASS notch/lef 0 of 357 pin and obstruction shapes enter the notch
   scan: PASS, 8 chains (both levels)
   Verdict: EQUIVALENT (exit 0) (both levels' final netlists)
   xcheck: PASS
   intent-benches: both benches passed on the RTL

The slice is release 1.2.1's. Its routed DEF, GDS, LEF and slow view in this build have the same SHA-256 as in
release 1.2.1's release build (``79265701...``, ``372954f4...``, ``d9cea278...``, ``5ddf3d27...``).

``make pin-compare`` of the release's top LEF against release 1.2.1's:

.. code-block:: text

   PASS order/x=0.000 22 pins in the same order
   PASS order/y=0.000 145 pins in the same order
   PASS order/y=869.400 67 pins in the same order
   234 pins in both, 0 moved, 0 failed

Release 1.2.1 against release 1.3
---------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2.1
     - release 1.3
   * - T's width
     - 1,068.48 um
     - 1,041.60 um
   * - bounding box
     - 4,318.08 x 2,653.56 um, 11.458 mm2
     - 4,291.20 x 2,653.56 um, 11.387 mm2
   * - L area
     - 6.813 mm2
     - 6.790 mm2
   * - notch
     - 2,603.52 x 1,784.16 um from (1,714.56, 869.40)
     - 2,576.64 x 1,784.16 um from (1,714.56, 869.40)
   * - pins moved
     -
     - none of 234 signal pins, supply straps of the south arm 26.88 um shorter
   * - T's utilization, floorplan and placed
     - 0.568, 0.638
     - 0.600, 0.676
   * - setup, both levels and flat
     - no negative slack; flat +0.094 ns past the borrowing latches
     - the same
   * - hold slice, slow, typical, fast
     - +0.195, +0.156, +0.087 ns
     - the same
   * - hold top, slow, typical, fast
     - +0.116, +0.158, +0.057 ns
     - +0.105, +0.131, +0.056 ns
   * - flat hold, slow, fast
     - +0.088, +0.057 ns
     - +0.048, +0.035 ns
   * - flat skew, slow, typical, fast
     - 0.568, 0.362, 0.262 ns
     - 0.528, 0.330, 0.238 ns
   * - top memories ahead of the top registers' mean at slow
     - -0.165 to 0.131 ns
     - 0.061 to 0.131 ns
   * - clock pin slew
     - 0.325 ns over 29,132 pins
     - 0.325 ns over 29,252 pins
   * - IR drop, VDD and VSS, both levels
     - 0.136%, 0.105%
     - 0.123%, 0.104%
   * - current density
     - 0.435 (top Metal1), 0.403 (slice)
     - 0.369 (top Metal1), 0.403 (slice)
   * - power at the workload, slice and top with slices
     - 29.16 mW, 131.72 mW
     - 29.16 mW, 132.04 mW
   * - workload energy, slice and top with slices
     - 43,570 nJ, 196,841 nJ
     - 43,570 nJ, 197,315 nJ
   * - top cells placed, cell area
     - 17,501, 316,540 um2
     - 17,740, 321,181 um2
   * - trunk nets and shapes, slice and top
     - 36 and 820, 140 and 781
     - 36 and 820, 188 and 845
   * - scan chains, slice and top
     - 268 to 269, 1,358 to 1,364
     - 268 to 269, 1,358 to 1,365
   * - mutants, slice and top (all, control)
     - 28/30, 17/20; 29/30, 19/20
     - 28/30, 17/20; 29/30, 19/20
   * - flow against sign-off, slice hold pairs
     - 4 output ports 0.067 ns apart
     - 4 output ports 0.060 ns apart (listed)

Top power rose by 0.32 mW (0.2%), within the goal.
Flat hold fell to +0.035 ns at fast, at the ``event_data`` output ports against their 0.0 ns budget, and to
+0.048 ns at slow, since the slices now sit later against the top's launching registers. Both meet the 50 ps
uncertainty. ``make timing-compare-top`` on the same databases: setup within 0.017 ns and hold within 0.000 ns.

Open and not checked
--------------------

- ``timing_compare_slice`` stays in ``signoff/pending``: the flow's side is now written one corner a session, and
  the remaining 0.060 ns is the layout tool's reading of an output delay against its reference register. Closing
  it needs a change to the slice's repairs, and the slice stays release 1.2.1's.
- ``count_mutants``: see the event count's records of release 1.3.
- The release run does not run the event count's own draw, nor ``make count-proof``, which CI runs.
- Release 1.2.1's count of placed top cells is not in its release record; it is taken from its release build's
  sign-off report.
