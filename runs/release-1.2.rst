Release 1.2
===========

Release 1.2 is not signed off. Sign-off passed at both levels, but our trunk check fails once at each level, and the design counts as signed off only when sign-off and every one of our checks pass. Release 1.1 (eb3f781) is the last release whose hierarchy passed sign-off and all of our checks.

Release 1.2 is commit f41c69b: release 1.1's event count taken into the sources, the flow reading timing as sign-off does, the power measures of the plan's section on release 1.2, and release 1.1's outline kept. ``make release`` ran on a clean clone of that commit in which the lock check compared the locked files (0 of 55 missing or changed), with an empty build folder, on 15 cores. It rebuilt both levels from synthesis, ran the whole sign-off of both configurations under the release bars, our own checks, the grade reports and the hand-off views, in 44 minutes. It ended with exit status 2, because our trunk check failed once at each level; every other check passed.

Three release runs came before it. The first, of commit 7d94403, was stopped after the slice's sign-off had passed: the top's electrical check failed on three pins at 1.15 ns of slew, behind a slice output buffer that hold repair at the global route had sized down to sg13g2_buf_1. The second, of commit 9595fb5, signed off both levels (slice 29.50 mW, top with the slices 133.47 mW) but missed three targets of release 1.1: T came out 26.4 um narrower, the trunk rule failed at both levels (the route stage's slew repair on the extracted wires, added after the first run, had rerouted trunk nets at the top), and 25 hold pairs of the slice were 0.050 to 0.051 ns apart in the timing comparison. The third, of commit 144ef81, signed off both levels too, but our flat skew check failed at 0.712 ns, since the equalizer's banks led the top's registers by 0.37 ns once the slices had clock pin buffers. The record of the outline, derate and trunk runs gives the work between the second run and this one.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS spc_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS spc_top: 31 passed; not applicable: frozen, rebuilt, faults

   goals  spc_slice  power_mw 29.153 (at most 32.8)   workload_energy_nj 43566 (at most 49020)
          spc_top    power_mw 131.91 (at most 152.5)  workload_energy_nj 1.9712e+05 (at most 2.2784e+05)
          spc_top    bench_hop_cycles 1025 (at most 1152)
   record both levels within 2% of runs/signoff.csv (slice-33 and top-41 recorded)
   lock   0 of 55 locked files are missing or changed
   mutants spc_slice 28 of 30 caught, 17 of 20 in control;  spc_top 29 of 30, 19 of 20
   coverage spc_slice 96.6 % of lines, 96.6 % of branches;  spc_top 99.7 %, 99.3 %
   equiv  spc_slice note: not a full proof: 196 of 9863 compare points rest on 20000 random cycles

Own checks
----------

.. code-block:: text

   PASS setup/func/slow_1p08V_125C worst -0.000 ns, 0.094 ns past borrowing latches
   PASS hold/func/slow_1p08V_125C worst 0.063 ns        PASS hold/func/fast_1p32V_m40C worst 0.051 ns
   PASS skew/func/slow_1p08V_125C 0.588 ns over 20041 sinks of clk_core (at most 0.7)
   PASS skew/func/typ_1p20V_25C 0.373 ns                PASS skew/func/fast_1p32V_m40C 0.265 ns
   PASS slew/func/slow_1p08V_125C 0 of 29206 clock pins over 0.5 ns, worst 0.371 ns at u_slice1/clkbuf_3_0__f_clock_port10957/A
   PASS ir/VDD 0.114 % (spc_slice 0.035 + spc_top 0.079)   PASS ir/VSS 0.111 % (spc_slice 0.036 + spc_top 0.074)
   PASS spc_slice/density/Metal1 worst 0.413 of the limit  PASS spc_top/density/Metal1 worst 0.369 of the limit
   PASS tm2/spc_top 0 places under 5.0 um beside TopMetal2 wider than 5.0 um over a run of more than 50.0 um
   FAIL spc_slice/trunk/width 1 segments under double width, 1 inside a double-width shape of their net left out
   PASS spc_slice/trunk/spacing 0 places under double spacing on 861 trunk shapes
   FAIL spc_top/trunk/width 1 segments under double width, 1 inside a double-width shape of their net left out
   PASS spc_top/trunk/layers 0 segments off Metal4 Metal5, 1381 within 2.0 um of a pin left out
   PASS spc_top/trunk/spacing 0 places under double spacing on 842 trunk shapes
   PASS l_area: 6.813 mm2 within the die plan's 7.000 mm2
   PASS notch/gds 0 shapes of spc_top inside the notch;  PASS notch/lef 0 of 357 pin and obstruction shapes enter the notch
   PASS notch channel: 210 wires in 374 tracks;  PASS floorplan check, 0 failed (slice utilization 0.675 after placement)
   scan: PASS, 8 chains (slice 268 to 269, top 1358 to 1364)
   Verdict: EQUIVALENT (exit 0), both levels' final netlists against the RTL
   xcheck: PASS, control outputs known in 557 core and 139 control cycles after reset

The timing comparison on the release's databases (``make timing-compare-slice``, ``make timing-compare-top``, in CI
on the same commit):

.. code-block:: text

   spc_slice  setup: largest difference -0.001 ns   hold: largest difference -0.053 ns   timing-compare: FAIL, 6 faults
   spc_top    setup: largest difference -0.015 ns   hold: largest difference +0.000 ns   timing-compare: PASS

