Outline, hold derate and clock trunks after release 1.2's first run
==================================================================

Release 1.2's first run (commit 9595fb5) signed off at both levels but missed three targets of release 1.1: the
outline, the trunk rule at both levels, and the flow's hold at the fast corner, 0.050 to 0.051 ns from sign-off's
on 25 of the slice's endpoints. Every run below went from synthesis to GDS with 8 threads. Trunk figures are
those of ``make trunk-check``.

Outline
-------

The top's floorplan sized T at 60% of what its memories leave free, from the cells that synthesis gives. The
power measures took about 2,000 cells out of T, so T came out 26.4 um narrower than in release 1.1. T now keeps
release 1.1's width as a setting (``TOP_REGION_WIDTH``, 1,068.48 um), and the floorplan report gives the
utilization that results and the width that 60% would give:

.. code-block:: text

   die_um 4318.08 x 2653.56
   l_area_mm2 6.813 die_plan_mm2 7.000
   top_region_um 1068.48 x 854.28
   top_region_utilization 0.568 width_at_target_um 1042.08

Every pin shape of the top's LEF is release 1.1's (236 of 236 compared), and the L is 6.813 mm2 again.

At the same time the top's route stage went back to release 1.1's hold repair on the extracted wires. The slew
and capacitance repair that the first run had added there rerouted trunk nets onto Metal3. The cause of the
slew that it had mended, a slice output buffer sized down to ``sg13g2_buf_1`` by hold repair at the global route,
is now held at the global route, where those buffers keep their size through hold repair. Sign-off's electrical
check passed on the first such top (worst data slew 0.956 ns at slow, against 1.0).

Stage stamps
------------

The first such run (top-24) had clean trunks at the top, but the slice under it was not release 1.2's. A stage's
stamp hashed its input checkpoint's DEF, which leaves out the layers set on nets, so a slice routed from an older
checkpoint with the same DEF had been kept. The stamp now hashes the checkpoint, which is byte-identical from run
to run. With release 1.2's slice (slice-22, identical to release 1.2's), the same top (top-25) had a trunk net
tapered to single width beside a supply via on Metal5:

.. code-block:: text

   FAIL spc_top/trunk/width 5 segments under double width
       clock_gate_root5279: 0.005 um wide on Metal5 at (2086.660, 310.060)
   FAIL spc_top/trunk/spacing 2 places under double spacing on 643 trunk shapes
       clock_gate_root5279 0.215 um from VSS on Metal5 at (2086.460, 309.860)

Hold derate at the fast corner
------------------------------

The flow's repair stages load the slow and fast corners together, and the grade script set the slow corner's
late cell derate, 1.05 x 1.07 with aging, for the whole session. The fast corner's capture clocks were thus
lengthened by 7% more than sign-off lengthens them. The layout tool takes a derate for library cells, and applies
it to the corner whose library they come from, so in two-corner sessions the fast corner's libraries now take
1.05. On ``u_ingress.kernel[28]``, in one session on the same database: fast hold 0.0844 ns before, 0.1212 ns after
(sign-off 0.135), slow hold and slow setup unchanged. On the rebuilt databases (slice-23, top-26):

.. code-block:: text

   spc_slice  setup: largest difference -0.001 ns   hold: largest difference -0.043 ns   timing-compare: PASS
   spc_top    setup: largest difference -0.015 ns   hold: largest difference +0.000 ns   timing-compare: PASS

On the databases that were kept (slice-33, top-40), after the changes below, the slice's comparison fails on six
output ports by 0.053 ns, the flow again the more pessimistic:

.. code-block:: text

   32  scan_out[5]        0.123     0.069     -0.053 over
   41  ret_kernel[0]      0.125     0.072     -0.053 over
   spc_slice  setup: largest difference -0.001 ns   hold: largest difference -0.053 ns   timing-compare: FAIL, 6 faults
   spc_top    setup: largest difference +0.023 ns   hold: largest difference -0.000 ns   timing-compare: PASS

Their output delays count from a reference register that sign-off's SDC helper picks for each corner in a run of
its own, a frame buffer latch at the fast corner, while the flow's stages load both corners and the helper then
picks one register for both. The slice's route and final stages also picked that register before extraction,
which read those ports' hold at -0.008 ns in the flow; they now pick it again on the extracted wires, as the
top's stages do, which leaves the routed database unchanged. The six pairs stay open.

