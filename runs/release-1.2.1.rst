Release 1.2.1
=============

Release 1.2.1 is commit 1ba71ea: release 1.2's function, ports, outline and targets, with clock trunks that keep
the grade's rule by the way they are built (record of the trunk runs of release 1.2.1), benches for release
1.2's surviving mutants (record of the mutant survivors), and the top's floorplan check. ``make release`` ran on a
clean clone of that commit in which the lock check compared the locked files (0 of 55 missing or changed), with an
empty build folder, on 15 cores. It rebuilt both levels from synthesis, ran the whole sign-off of both
configurations under the release bars, our own checks, the grade reports and the hand-off views, in 45 minutes.
It ended with exit status 2 because the top's floorplan check failed on T's utilization at the floorplan, 0.568
against 60%, which stands open in signoff/pending (``utilization_top``) since T keeps release 1.1's width. Every
other check passed, the trunk rule at both levels included.

A rehearsal of the same flow (``make signoff`` on commit 6bcb341, whose flow and design are those of 1ba71ea) had
given the same verdicts and the same figures the hour before.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS spc_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS spc_top: 31 passed; not applicable: frozen, rebuilt, faults

   goals  spc_slice  power_mw 29.156 (at most 32.8)   workload_energy_nj 43570 (at most 49020)
          spc_top    power_mw 131.72 (at most 152.5)  workload_energy_nj 1.9684e+05 (at most 2.2784e+05)
          spc_top    bench_hop_cycles 1025 (at most 1152)
   record both levels within 2% of runs/signoff.csv
   lock   0 of 55 locked files are missing or changed
   mutants spc_slice 28 of 30 caught, 17 of 20 in control;  spc_top 29 of 30, 19 of 20
   coverage spc_slice 96.6 % of lines, 96.6 % of branches;  spc_top 99.7 %, 99.3 %
   equiv  spc_slice note: not a full proof: 196 of 9863 compare points rest on 20000 random cycles

The surviving mutants are release 1.2's six, each of which now fails a bench beside the locked ones (``make
intent-benches-fails``; the benches passed on the RTL in this run):

.. code-block:: text

   survivor 1 (all): rtl/spc_acc_loop.sv:127: 'stage_use_read[5]' stuck at 0 ... in the logic of g_pipe[0].u_loop.unchanged
   survivor 8 (all): rtl/spc_slice_ingress.sv:34: u_ingress.flank_we is never reset
   survivor 90 (control): rtl/spc_acc_loop.sv:127: ... stuck at 0, in the logic of g_pipe[0].u_loop.unchanged
   survivor 96 (control): rtl/spc_frame_buffer.sv:66: u_ingress.pass_start stuck at 1 as the condition of 'half_copy ...'
   survivor 111 (control): rtl/spc_pipe.sv:72: g_pipe[1].u_pipe.active is never reset
   survivor 15 (all): rtl/spc_reg_core.sv:231: u_reg_core.core_alive stuck at 1
   survivor 90 (control): rtl/spc_equalizer.sv:225: ... stuck at 1, in the logic of u_equalizer.g_bank[0].u_capture_gate.enable

Own checks
----------

.. code-block:: text

   PASS setup/func/slow_1p08V_125C worst -0.000 ns, 0.094 ns past borrowing latches
   PASS hold/func/slow_1p08V_125C worst 0.088 ns        PASS hold/func/fast_1p32V_m40C worst 0.057 ns
   PASS skew/func/slow_1p08V_125C 0.568 ns over 20041 sinks of clk_core (at most 0.7)
   PASS skew/func/typ_1p20V_25C 0.362 ns                PASS skew/func/fast_1p32V_m40C 0.262 ns
   PASS slew/func/slow_1p08V_125C 0 of 29132 clock pins over 0.5 ns, worst 0.325 ns at u_slice0/clkbuf_3_0__f_clock_port10957/A
   PASS ir/VDD 0.136 % (spc_slice 0.035 + spc_top 0.101)   PASS ir/VSS 0.105 % (spc_slice 0.036 + spc_top 0.069)
   PASS spc_slice/density/Metal1 worst 0.403 of the limit  PASS spc_top/density/Metal1 worst 0.435 of the limit
   PASS tm2/spc_top 0 places under 5.0 um beside TopMetal2 wider than 5.0 um over a run of more than 50.0 um
   PASS l_area: 6.813 mm2 within the die plan's 7.000 mm2
   PASS notch/gds 0 shapes of spc_top inside the notch;  PASS notch/lef 0 of 357 pin and obstruction shapes enter the notch
   PASS notch channel: 207 wires in 374 tracks
   PASS floorplan check, 0 failed (slice: utilization 0.675 after placement)
   FAIL floorplan_utilization 0.568 of T's 418988 um2 at the floorplan, target 0.60 to 0.62
   PASS utilization 0.638 of T's 418988 um2 after placement, target 0.60 to 0.68 (top, scan chains through the slices)
   scan: PASS, 8 chains (slice 268 to 269, top 1358 to 1364)
   Verdict: EQUIVALENT (exit 0), both levels' final netlists against the RTL
   xcheck: PASS, control outputs known in 557 core and 139 control cycles after reset
   intent-benches: both benches passed on the RTL

