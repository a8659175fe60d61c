Release 1.1
===========

Release 1.1 is commit eb3f781: release 1.0 with the register ``EVENTS`` brought into its routed top by the ECO
stage (record ``runs/eco-1.1.rst``). ``make release`` ran on a clean clone of that commit in which the lock check
compared the locked files, with an empty build folder, on 15 cores. It rebuilt both levels of release 1.0 and the
ECO, ran the whole sign-off of the three configurations under the release bars, our own checks on both tops,
the grade reports and the hand-off views of both releases, in 61 minutes, and ended with exit status 0.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS spc_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS spc_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS spc_top_eco: 32 passed; not applicable: rebuilt, faults

Release 1.0's databases came out bit for bit as in its own release (the routed DEFs of both levels have the same
checksums as runs slice-15 and top-15), and release 1.1's top as in run eco-07. Lines of the ECO's run:

.. code-block:: text

   lock files        0 of 137 locked files are missing or changed
   frozen placement  0 changes        frozen clock_tree  0 changes        frozen pins, pin_order, outline  0 changes
   goals  cells_added 300 (at most 1000)   cells_removed 0 (at most 700)   cells_moved 0 (at most 0)
          nets_rerouted 774 (at most 2850)
   drc    gds/wires 0 shapes of the database are missing from the GDS; deck ran 590 KLayout rules
   lvs    top/spc_top compared 51465 instances, 18301 nets and 236 ports; 0 opens, 0 shorts
   slack  hold/func/fast_1p32V_m40C 0.1004 ns, u_reg_core.u_request_sync.stage to .data_out (SCD)
   record hold_slack_ns 0.1004, recorded as 0.1004; power_mw 179.37, recorded as 179.37

Sign-off judged the hand-off GDS of release 1.1, whose boundary is cut to the L, and passed it in DRC and LVS.

Own checks on release 1.1's top
-------------------------------

.. code-block:: text

   PASS setup/func/slow_1p08V_125C worst -0.000 ns, 0.075 ns past borrowing latches
   PASS hold/func/fast_1p32V_m40C worst 0.101 ns
   PASS skew/func/slow_1p08V_125C 0.681 ns over 20054 sinks of clk_core (at most 0.7)
   PASS slew/func/slow_1p08V_125C 0 of 28761 clock pins over 0.5 ns, worst 0.382 ns at clkbuf_leaf_9_eco_clock_net/A
   PASS ir/VDD 0.147 % (spc_slice 0.046 + spc_top_eco 0.101), at most 2.0 %
   PASS spc_top/density/Metal1 worst 0.436 of the limit, 0.2614 mA/um against 0.6, at VSS (2092.6050, 302.4000)
   PASS tm2/spc_top 0 places under 5.0 um beside TopMetal2 wider than 5.0 um over a run of more than 50.0 um
   PASS spc_top/trunk/spacing 0 places under double spacing on 620 trunk shapes
   PASS l_area: 6.813 mm2 within the die plan's 7.000 mm2
   PASS notch/gds 0 shapes of spc_top inside the notch;  PASS notch/lef 0 of 357 pin and obstruction shapes enter the notch
   scan: chain 3 length 1396 pass, 144 bits; scan: PASS, 8 chains
   Verdict: EQUIVALENT (exit 0), the ECO's netlist against the patched RTL
   xcheck: PASS, control outputs known in 557 core and 139 control cycles after reset

The same checks on release 1.0's top gave its release figures again (skew 0.690 ns, clock pin slew 0.370 ns,
current density 0.328).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 top
     - release 1.1 top
   * - cells added, removed, resized, moved
     -
     - 300, 0, 0, 0
   * - nets rerouted
     -
     - 774
   * - setup at slow, typical, fast (sign-off; latches borrow)
     - 0, 0, 0 ns
     - 0, 0, 0 ns
   * - flop-to-flop setup at slow, flat
     - +0.057 ns
     - +0.075 ns
   * - hold at slow, typical, fast (sign-off, functional mode)
     - +0.285, +0.211, +0.123 ns
     - +0.291, +0.190, +0.100 ns
   * - hold, flat, slow and fast
     - +0.261, +0.101 ns
     - +0.218, +0.101 ns
   * - skew, flat, slow, typical, fast
     - 0.690, 0.395, 0.260 ns
     - 0.681, 0.392, 0.268 ns
   * - clock pin slew, worst
     - 0.370 ns
     - 0.382 ns
   * - IR drop, slice plus top, VDD and VSS
     - 0.147%, 0.132%
     - 0.147%, 0.132%
   * - current density, worst share
     - 0.328 (top Metal1)
     - 0.436 (top Metal1)
   * - cell area, placed cells
     - 309,577 um2, 18,043
     - 314,588 um2, 18,343
   * - utilization (sign-off's, of the rows)
     - 87.35%
     - 87.42%
   * - power at the workload
     - 178.9 mW
     - 179.4 mW
   * - scan chain 3, the top's segment
     - 1,359, 283
     - 1,396, 320

Open
----

- 5 of the 36 mutants drawn in the count's logic survive (``signoff/pending``, row ``eco_mutants``): all in the
  stepping of the fourth byte, which no bench run within the time can reach.
- The paths into ``u_reg_core.read_data``, release 1.0's narrowest, are held by the ECO's repair margin on them.
  The flow reads them about 0.35 ns more optimistically than sign-off, which passes them.