Clock trunks
------------

The router reports where it cannot keep a non-default rule and writes that wire at default width (``TAPER`` in
the DEF). On slice-23 it did so on the clock pin's net, 44.6 um along the slice's east edge on Metal4, and it kept
single spacing to the landing pads of the supply vias and to signal wires where a trunk hopped to Metal5 for
0.8 um. Our trunk check also counted the router's 35 nm stubs at a via, which lie wholly inside the wide wire
(the merged Metal5 of release 1.2's slice GDS is 0.400 um wide at both); it now counts such a shape apart, and a
new faulty input, a stub that runs 2 um past the wide wire, fails it.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - slice trunks
     - top trunks
     - WNS slice, top (flow)
   * - slice-23, top-26
     - derate by corner
     - 1 segment, 4 places
     - 3 segments, 2 places
     - 0.019, 0.320 ns
   * - top-27
     - trunk nets first in the router's order
     - unchanged
     - unchanged
     - unchanged
   * - slice-24, top-28
     - trunk nets first, and the route without timing
     - 6 segments, 5 places
     - 1 segment
     - 0.158, 0.036 ns
   * - slice-25, top-29
     - a buffer beside the slice's clock pin drives the trunk
     - 0 segments, 1 place (0.416 um from VSS)
     - 1 segment (the top's clock pin net on Metal4)
     - -0.065, 0.349 ns
   * - slice-26, top-30
     - the supply pads covered while routing, and a buffer beside the top's clock pin
     - 1 segment, 0 places
     - 6 segments on 3 nets, 0 places
     - 0.091, 0.464 ns
   * - top-31
     - tapered trunk nets routed again; synchronizers first in each chain's control-clock part
     - as slice-26
     - 10 segments and 2.6 um on Metal3, on 2 nets
     - 0.094, 0.303 ns
   * - slice-27, top-32
     - tapered trunk nets routed again, off-layer wire counted; chain order as before
     - 1 segment of 0.15 um
     - **pass**
     - 0.094, 0.484 ns
   * - slice-28, top-33
     - pads covered two spacings wide
     - **pass**
     - 10 segments on 2 nets
     - 0.082, 0.546 ns
   * - top-34
     - slice-28, pads covered one spacing wide at the top
     - as slice-28
     - 4 nets tapered after three rounds
     -
   * - slice-29, top-35
     - slice-27 with slew and capacitance repaired again at sign-off's capacitance
     - 1 segment
     - 2 nets tapered
     - 0.094, 0.491 ns
   * - slice-30, top-36
     - trunk nets routed alone first, the other nets held back
     - 1 net tapered
     - 2 nets tapered in the trunks' own pass
     - -0.035, 0.392 ns
   * - slice-31, top-37
     - pads covered at their own size
     - **pass**
     - 1 segment, 1 place (0.417 um at a corner)
     - -0.054, 0.474 ns
   * - slice-32, top-38
     - as slice-31, the reroute ahead of the repairs
     - **pass**
     - 1 net tapered
     - -0.054, 0.480 ns
   * - top-39
     - slice-29, the reroute after the top's hold repair
     - as slice-29
     - 1 net tapered
     - 0.388 ns, hold -0.108 ns
   * - slice-33, top-40
     - pads covered one spacing wide, the reroute ahead of the repairs
     - 1 segment of 0.15 um
     - 2.16 um on Metal3, on one net
     - 0.094, 0.405 ns

We kept slice-33 and top-40 for a release run (below). The covers are obstructions over each supply via's landing pad on Metal4 and Metal5,
one spacing wider on every side, laid before detailed routing and taken off after the last repair, so that the
trunks keep double spacing from the pads: no run with covers one spacing wide or wider had a place under double
spacing, against 1 to 5 places without them. Trunk nets that still have wire narrower than their rule, or off Metal4 and Metal5, away from their pins,
are then routed again, up to three rounds, before the repairs. A buffer beside each level's clock pin takes the
pin's net, which then lies within the router's reach of the pin, and the trunk starts at the buffer at double
width.

slice-27 passed the trunk check at the top, but its slice failed sign-off's electrical check on three pins at
1.003 ns of slew at slow. The slice's repair on routed wires extracts at nominal capacitance and repairs slew and
capacitance only where they fail there, while sign-off scales the slow corner's wires by 1.12. The slice's route
stage now repairs them first on the scaled extraction, with a margin of 5%. Routing clock trunks again after the
top's hold repair moved the gated clocks and left hold at -0.108 ns (top-39), so the reroute comes before the
repairs.

Covers the size of the pads (slice-31) follow the router's rule most closely, since it keeps double spacing from
an obstruction, and cleared the slice's trunks, but a window selector path of that slice then missed setup by
0.054 ns, its launch clock 0.3 ns late behind a deeper branch of the tree. Every change to the slice also changes
its timing views and so the top's placement and routes, and the top's gate trunks, which run between the
memories' halos and the rows of supply vias south of the kernel store, came out tapered in a different place in
most runs. No setting that we tried gave clean trunks at both levels together with met timing.

The segment left in the slice is a tapered end at a jog of the root trunk, ``clock_port10957``, where the
jog's Via4 stands beside a cover; routing that net again gave the same wire three times:

.. code-block:: text

   NEW Metal5 ( 1536000 368340 ) ( 1552320 * )
   NEW Metal5 ( 1552470 367500 ) ( 1604160 * )
   NEW Metal5 TAPER ( 1552320 367500 ) ( 1552470 * )
   NEW Metal4 ( 1552320 367510 ) ( * 368340 )

   FAIL spc_slice/trunk/width 1 segments under double width, 1 inside a double-width shape of their net left out
       clock_port10957: 0.200 um wide on Metal5 at (1552.220, 367.400)
   FAIL spc_top/trunk/layers 1 segments off Metal4 Metal5, 1495 within 2.0 um of a pin left out
       clock_gate_root5240: 2.160 um on Metal3 at (1844.540, 202.340)

The top's chain 3 now ends on ``u_ctrl_reset.released``, the control reset synchronizer's last stage, which sign-off
took for a crossing into ``scan_out[3]``. Putting the synchronizers first among each chain's control-clock flops
(top-31) did not help, since that chain's control-clock part is the synchronizer alone, so the scan output's
crossing entry now names ``u_ctrl_reset.*`` beside ``u_reg_ctrl.*``, for the same reason.

Flat skew
---------

The release run of commit 144ef81 signed off both levels, but our flat skew check failed at the slow corner, and
its top was not top-40:

.. code-block:: text

   FAIL skew/func/slow_1p08V_125C 0.712 ns over 20041 sinks of clk_core (at most 0.7)
       registers 0.515 ns over 20021 sinks (budget 0.4)
       memories add 0.198 ns, their clocks 2.927 to 3.260 ns against the registers' 3.125 to 3.639 ns (budget 0.3)
       earliest 2.927 u_equalizer.g_bank[0].u_bank.u_macro/A_CLK
       latest 3.639 u_slice3/g_pipe[0].u_loop.g_bank[1].capture_word[34]$_DFF_P_/CLK

Only the top's floorplan hashed the slices' timing views, and its checkpoint does not change with them, so the
top's later stages in our build had been placed against an older slice's timing; the clean build of the release
placed it anew. The same holds for the tops of the runs above from top-25 on, whose placement is that of the last
run that changed the top's own inputs, so their trunk figures are those of the layout tool's routes on such a
placement, not of a clean build. Every top stage now hashes the views. The slices' clock pin buffers made their registers later,
and the equalizer's banks, trimmed to lead the top's registers by 0.12 ns on the estimates, led them by 0.37 ns on
the routed wires and were the earliest sinks. Trimmed to a lead of 0.02 ns (top-41), the equalizer's banks lead by
0.20 ns at slow in the views, the kernel store and the detector's memory now trail the registers' mean by 0.09 and
0.08 ns, the earliest sinks are the slices' own banks, and flat skew is 0.588 ns:

.. code-block:: text

   PASS skew/func/slow_1p08V_125C 0.588 ns over 20041 sinks of clk_core (at most 0.7)
       memories add 0.095 ns, their clocks 3.028 to 3.419 ns against the registers' 3.122 to 3.616 ns (budget 0.3)

The top's trunks then kept one tapered wrong-way jog of 0.89 um on ``clock_gate_root5296``, which the reroute did
not mend, where the release run's top had none.