The trunk check at both levels (``make trunk-check``, the grade report's summary line after each):

.. code-block:: text

   PASS spc_slice/trunk/nets 36 nets from clk_core to 99 gate and block clock pins
   PASS spc_slice/trunk/routed 0 of 36 trunk nets have no wires
   PASS spc_slice/trunk/layers 0 segments off Metal4 Metal5, 766 within 2.0 um of a pin left out
   PASS spc_slice/trunk/width 0 segments under double width, 0 inside a double-width shape of their net left out
   PASS spc_slice/trunk/rule 0 trunk layers without a double-width, double-spacing rule
   PASS spc_slice/trunk/spacing 0 places under double spacing on 820 trunk shapes
   PASS spc_slice: 36 of 36 trunk nets comply
   PASS spc_top/trunk/nets 140 nets from clk_core to 62 gate and block clock pins
   PASS spc_top/trunk/routed 0 of 140 trunk nets have no wires
   PASS spc_top/trunk/layers 0 segments off Metal4 Metal5, 1171 within 2.0 um of a pin left out
   PASS spc_top/trunk/width 0 segments under double width, 0 inside a double-width shape of their net left out
   PASS spc_top/trunk/rule 0 trunk layers without a double-width, double-spacing rule
   PASS spc_top/trunk/spacing 0 places under double spacing on 781 trunk shapes
   PASS spc_top: 140 of 140 trunk nets comply

The route stage's trunk reports of the release's layouts: the slice widened one tapered Metal5 segment after the
detailed route, and the repairs then routed one trunk net again, which needed nothing; the top widened two
Metal4 segments of one gate group's net after the detailed route, and the repairs moved no trunk net. Neither level needed a blocked reroute.

The timing comparison (``make timing-compare-slice``, ``make timing-compare-top``, in CI on the same commit):

.. code-block:: text

   spc_slice  setup: largest difference -0.001 ns   hold: largest difference -0.067 ns   timing-compare: FAIL, 4 faults
   spc_top    setup: largest difference +0.019 ns   hold: largest difference -0.000 ns   timing-compare: PASS

The slice's four hold pairs over 0.05 ns are output ports at the fast corner (``scan_out[4]``, ``scan_out[5]``,
``ret_kernel[0]``, ``ret_value[3]``), more pessimistic in the flow, from the reference register that sign-off picks
for each corner alone. They stay open as in release 1.2 (``timing_compare_slice``).

The top's LEF has the same 236 pins with the same shapes as release 1.2's (and so release 1.1's), and the slice's
LEF the same 155.

Release 1.2 against release 1.2.1
---------------------------------

Release 1.2's figures are those of its release run (record of release 1.2). All are sign-off's at the release or
our own checks on the release's databases.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.2.1
   * - slice setup, every corner
     - no negative slack
     - no negative slack
   * - slice hold slow, typical, fast
     - +0.195, +0.156, +0.086 ns
     - +0.195, +0.156, +0.087 ns
   * - top hold slow, typical, fast
     - +0.073, +0.132, +0.051 ns
     - +0.116, +0.158, +0.057 ns
   * - flat setup past the latches, flat hold slow and fast
     - +0.094, +0.063, +0.051 ns
     - +0.094, +0.088, +0.057 ns
   * - flat skew slow, typical, fast
     - 0.588, 0.373, 0.265 ns
     - 0.568, 0.362, 0.262 ns
   * - clock pin slew, worst
     - 0.371 ns
     - 0.325 ns
   * - IR drop VDD, VSS (slice plus top)
     - 0.114%, 0.111%
     - 0.136%, 0.105%
   * - current density, worst of the grade's limit
     - 0.413 (slice Metal1), 0.369 (top)
     - 0.403 (slice Metal1), 0.435 (top Metal1)
   * - slice power and energy at the workload
     - 29.15 mW, 43,566 nJ
     - 29.16 mW, 43,570 nJ
   * - top with slices, power and energy
     - 131.91 mW, 197,118 nJ
     - 131.72 mW, 196,841 nJ
   * - cells placed, slice and top
     - 35,555 and 17,390
     - 35,556 and 17,501
   * - cell area, slice and top
     - 549,413 and 317,669 um2
     - 549,431 and 316,540 um2
   * - utilization, slice after placement; T at the floorplan and after placement
     - 0.675; 0.568 and not judged
     - 0.675; 0.568 and 0.638
   * - trunk nets and shapes, slice
     - 36 nets, 861 shapes, 1 segment under double width
     - 36 nets, 820 shapes, none
   * - trunk nets and shapes, top
     - 171 nets, 842 shapes, 1 segment under double width
     - 140 nets, 781 shapes, none
   * - scan chains, slice and top
     - 268 to 269, 1,358 to 1,364
     - 268 to 269, 1,358 to 1,364
   * - mutants, slice and top (all, control)
     - 28/30, 17/20; 29/30, 19/20
     - 28/30, 17/20; 29/30, 19/20; each survivor fails a bench beside the locked ones
   * - L, outline, pins
     - 6.813 mm2, release 1.1's
     - 6.813 mm2, release 1.1's

The top has fewer trunk nets because its tree's balancing put fewer trims on the trunk than in release 1.2, on the
trunk cells' new placement with their padding; we did not look further into it. The top's Metal1 current density
rose from 0.369 to 0.435 of the grade's limit (at (2180.585, 309.465) um, south of the kernel store), and is still
under it.

Not run or left
---------------

- The count's long run (``make count-mutants``) is not part of a release run. CI runs the count's short draw,
  where 4 of 150 mutants of the fourth byte survive as before (``count_mutants``).
- The slice's equivalence in sign-off rests on random cycles for 196 compare points, as in release 1.2; our own
  equivalence check proves the slice's final netlist in full.
