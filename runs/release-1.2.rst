Release 1.2
===========

Release 1.2 is commit 9595fb5: release 1.1's event count taken into the sources, the flow reading timing as sign-off does, and the power measures of the plan's section on release 1.2. ``make release`` ran on a clean clone of that commit in which the lock check compared the locked files (0 of 55 missing or changed), with an empty build folder, on 15 cores. It rebuilt both levels from synthesis, ran the whole sign-off of both configurations under the release bars, our own checks, the grade reports and the hand-off views, in 52 minutes. It ended with exit status 2, because our trunk check failed at both levels; every other check passed.

A first release run of commit 7d94403 was stopped after the slice's sign-off had passed: the top's electrical check failed on three pins at 1.15 ns of slew at slow, behind a slice output buffer that hold repair at the global route had sized down to sg13g2_buf_1 on a 600 um wire. Commit 9595fb5 adds slew and capacitance repair on the extracted wires to the top's route stage (run top-22).

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS spc_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS spc_top: 31 passed; not applicable: frozen, rebuilt, faults

   goals  spc_slice  power_mw 29.503 (at most 32.8)   workload_energy_nj 44089 (at most 49020)
          spc_top    power_mw 133.47 (at most 152.5)  workload_energy_nj 1.9945e+05 (at most 2.2784e+05)
          spc_top    bench_hop_cycles 1025 (at most 1152)
   record spc_slice  cell_area_um2 5.5194e+05, recorded as 5.5196e+05 (runs slice-18 and top-20 recorded)
   lock   0 of 55 locked files are missing or changed
   mutants spc_slice 28 of 30 caught, 17 of 20 in control;  spc_top 29 of 30, 19 of 20
   coverage spc_slice 96.602 % of lines, 96.629 % of branches;  spc_top 99.706 %, 99.261 %
   equiv  spc_slice note: not a full proof: 196 of 9863 compare points rest on 20000 random cycles
          (u_return.g_slot[0].lanes[0][40] and 195 more)

Own checks
----------

.. code-block:: text

   PASS setup/func/slow_1p08V_125C worst -0.000 ns, 0.009 ns past borrowing latches
   PASS hold/func/slow_1p08V_125C worst 0.186 ns        PASS hold/func/fast_1p32V_m40C worst 0.122 ns
   PASS skew/func/slow_1p08V_125C 0.648 ns over 20041 sinks of clk_core (at most 0.7)
   PASS skew/func/typ_1p20V_25C 0.366 ns                PASS skew/func/fast_1p32V_m40C 0.232 ns
   PASS slew/func/slow_1p08V_125C 0 of 29222 clock pins over 0.5 ns, worst 0.280 ns at u_slice0/clkbuf_2_0__f__00300_/A
   PASS ir/VDD 0.155 % (spc_slice 0.037 + spc_top 0.118)   PASS ir/VSS 0.112 % (spc_slice 0.033 + spc_top 0.079)
   PASS spc_slice/density/Metal1 worst 0.260 of the limit  PASS spc_top/density/Metal1 worst 0.614 of the limit
   PASS tm2/spc_top 0 places under 5.0 um beside TopMetal2 wider than 5.0 um over a run of more than 50.0 um
   FAIL spc_slice/trunk/width 2 segments under double width
   FAIL spc_slice/trunk/spacing 2 places under double spacing on 802 trunk shapes
   FAIL spc_top/trunk/layers 2 segments off Metal4 Metal5, 1385 within 2.0 um of a pin left out
   FAIL spc_top/trunk/width 5 segments under double width
   FAIL spc_top/trunk/spacing 2 places under double spacing on 797 trunk shapes
   PASS l_area: 6.790 mm2 within the die plan's 7.000 mm2
   PASS notch/gds 0 shapes of spc_top inside the notch;  PASS notch/lef 0 of 357 pin and obstruction shapes enter the notch
   PASS notch channel: 204 wires in 374 tracks;  PASS floorplan check, 0 failed (slice utilization 0.675 after placement)
   scan: PASS, 8 chains (slice 268 to 269, top 1358 to 1364)
   Verdict: EQUIVALENT (exit 0), both levels' final netlists against the RTL
   xcheck: PASS, control outputs known in 557 core and 139 control cycles after reset