The slice's six hold pairs over 0.05 ns are output ports at the fast corner (``scan_out[4]``, ``scan_out[5]``,
``ret_kernel[0]``, ``ret_kernel[1]``, ``ret_value[3]``, ``ret_value[4]``), 0.053 ns more pessimistic in the flow.
Their output delays count from a reference register that sign-off's SDC helper picks for each corner in a run of
its own, where the flow's two-corner sessions pick one for both. They stand open in signoff/pending. The first
release run's 25 pairs at 0.050 to 0.051 ns, from the slow corner's aging derate on the fast corner, are gone.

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
     - 7.40
     - 10.25
     - 3.89
     -
     -
   * - clock buffers and gates
     - 4.61
     - 3.73
     - 5.36
     - 3.82
     -
     -
   * - data buffers and gates
     - 5.35
     - 4.14
     - 1.92
     - 1.77
     -
     -
   * - total
     - 38.60
     - 29.15
     - 24.97
     - 15.29
     - 179.37
     - 131.91
   * - workload energy
     - 57,674 nJ
     - 43,566 nJ
     -
     -
     - 268,052 nJ
     - 197,118 nJ

.. list-table:: Power by unit, with the logic that feeds each unit (mW)
   :header-rows: 1

   * - unit
     - 1.1
     - 1.2
   * - slice: four banks
     - 19.19
     - 14.19
   * - slice: pipes (windows, column sums, counters)
     - 8.62
     - 6.93
   * - slice: clock tree
     - 4.47
     - 3.47
   * - slice: accumulator loops
     - 3.33
     - 2.76
   * - slice: frame buffer, return FIFO, ingress, flank, slot flags
     - 2.57
     - 1.43
   * - top: equalizer
     - 6.52
     - 4.85
   * - top: clock tree
     - 5.32
     - 3.66
   * - top: kernel store
     - 4.90
     - 3.10
   * - top: frame input, return arbiter, register core, detector, event buffer, sequencer, broadcast
     - 7.33
     - 2.93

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

The units also carry the flow's changes between the releases (extraction, tie trees, the tree's lead, the clock pins' buffers), which we did not separate. The measured savings of each measure come from the measure runs on commit 9595fb5's flow, before the changes of the trunk runs, which took another 0.35 mW from each slice and 1.56 mW from the top with its slices. The top's memories now trail or lead its registers by -0.09 to 0.20 ns at slow, where the plan asks 0.3 ns of lead; sign-off's slack holds with it. A1 and K1 save only in the 63 hops after a start or restart, 41% of the workload's hops; in steady operation the slice would draw about 33.1 mW and the top with the slices about 150 mW, by these figures (estimate).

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
     - +0.094 ns
   * - hold at slow, typical, fast, slice (sign-off)
     - +0.169, +0.181, +0.109 ns
     - +0.195, +0.156, +0.086 ns
   * - hold at slow, typical, fast, top (sign-off)
     - +0.291, +0.190, +0.100 ns
     - +0.073, +0.132, +0.051 ns
   * - hold, flat, slow and fast
     - +0.218, +0.101 ns
     - +0.063, +0.051 ns
   * - skew, flat, slow, typical, fast
     - 0.681, 0.392, 0.268 ns
     - 0.588, 0.373, 0.265 ns
   * - clock pin slew, worst
     - 0.382 ns
     - 0.371 ns
   * - IR drop, slice plus top, VDD and VSS
     - 0.147%, 0.132%
     - 0.114%, 0.111%
   * - current density, worst share
     - 0.257 slice, 0.436 top (Metal1)
     - 0.413 slice, 0.369 top (Metal1)
   * - cells at synthesis, slice and top
     - 28,149 and 11,553
     - 28,823 and 9,555
   * - cells placed, slice and top
     - 34,543 and 18,343
     - 35,555 and 17,390
   * - cell area, slice and top
     - 544,569 and 314,588 um2
     - 549,413 and 317,669 um2
   * - sign-off's utilization of the top's rows
     - 87.42%
     - 87.47%
   * - the L
     - 6.813 mm2, 4,318.08 x 2,653.56 um
     - 6.813 mm2, 4,318.08 x 2,653.56 um
   * - scan chains, slice and top
     - 268 to 269; 1,354 to 1,361 and 1,396
     - 268 to 269; 1,358 to 1,364

Open
----

- The trunk rule fails once at each level (signoff/pending, rows ``trunk_check`` and ``trunk_check_top``): in the slice a 0.15 um tapered end of single-width Metal5 at a jog of the root trunk beside a supply via, at the top a 0.89 um tapered wrong-way jog of a gate trunk on Metal5. The record of the outline, derate and trunk runs gives the attempts.
- 6 output port hold pairs of the slice are 0.053 ns apart between the flow and sign-off, the flow the more pessimistic (row ``timing_compare_slice``): sign-off's SDC helper picks the ports' reference register for each corner in a run of its own, the flow's two-corner sessions one register for both.
- 4 of the 150 mutants of the event count's own draw survive (row ``count_mutants``).
- Sign-off's bench check of the top notes that its runs took 42 s in all, over the 40 s above which gate-level runs and mutants slow down; both passed within their time.
