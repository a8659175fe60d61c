Release 1.0
===========

Release 1.0 was built from commit aeec81f in a fresh clone with an empty HOME, by ``make release``: the flow of
both levels from synthesis to GDS, a sign-off run of each level that records its figures (``runs/signoff.csv``),
our own checks, the grade reports and the hand-off views, and then a sign-off run of each level under the
release bars. The whole run took 76 minutes on 15 cores. The databases came out identical to those of runs
slice-15 and top-15 (same figures in every report), since every stage runs at a fixed thread count.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - run
     - verdict
   * - ``spc_slice``, recording
     - SIGNOFF PASS: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   * - ``spc_top``, recording
     - SIGNOFF PASS: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   * - ``spc_slice``, release bars
     - SIGNOFF PASS: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   * - ``spc_top``, release bars
     - SIGNOFF PASS: 30 passed; not applicable: lock, frozen, rebuilt, faults

The lock check has nothing to compare in a clone outside the project's workspace, where the locked limits are
not beside it. It passed in the runs slice-15 and top-15 made in the workspace on the same sources.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``spc_slice``
     - ``spc_top``
   * - synthesized cells
     - 28,149
     - 11,468
   * - die area (um2)
     - 1,383,524
     - 11,458,284 (bounding box; the L is 6.813 mm2)
   * - cell area after routing (um2)
     - 544,569
     - 309,577
   * - setup slack (ns)
     - 0 (latches borrowing; no negative slack)
     - 0 (the same)
   * - hold slack, worst corner (ns)
     - +0.109 (fast)
     - +0.115 (fast)
   * - power at the workload (mW, typical)
     - 38.6
     - 178.9
   * - mutants, release bars (own bench)
     - 28/30 and 19/20
     - 30/30 and 20/20
   * - coverage, lines and branches
     - 98.6% and 99.0%
     - 99.7% and 99.2%

At the release the slice's mutants count only the top-level bench. The slice's own bench, an extra bench,
catches the two that the top's ports cannot see (9 and 96, ``runs/mutants.rst``), and the recording run caught
30/30 and 20/20 with it. The third survivor of the release draw, 31, inverts ``scan_en`` at the test enable of
pipe 1's clock gate, so the gate passes every edge in use. The pipe's registers then also load in idle cycles, but
nothing downstream reads them without the issue and stage valid flags, which are clocked by the ungated clock, so
nothing changes at the ports. The recording run's draw set the same mutant aside by the rule on scan mode.

Our own checks
--------------

::

    PASS setup/func/slow_1p08V_125C worst -0.000 ns, 0.057 ns past borrowing latches
    PASS hold/func/fast_1p32V_m40C worst 0.101 ns
    PASS skew/func/slow_1p08V_125C 0.690 ns over 20017 sinks of clk_core (at most 0.7)
    PASS slew/func/slow_1p08V_125C 0 of 28696 clock pins over 0.5 ns, worst 0.370 ns at clkbuf_3_0__f__00502_/A
    PASS ir/VDD 0.147 % (spc_slice 0.046 + spc_top 0.101), at most 2.0 %
    PASS ir/VSS 0.132 % (spc_slice 0.037 + spc_top 0.095), at most 2.0 %
    PASS tm2/spc_top 0 places under 5.0 um beside TopMetal2 wider than 5.0 um over a run of more than 50.0 um
    PASS l_area: 6.813 mm2 within the die plan's 7.000 mm2
    PASS notch channel: 205 wires in 374 tracks
    PASS notch/gds 0 shapes of spc_top inside the notch, 1 near it examined
    PASS notch/lef 0 of 357 pin and obstruction shapes enter the notch
    scan: PASS, 8 chains
    xcheck: PASS, control outputs known in 533 core and 133 control cycles after reset

Equivalence of both levels' final netlists with the RTL passed, and the slice's floorplan check passed.

Grade reports
-------------

Trunk compliance (``build/reports/trunk_LEVEL.rpt``), first lines of the top's and the slice's verdict:

::

    trunk compliance of spc_top, 10_finish.def
    root clk_core, 107 trunk nets to 23 gate and block clock pins
    Metal4: width 0.400 um, spacing 0.420 um (double the layer's 0.200 and 0.210)
    Metal5: width 0.400 um, spacing 0.420 um (double the layer's 0.200 and 0.210)
    net              depth  driver             layers away from pins (um)     narrowest  closest          verdict
    clk_core         0      clk_core           Metal4 11.340, Metal5 336.240  0.400/0.400  Metal4 0.450/0.420  PASS
    clock_trunk5355  1      clock_trunk5545/X  Metal5 334.560                 0.400/0.400  Metal5 0.540/0.420  PASS
    ...
    PASS spc_slice: 32 of 32 trunk nets comply

Current density (``build/reports/current_density_LEVEL.rpt``), the top's:

::

    layer      unit        worst  grade limit  LEF limit  share  verdict  where (net, um)
    Metal1     mA/um      0.1967          0.6          1  0.328  PASS     VDD (1653.9700, 381.7800)
    Via1       mA a cut  0.00978         0.24        0.4  0.041  PASS     VSS (2638.3800, 498.9600)
    Metal4     mA/um     0.01837          1.2          2  0.015  PASS     VDD (2117.1450, 536.0050)
    TopMetal1  mA/um      0.2336            9         15  0.026  PASS     VDD (55.5600, 2209.9600)
    TopVia2    mA a cut   0.1623            6         10  0.027  PASS     VSS (25.5600, 1326.7800)
    PASS spc_top: 11 layers judged, worst share 0.328

The slice's worst share is 0.257, on Metal1.

What stays open or weak
-----------------------

- Flat skew has 10 ps in hand (0.690 ns against 0.7 ns at slow).
- Scan leaves the latch arrays' read and write selection untested without two-cycle patterns (the plan, Resets
  and test).
- Grid current at the levels' supply pins is set by the chip's feed and is not judged here (integration notes).