The timing comparison on the release's databases (``make timing-compare-slice``, ``make timing-compare-top``):

.. code-block:: text

   spc_slice  setup: largest difference -0.002 ns   hold: largest difference -0.051 ns   timing-compare: FAIL, 25 faults
   spc_top    setup: largest difference +0.019 ns   hold: largest difference -0.034 ns   timing-compare: PASS

The slice's 25 hold pairs over 0.05 ns (0.050 to 0.051 ns) are its ingress and return registers at the fast corner, late on the free-running clock. The flow times the slow and fast corners in one session, whose late cell derate is the slow corner's 1.05 x 1.07 on the fast corner's capture clock as well, where sign-off uses 1.05. They stand open in signoff/pending. The 0.35 ns of release 1.1 on the read data paths is gone: those paths are no longer among the worst, and every setup pair is within 0.019 ns.

Release 1.1 against release 1.2
-------------------------------

Power at the workload, typical corner, from each level's report and ``make power-breakdown``:

.. list-table:: Power by group (mW)
   :header-rows: 1

   * - group
     - slice 1.1
     - slice 1.2
     - top's own cells 1.1
     - top's own cells 1.2
     - top with slices 1.1
     - top with slices 1.2
   * - memories
     - 18.78
     - 13.88
     - 7.44
     - 5.82
     -
     -
   * - flops and latches
     - 9.86
     - 7.42
     - 10.25
     - 3.85
     -
     -
   * - clock buffers and gates
     - 4.61
     - 4.09
     - 5.36
     - 3.97
     -
     -
   * - data buffers and gates
     - 5.35
     - 4.12
     - 1.92
     - 1.82
     -
     -
   * - total
     - 38.60
     - 29.50
     - 24.97
     - 15.45
     - 179.37
     - 133.47
   * - workload energy
     - 57,674 nJ
     - 44,089 nJ
     -
     -
     - 268,052 nJ
     - 199,450 nJ

.. list-table:: Power by unit, with the logic that feeds each unit (mW)
   :header-rows: 1

   * - unit
     - 1.1
     - 1.2
   * - slice: four banks
     - 19.19
     - 14.22
   * - slice: pipes (windows, column sums, counters)
     - 8.62
     - 6.93
   * - slice: clock tree
     - 4.47
     - 3.82
   * - slice: accumulator loops
     - 3.33
     - 2.76
   * - slice: frame buffer, return FIFO, ingress, flank, slot flags
     - 2.57
     - 1.42
   * - top: equalizer
     - 6.52
     - 4.86
   * - top: clock tree
     - 5.32
     - 3.81
   * - top: kernel store
     - 4.90
     - 3.10
   * - top: frame input, return arbiter, register core, detector, event buffer, sequencer, broadcast
     - 7.33
     - 2.84

.. list-table:: Each measure, estimated (plan) and measured
   :header-rows: 1

   * - measure
     - estimated
     - measured
     - how it is measured
   * - A1 and A2, accumulator write-backs left out
     - 3.6 and 1.1 mW a slice
     - 4.90 mW a slice together
     - the banks, 18.78 to 13.88 mW; by sign-off's model with the measured duties, A1 alone 3.64 and A2 alone 1.13 mW. Bank writes fell from 0.408 to 0.300 of the cycles
   * - A3, the slice's register gates
     - 2.6 mW a slice
     - 2.03 mW
     - accumulator loops, slot flags, flank, frame buffer, return FIFO and pipe counters with their logic
   * - A4, windows held on a disabled column
     - 0.44 mW a slice
     - 1.60 mW
     - window selectors and column sums with their logic; the quads hold with the windows
   * - F1, smaller cells
     - 0.7 mW a slice
     - 0.04 mW, not kept
     - the slice had no setup slack to give at the global route (record of the measure runs)
   * - F2, no sg13g2_buf_16 in the slice's tree, and the gated leaves
     - 0.4 mW a slice
     - 0.65 mW
     - the slice's clock tree, 4.47 to 3.82 mW
   * - T1, the top's register gates
     - 6.2 mW
     - 7.8 mW
     - the top's sequential group 10.25 to 3.85 and clock group 5.36 to 3.97 mW, its 39 new gates included
   * - K1, kernel store reads left out after a start
     - 1.5 mW
     - 1.60 mW
     - the kernel store, 4.43 to 2.83 mW; its reads fell from 0.830 to 0.661 of the cycles

