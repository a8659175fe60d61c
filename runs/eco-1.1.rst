Release 1.1 ECO: runs eco-01 to eco-07
======================================

The ``EVENTS`` register is brought into release 1.0's routed top (run top-15, rebuilt by release 1.0) by the ECO
stage in ``eco/``. Every run below starts from the same routed top, locks all of its cells, and is judged by the
ECO's sign-off configuration (``--only frozen,electrical,goals,slack,clocks``, 30 to 60 s a run) before anything
else. The patch changed three times on the way, each time for a cause that these runs showed.

Counter
-------

Run eco-01 copied the read data register's whole fan-in cone from the patched netlist (725 gates) and a plain
32-bit counter. The flow ended 2.116 ns short from ``count[1]`` to ``count[31]``: synthesis had made the
increment a ripple of 23 gates. The count became four bytes, each stepped when a flag beside it says that all
bytes below read 0xFF.

Run eco-02 then missed by 0.624 ns from ``event_ready``, which arrives 3.9 ns into the cycle and went through 12
levels to the count. The take and the clear are now held one cycle, so the pin reaches one gate, and a read adds
the held take, which keeps the interface's ordering.

.. code-block:: text

   eco-01  flow  -2.116 ns  count[1] -> count[31], 23 gates of the increment
   eco-02  flow  -0.624 ns  event_ready -> total[31], 12 levels after the pin
   eco-03  flow  +0.116 ns  (held take and clear)

Read path
---------

From eco-03 on the flow met its own timing, but sign-off did not. The copied cone reads registers across T (the
equalizer's and detector's captures, the kernel store) and its 736 gates were placed near the register port, so
their wires ran beside T's read path from ``u_reg_core.addr`` to ``read_data``, which had +0.056 ns in release
1.0's sign-off. Sign-off read -0.37 ns there, 1,109 cells added (over the goal of 1,000) and 3,375 nets rerouted
(over 2,850). Capturing the count in 32 new flops beside ``read_data`` (eco-04) kept the cone small, but T has
few gaps wide enough for a scan flop near the register port, and legalization took flops up to 600 um away. The
long wires to them, and the repair's buffers on those wires, coupled to the same read path: sign-off read -0.05
to -0.92 ns over several variants of placement, clocking and repair, and the leaves that fed the far flops broke
the clock slew limit at the typical corner.

.. code-block:: text

   eco-03  sign-off  setup -0.378 ns  addr[0] -> read_data[9]   cells added 1,109  nets rerouted 3,375
   eco-04  sign-off  setup -0.047 to -0.921 ns  addr[0] -> read_data[25], clear_held -> total[26]
                     clock slew 369 to 542 ps at typical (limit 150 ps) on leaves of far flops

The aggressors on the read path's nets, from the two sign-off runs' parasitics, were new nets: chains of repair
buffers to the far flops and the read data's new loads. Double spacing for the new nets (eco-04b) made the
router move 5,033 nets and broke hold on the scan paths, so it was dropped.

Final form (eco-05, eco-06)
---------------------------

The read data register keeps its release 1.0 logic, and the count joins its next value by an OR, since every
other choice reads 0 at 0x00A. The patched RTL names the old next value ``read_kept``, and the ECO stage takes
it from the routed design at the register's data pin. That leaves 187 gates and 37 flops, nothing to sweep, and
the read path's only change is the OR. The new flops get a clock tree of their own, joined to the ungated core
tree where their mean arrival meets the middle of the top's registers, and the scan enable through a buffer of
its own.

Run eco-05 then failed only on the read path, by 0.225 ns: the OR is one more gate on a path that had 0.056 ns.
The flow saw +0.137 ns there, since its extraction reads those wires about 0.35 ns faster than sign-off's. In
eco-06 the repair keeps 0.4 ns more setup margin on the paths into ``read_data`` and may buffer their nets, which
it did with five buffers.

.. code-block:: text

   eco-05  sign-off  setup -0.225 ns  addr[0] -> read_data[25]   cells added 287  nets rerouted 778
   eco-06  sign-off  frozen, electrical, slack, clocks, equiv PASS   cells added 296, removed 0, moved 0
                     nets rerouted 801, hold +0.106 ns

Clock tree (eco-07)
-------------------

Our own flat checks on eco-06 failed where sign-off's clock checks, which see only the top's registers, passed:

.. code-block:: text

   eco-06  skew/func/slow_1p08V_125C 0.781 ns over 20054 sinks (at most 0.7), latest 3.682 u_reg_core.u_event_count.total[25]
           slew/func/slow_1p08V_125C 0.651 ns at clkbuf_1_4__f_eco_clock_net/A (at most 0.5)

The new flops' tree had been joined where the placement's estimate put their mean arrival at the middle of the
top's registers (3.26 against 3.27 ns), but its wires to the spread flops, 1,425 um at the root alone, came out
0.4 ns slower once routed, and the root, a buf_8, drove them with a slow edge. In eco-07 the root is a buf_16,
and the joint is chosen again on the routed, extracted wires, which moved it two levels up the tree:

.. code-block:: text

   eco-07  placement: joins clknet_2_2_0_clock_top_root5385, mean arrival 3.418 against 3.291 ns
           routed:    joins clknet_0_clock_top_root5385,     mean arrival 3.198 against 3.246 ns
           skew/func/slow_1p08V_125C 0.681 ns over 20054 sinks, latest 3.580 u_equalizer.s3_estimate[12]
           slew/func/slow_1p08V_125C worst 0.382 ns at clkbuf_leaf_9_eco_clock_net/A

Release 1.0 had 0.690 ns of flat skew at slow. The ECO's flops now lie inside the registers' spread, and the
joint's one more load moved the equalizer's latest flops by 6 ps.

Mutants in the count's logic
----------------------------

Sign-off's draw over the whole design lands a few mutants in the new lines. ``make eco-mutants`` keeps every other
module free of mutants and draws three times (seeds 1 to 3) with the patched bench:

.. code-block:: text

   draw    mutants  in the new logic  caught  survived
   seed 1       51                 9       8         1
   seed 2       53                14      13         1
   seed 3       55                13      10         3

The five survivors all lie in the stepping of the count's fourth byte: ``step[2]`` and ``step[3]`` stuck or
inverted, ``byte_full[0]`` stuck at 0 where it enables the fourth byte, and one bit of the fourth byte's
increment. Each changes the count only once 2^24 records have been taken since a clear. The block makes at most
256 records a hop of at least 1,024 cycles, so that takes about 65,000 hops or 67 million core cycles, where the
bench's runs together have 40 s. The bench's ``event_count`` run takes 66,560 records without a clear and reads
the count densely across 0xFFFF, so every mutant of the first three bytes and of their flags is caught; before
that run a flag of the second byte survived. The five stay open in ``signoff/pending`` as ``eco_mutants``.

Before the patch, the same bench fails on release 1.0's RTL in 10 of its 11 runs (``EVENTS read 0, the port took
2872 records since the clear``); the resets run passes there, since it reads ``EVENTS`` only right after resets.
