Release 1.2 measures (slice-17, top-17 to top-20)
=================================================

The first run of the power measures, on the flow that reads timing as sign-off does (record of the timing comparison), and the clock runs that followed it. The measures are those of the plan's section on release 1.2, with the review's changes: A1 to A4 and the slice's tree without sg13g2_buf_16 (F2) in the slice, T1 and K1 at the top. F1 was tried first and left out.

F1 on its own
-------------

Power recovery (``repair_timing -recover_power 100`` inside the global route stage's setup margin) changed 0.04 mW of the slice. The slice had no room to give: at that stage it sits 0.134 ns inside its 0.2 ns margin on the bank read capture, and the repair gave nothing back. F1 was not kept. The slice's tree without sg13g2_buf_16 drew 4.98 mW at the tree's stage against 5.38 mW with it, in a quick estimate with the baseline's activity, and was kept.

First run of the measures
-------------------------

Both levels were built from synthesis and run through the whole sign-off. Every check passed but ``record`` (the figures moved from ``runs/signoff.csv``) and, at the top, ``levels`` (the slice's report said FAIL for its record). The goals passed:

::

    spc_slice  power_mw 29.173 (goal at most 32.8)   workload_energy_nj 43,596 (49,020)
    spc_top    power_mw 132.068 (152.5)               workload_energy_nj 197,359 (227,840)

A first slice run read a GDS left from the baseline, since the GDS had not been made again after the flow, and its LVS failed on 534,478 missing shapes. That run was stopped and run again after ``make slice-gds top-gds``; the figures above are from the second.

.. list-table:: Power at the workload, typical corner (mW)
   :header-rows: 1

   * - group
     - slice-16
     - slice-17
     - top-16, own cells
     - top-17, own cells
   * - memories
     - 18.78
     - 13.88
     - 7.44
     - 5.82
   * - flops and latches
     - 9.86
     - 7.39
     - 10.24
     - 3.83
   * - clock buffers and gates
     - 4.61
     - 3.81
     - 5.24
     - 3.95
   * - data buffers and gates
     - 5.35
     - 4.09
     - 2.10
     - 1.78
   * - total
     - 38.59
     - 29.17
     - 25.03
     - 15.38

Per measure, from the units and groups of ``make power-breakdown`` on both runs. The units also carry the changes of the flow between the runs (the extraction, the tie trees), which we did not separate:

.. list-table::
   :header-rows: 1

   * - measure
     - estimated (plan)
     - measured
     - how it is measured
   * - A1 and A2
     - 3.6 and 1.1 mW a slice
     - 4.90 mW a slice together
     - the four banks, 18.78 to 13.88 mW; sign-off's model with the measured duties gives 3.64 for A1 alone and 1.13 for A2 alone. Bank writes fell from 0.408 to 0.300 of the cycles
   * - A3
     - 2.6 mW a slice
     - 1.90 mW
     - accumulator loops 3.33 to 2.57, slot flags 0.29 to 0.01, flank 0.30 to 0.08, frame buffer 0.59 to 0.20, return FIFO 0.67 to 0.43
   * - A4
     - 0.44 mW a slice
     - 1.61 mW
     - window selectors 5.07 to 4.21 and column sums 3.11 to 2.36, their logic included, where the estimate took the windows alone; the quads hold with the windows
   * - F2 and the gated leaves
     - 0.4 mW a slice
     - 0.93 mW
     - the slice's clock tree, 4.47 to 3.54; the gates of A3 and A4 take their share of it too
   * - T1
     - 6.2 mW
     - 7.8 mW
     - the top's flops 10.20 to 3.83, clock buffers 5.19 to 3.79, less 0.11 mW of new gates
   * - K1
     - 1.5 mW
     - 1.60 mW
     - the kernel store, 4.43 to 2.83; its reads fell from 0.830 to 0.661 of the cycles

The slice's sign-off setup slack was 0 everywhere, with the bank read capture at +0.162 ns the worst flop path; hold +0.099 ns at fast. The top's hold was +0.008 ns at fast.

Skew across the hierarchy
-------------------------

Our own checks on slice-17 and top-17 passed but for the flat skew: 0.756 ns at slow against 0.7. The registers spread over 0.471 ns, the latest being the equalizer's gated stage registers at the top (4.156 ns), and the earliest sink was a bank of slice 1 (3.400 ns). On the routed wires the top's registers came out about 0.24 ns later than the tree's estimates and its memory branches about 0.06 ns earlier, so its memories led its registers by 0.54 ns instead of 0.3.

.. list-table:: Flat skew at slow on the flow's extraction
   :header-rows: 1

   * - run
     - change
     - skew
   * - top-17
     - the measures
     - 0.756 ns
   * - top-18
     - the slice's banks lead 0.2 ns at the tree's stage (slice-18; 0.3 before)
     - 0.710 ns
   * - top-19
     - and the top's register mean taken 0.2 ns later at the tree's stage
     - 0.787 ns: the slices now 0.1 ns late, the equalizer's banks 0.40 ns ahead
   * - top-20
     - the register mean 0.11 ns later, the memories trimmed to 0.12 ns on the estimates
     - 0.661 ns (0.251 at fast)

The slice's bank read capture lost the 0.1 ns of the lead (flow WNS 0.162 to 0.065 ns). Slice-18 and top-20 then went through the whole sign-off, which also renewed ``runs/signoff.csv``; the release record gives their figures.

Trunk rule in the slice
-----------------------

The recording run of slice-18 and top-20 passed both sign-offs and every own check but the trunk rule in the slice:

::

    FAIL spc_slice/trunk/width 4 segments under double width
        clk_core: 0.200 um wide on Metal5 at (1618.425, 435.860)
        clk_core: 0.200 um wide on Metal4 at (1618.940, 380.420)
        clknet_3_0__f_clk_core: 0.200 um wide on Metal5 at (1041.980, 303.140)
    FAIL spc_slice/trunk/spacing 2 places under double spacing on 746 trunk shapes
        clk_core 0.275 um from bc_kernel[2] on Metal4 at (1618.940, 380.420)

The tree without sg13g2_buf_16 placed its root farther from the clock pin, and the router then left the pin, on Metal5 at the east edge, northward on Metal4 for 55 um at the pin's width before turning west. The trunk now reaches 99 gates instead of 68, through 33 nets. Three attempts followed, each through the slice's flow and the trunk check:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - trunk check
   * - slice-19
     - a sg13g2_buf_16 root, as before the measures
     - worse: the root went 60 um farther north and the pin's net ran 120 um along the edge; setup -0.094 ns
   * - slice-20
     - the net from the pin to the root kept on Metal5, the pin's layer
     - the pin's net leaves westward as in release 1.1; 2 segments and 2 places left
   * - slice-21
     - double-pad vias (Via3_s, Via4_s) in the trunk rule
     - no change: the router kept Via4_YX and the same wires

Slice-20 is kept. What is left are two 35 nm stubs of single-width Metal5 where a double-width wire meets a Via4, whose Metal5 pad is 0.2 um tall, and one place where a signal net passes 0.216 to 0.330 um from a trunk wire on Metal5. They stand open in signoff/pending (row ``trunk_check``).