The units also carry the flow's changes between the releases (extraction, tie trees, the tree's lead), which we did not separate. A1 and K1 save only in the 63 hops after a start or restart, 41% of the workload's hops; in steady operation the slice would draw about 33.1 mW and the top with the slices about 150 mW, by these figures (estimate).

.. list-table:: Timing and layout
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - setup at slow, typical, fast (sign-off, both levels)
     - 0, 0, 0 ns
     - 0, 0, 0 ns
   * - flop-to-flop setup at slow, flat
     - +0.075 ns
     - +0.009 ns
   * - hold at slow, typical, fast, slice (sign-off)
     - +0.169, +0.181, +0.109 ns
     - +0.138, +0.174, +0.124 ns
   * - hold at slow, typical, fast, top (sign-off)
     - +0.291, +0.190, +0.100 ns
     - +0.256, +0.216, +0.122 ns
   * - hold, flat, slow and fast
     - +0.218, +0.101 ns
     - +0.186, +0.122 ns
   * - skew, flat, slow, typical, fast
     - 0.681, 0.392, 0.268 ns
     - 0.648, 0.366, 0.232 ns
   * - clock pin slew, worst
     - 0.382 ns
     - 0.280 ns
   * - IR drop, slice plus top, VDD and VSS
     - 0.147%, 0.132%
     - 0.155%, 0.112%
   * - current density, worst share
     - 0.257 slice, 0.436 top (Metal1)
     - 0.260 slice, 0.614 top (Metal1)
   * - cells at synthesis, slice and top
     - 28,149 and 11,553
     - 28,823 and 9,555
   * - cells placed, slice and top
     - 34,543 and 18,343
     - 35,580 and 18,397
   * - cell area, slice and top
     - 544,569 and 314,588 um2
     - 551,935 and 323,760 um2
   * - sign-off's utilization of the top's rows
     - 87.42%
     - 88.42%
   * - the L
     - 6.813 mm2, 4,318.08 x 2,653.56 um
     - 6.790 mm2, 4,291.68 x 2,653.56 um
   * - scan chains, slice and top
     - 268 to 269; 1,354 to 1,361 and 1,396
     - 268 to 269; 1,358 to 1,364

Open
----

- The trunk rule fails at both levels (signoff/pending, rows ``trunk_check`` and ``trunk_check_top``). In the slice, two 35 nm stubs of single-width Metal5 at Via4 and one signal wire 0.216 um from a trunk wire remain after three attempts. At the top, the route stage's repair on the extracted wires, added after the first release run, rerouted trunk nets onto Metal3 and at single width; without it the scan enable's tree missed the slew limit (run top-23).
- The top's region came out 26.4 um narrower than release 1.1's, since the floorplan sizes it at 60% from fewer cells (row ``outline``). The ports, their edges and order, and the slice are unchanged.
- 25 of the slice's 50 worst hold pairs read 0.050 to 0.051 ns apart between the flow and sign-off (row ``timing_compare_slice``).
- 4 of the 150 mutants of the event count's own draw survive (row ``count_mutants``).
- The top's own bench runs take up to 49 s each with the clock gates, over the 40 s that sign-off's help asks; sign-off's bench, gate-level and mutant checks passed within their time.
