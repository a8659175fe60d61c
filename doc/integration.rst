Peipus-SPC integration notes
============================

Peipus-SPC is handed to chip integration as one hard block, ``spc_top``, which holds the four ``spc_slice`` partitions. The block is an L whose north-east notch is left to the beamformer's FFT memories. These notes give what the chip needs to place, connect, time and test it. The ports' behaviour is in the interface notes and the timing budgets are derived in the plan.

Every figure below was measured on the routed databases of release 1.7, the changed top beside release 1.4's slice, with the current grade script (aging 1.05 x 1.07 on the slow corner's late cell delays). Release 1.7 keeps release 1.4's outline, ports, pins, cells and clock trunks, and changes the function at edges of ``CTRL.ENABLE`` behind held beats, at a register write around a core reset, and ``REVISION`` (see What changed for the chip). ``make integration-figures`` prints the outline, pins, supply pins and clock figures again from the views of ``make views``, and ``make grade-reports`` gives the trunk and current density reports.

Outline
-------

The origin is the die's south-west corner. The outline is the bounding box less the notch, and the block draws nothing in the notch: no shape of the GDS on any layer, fill included, and no pin, obstruction or outline shape of the LEF (``make notch-free``).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - bounding box
     - (0, 0) to (4,291.200, 2,653.560) um
   * - notch
     - (1,714.560, 869.400) to (4,291.200, 2,653.560) um, 2,576.640 x 1,784.160 um
   * - area of the L
     - 6.790 mm2
   * - ``spc_slice`` inside it
     - 1,619.520 x 854.280 um, four times

The LEF draws the L on the OVERLAP layer and its obstructions cover Metal1 to TopMetal2 over the L only. The GDS boundary (189/4) is the same L. We draw no metal fill in the block.

What changed for the chip
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.7 is metal revision 3 of release 1.4, made on release 1.6's metal. It is made in the metal and via layers alone, on release 1.4's base layers, which stay exactly as taped out. What the chip sees change against release 1.6:

- Every edge of ``CTRL.ENABLE`` written while beats wait at the frame port takes effect in order when they move on. A write of 0, 1 and 0 to ``CTRL`` in that time is a start followed by a discard, as with the stream idle. Release 1.6 lost the rise and kept the old hop count and detector state (interface notes, Start, restart and enable).
- A register write raised after the first rising ``clk_ctrl`` edge at which ``rst_core_n`` is high is performed, wherever the release falls in the ``clk_ctrl`` period. Release 1.6 acknowledged such a write without performing it when ``rst_core_n`` had risen less than about two ``clk_core`` periods before that edge. A request that is high while ``rst_core_n`` is low is still acknowledged after the release without being performed (interface notes, Resets).
- ``rst_core_n`` now also clears a flag of the register port in the ``clk_ctrl`` domain directly, under the same 7.8125 ns bound from the pin as the core reset's synchronizer.
- ``REVISION`` at 0x00B reads 3.
- Nine masks are made again against release 1.6: Metal1 to Metal5 and Via1 to Via4. Every base layer (Activ, GatPoly, Cont, pSD, NWell), TopVia1, TopMetal1, TopVia2 and TopMetal2 stay as in release 1.4. The slice is unchanged in every layer.
- Outline, pins, supply straps, cells and their places are release 1.4's. Seven more spare cells carry logic, four of group 16, two of group 23 and a buffer of group 10 in T, among them one spare flop that now hangs on the ``clk_core`` leaf of the frame input. The clock trunks are unchanged.

Release 1.6 is metal revision 2 of release 1.4, made on release 1.5's metal. It is made in the metal and via layers alone, on release 1.4's base layers, which stay exactly as taped out. What the chip saw change against release 1.5:

- A write of 0 and then 1 to ``CTRL`` is a start also while beats wait at the frame port, behind event backpressure or a restart's drain. Release 1.5 and 1.4 missed that start and went on with the old hop count, detector state and slot-valid flags (interface notes, Start, restart and enable).
- A register write whose request is high while ``rst_core_n`` is low, in flight when the reset came or raised during it, is acknowledged after the release but not performed: the block reads its address instead. ``CTRL.ENABLE`` so reads 0 after every core reset until software writes it again. Release 1.5 and 1.4 performed such a write again after the release.
- ``REVISION`` at 0x00B reads 2.
- Nine masks are made again against release 1.5: Metal1 to Metal5 and Via1 to Via4. Every base layer (Activ, GatPoly, Cont, pSD, NWell), TopVia1, TopMetal1, TopVia2 and TopMetal2 stay as in release 1.4 and 1.5. The slice is unchanged in every layer.
- Outline, pins, supply straps, cells and their places are release 1.4's. Nine more spare cells carry logic, five of group 23 and four of group 0 in T, among them two spare flops that now hang on clock leaves: one ``clk_core`` leaf in the frame input and one ``clk_ctrl`` leaf at the register port. The clock trunks are unchanged.

Release 1.5 is metal revision 1 of release 1.4. What the chip saw change with it:

- After a framing error the block clears every beam's seeded flag, as it does at a start, so each beam's next complete frame seeds its noise estimates again. The beat that restarts a hop on an early ``frame_first`` is equalized as a beat of a beam that is not seeded, so its bins read 0. Release 1.4 kept the flags at a restart (interface notes, Frame stream and Start, restart and enable).
- ``REVISION`` at 0x00B reads 1.
- Nine masks are made again: Metal1 to Metal5 and Via1 to Via4. Every base layer (Activ, GatPoly, Cont, pSD, NWell), TopVia1, TopMetal1, TopVia2 and TopMetal2 stay as in release 1.4. The slice is unchanged in every layer.
- Outline, pins, supply straps, cells and their places, and the clock tree are release 1.4's. Two spare cells of group 23 in T now carry logic.

Release 1.4 keeps release 1.3's outline, every pin and the supply straps. What the chip saw change with it:

- ``REVISION`` at 0x00B reads the block's metal revision, 0 in release 1.4 (see Register port). Release 1.3 reads 0 there too.
- Both levels hold spare cells for a later fix in metal and vias alone: 33 groups in each slice and 67 at the top, 13 spares and a tie cell each, 4 x 6,167 + 12,522 = 37,190 um2 in all. They appear in the GDS, the netlists and the SPEF as instances named ``spare_G_CELL_K`` and ``spare_G_tie``, with every input on their group's tie cell and every output open. They leak about 0.45 uW at the typical corner (75 nW a slice, 151 nW at the top), and switch nothing.
- A later metal revision changes only metal and via layers. The release record gives the digest of each base layer of both levels' GDS, which such a revision must keep.
- The top's GDS held two or three copies of the shapes of most kit and memory cells, from the way the slices' and memories' layouts were merged. The geometry was the same; the file now holds each cell once.

Against release 1.2.1 only the east part of the outline moved. T, the top's region between S0 and S1, is 1,041.60 um wide instead of 1,068.48 um, so S1, the die's east edge and the notch's east end lie 26.88 um further west. The origin, the height, the notch's inner corner (1,714.560, 869.400), the west arm and every pin are unchanged: ``make pin-compare`` against release 1.2.1's LEF finds all 234 signal pins with the same shapes, layers and order on their edges, and the supply pins are the same straps, those of the south arm 26.88 um shorter. The chip must place the new LEF and GDS, move whatever abuts the block's east edge, and plan the notch, and with it the room for the beamformer's FFT memories, 26.88 um narrower (2,576.64 um instead of 2,603.52 um). A chip that keeps the old outline takes release 1.2.1, rebuilt from commit 1ba71ea.

Pins
----

Signal pins are 0.20 x 0.72 um and their outer end lies 0.64 um inside the outline, as the pin placer leaves them. Pins alternate between the two layers of their edge, so neighbours on one layer are two pitches apart. Positions are pin centres along the edge.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - edge
     - layers
     - position (um)
     - pitch (um)
   * - frame stream
     - ``frame_valid``, ``frame_ready``, ``frame_first``, ``frame_data[63:0]`` (67)
     - notch south edge, y = 869.400
     - Metal2, Metal4
     - x 1,724.160 to 1,787.520
     - 0.96
   * - event stream
     - ``event_valid``, ``event_ready``, ``event_data[63:0]`` (66)
     - south
     - Metal2, Metal4
     - x 1,719.840 to 1,782.240
     - 0.96
   * - register port
     - ``reg_req``, ``reg_write``, ``reg_ack``, ``reg_addr[11:0]``, ``reg_wdata[31:0]``, ``reg_rdata[31:0]`` (79)
     - south
     - Metal2, Metal4
     - x 1,634.400 to 1,709.280
     - 0.96
   * - clocks, resets and test
     - ``clk_core`` (Metal3), ``clk_ctrl``, ``rst_core_n``, ``rst_ctrl_n``, ``test_mode``, ``scan_en``
     - west, between S0 and S2
     - Metal3, Metal5
     - y 872.550 to 878.850
     - 1.26
   * - scan inputs
     - ``scan_in[7:0]``
     - west, between S0 and S2
     - Metal3, Metal5
     - y 880.110 to 888.930
     - 1.26
   * - scan outputs
     - ``scan_out[7:0]``
     - west, between S2 and S3
     - Metal3, Metal5
     - y 1,768.410 to 1,777.230
     - 1.26

The frame pins face the FFT memories across the notch's south edge, starting 9.6 um east of its inner corner.

Port budgets
------------

Each budget is counted from the clock's mean arrival at the block's own registers, since the SDC names a reference register for it. The chip's launching or capturing register must therefore be clocked level with the block's register latency at that corner (see Clocks), not with the clock pin. Both clocks have 0.25 ns setup and 0.05 ns hold uncertainty.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - functional mode
     - shift mode
   * - ``frame_data``, ``frame_first``, ``frame_valid``
     - ``clk_core``, 7.8125 ns
     - input delay 3.1 ns max, 0.1 ns min
     - 10.0 ns max, 0.1 ns min
   * - ``frame_ready``
     - ``clk_core``
     - output delay 3.1 ns max, 0.0 ns min
     - 10.0 ns max
   * - ``event_data``, ``event_valid``
     - ``clk_core``
     - output delay 3.9 ns max, 0.0 ns min
     - 10.0 ns max
   * - ``event_ready``
     - ``clk_core``
     - input delay 3.9 ns max, 0.1 ns min
     - 10.0 ns max
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - ``clk_ctrl``, 31.25 ns
     - input delay 14.0 ns max, 0.1 ns min
     - 10.0 ns max
   * - ``reg_rdata``, ``reg_ack``
     - ``clk_ctrl``
     - output delay 14.0 ns max, 0.0 ns min
     - 10.0 ns max
   * - ``scan_in``
     - ``clk_core``
     - 3.1 ns, closed by ``scan_en`` in use
     - 10.0 ns max, 0.1 ns min
   * - ``scan_out``
     - ``clk_core``
     - false path
     - 10.0 ns max, 0.0 ns min
   * - ``rst_core_n``, ``rst_ctrl_n``
     -
     - 7.8125 ns from the pin to the synchronizers and the register port's request flag, no hold check
     - input delay 10.0 ns on the pin's own clock

The block was closed with ``sg13g2_buf_4`` driving every input and 20 fF on every output. The hand-off SDC leaves the drivers out and keeps the loads.

Clocks
------

``clk_core`` enters on Metal3 at the west edge, y = 872.550 um, in the channel between S0 and S2, and drives a buffer beside the pin. From that buffer its trunk runs on Metal4 and Metal5 at double width and spacing (143 nets at the top and 67 in each slice, listed in ``build/reports/trunk_*.rpt``, all within the rule) to a tap at the L's inner corner, then to the top's gating cells and to the four slices' clock pins, where a buffer beside each slice's pin starts the slice's own trunk. ``clk_ctrl`` enters on Metal5 beside it and feeds only the register port's 88 registers.

The memories' clock pins are taken from a branch of their own and trimmed to lead the top registers' mean by 0.1 ns on the flow's estimates. On the routed wires the detector state and kernel store lead it by 0.06 to 0.07 ns at slow and the equalizer's two banks trail it by 0.04 ns. The chip must not balance its own clock against them.

Latencies are from the clock pin, midway between early and late arrival, at each corner's session of ``make views``. Skew is over the registers of all five blocks, and again with the memories' early clock pins counted.

.. list-table::
   :header-rows: 1

   * - ``clk_core``
     - slow
     - typical
     - fast
   * - top registers, mean (range)
     - 3.206 (3.039 to 3.311) ns
     - 1.984 (1.874 to 2.052) ns
     - 1.374 (1.303 to 1.424) ns
   * - slice clock pins
     - 1.618 to 1.716 ns
     - 1.017 to 1.086 ns
     - 0.721 to 0.772 ns
   * - slice registers
     - 3.008 to 3.465 ns
     - 1.877 to 2.140 ns
     - 1.305 to 1.460 ns
   * - register skew, every level
     - 0.457 ns
     - 0.266 ns
     - 0.157 ns
   * - skew with the memory clocks
     - 0.512 ns
     - 0.296 ns
     - 0.186 ns
   * - top memories ahead of the top registers' mean
     - -0.043 to 0.069 ns
     - -0.063 to 0.064 ns
     - -0.069 to 0.048 ns
   * - slice memories ahead of the slice registers' mean
     - 0.205 to 0.228 ns
     - 0.130 to 0.133 ns
     - 0.079 to 0.088 ns
   * - ``clk_ctrl`` registers, mean
     - 1.293 ns
     - 0.784 ns
     - 0.526 ns

The skew limit is 0.7 ns over every core-clock sink. These figures add each slice's own tree to its pin's arrival. ``make skew`` measures the same thing flat, from sign-off's parasitics of both levels, and its figure is the one that binds.

Supplies
--------

The block has one supply, VDD at 1.2 V nominal, and VSS. Its pins are the top's TopMetal2 straps, 4.0 um wide along x at a 50.4 um step (54 VDD and 53 VSS shapes). They run from 5.28 um inside the west edge to 2 um short of the notch in the west arm and to 5.28 um short of the east edge in the south arm. The two VDD straps in the channels between the slices (y = 890.0 and 1,766.0 um) end 56.58 um short of the notch. TopMetal1 straps run across them, and each slice's TopMetal1 supply pins are joined from above by TopVia2 cuts.

TopMetal2 is the kit's top metal, so the chip's grid joins the straps in TopMetal2 at their ends or through its own rings. The block's drop was solved with every strap held at the supply over its whole length, so the chip's drop up to the straps comes on top of it.

.. list-table::
   :header-rows: 1

   * - rail
     - slice
     - top
     - block
     - budget
   * - VDD
     - 0.038%
     - 0.094%
     - 0.132%
     - 2% (1% a level)
   * - VSS
     - 0.041%
     - 0.075%
     - 0.116%
     - 2% (1% a level)

The block uses under a tenth of the 2% static drop that the specification allows a rail. These come from the ir check of each level's full sign-off run, summed by ``make ir-sum``. The worst grid current density is 0.299 of the grade's limit (60% of the technology LEF's), on Metal1 at the top, and 0.195 on Metal1 in the slice. Release 1.4's record gave 0.347 and 0.205, and release 1.3's 0.403 in the slice, read on cells' pin fingers where the current runs in the rail; the check now takes the rail's width there (release 1.3's slice 0.238 so).

Resets
------

Both resets are active low, assert asynchronously and are released through a two-flop synchronizer in their own clock domain. The core reset reaches the slices as ``rst_n``. ``rst_core_n`` also clears the register port's request flag at once, which judges whether a write raised around a core reset is performed.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - clears
   * - ``rst_core_n``
     - 4 ``clk_ctrl`` periods (125 ns), both clocks running
     - the core domain, the slices and every FIFO
   * - ``rst_ctrl_n``
     - 20 ``clk_ctrl`` periods (625 ns), both clocks running
     - the register port
   * - both
     - the longer of the two
     - the whole block, to its power-up state

The order of release is free. A register request raised after ``rst_ctrl_n`` is released waits until the core domain is out of reset. A write whose request is high while ``rst_core_n`` is low is acknowledged after the release without being performed, so a write meant to follow a core reset is raised after the first rising ``clk_ctrl`` edge that comes 4 ns or more after ``rst_core_n`` rises. ``frame_ready`` and ``event_valid`` are low while ``rst_core_n`` is low and at the first two rising ``clk_core`` edges after it rises. The memories' contents are undefined after a core reset, so the kernel store must be written again before ``CTRL.ENABLE`` is set.

Register port
-------------

The port is a four-phase request and acknowledge on ``clk_ctrl``, with 12-bit word addresses and 32-bit data. ``reg_addr``, ``reg_write`` and ``reg_wdata`` are held from the rise of ``reg_req`` until ``reg_ack`` rises. Every access is made in the core domain, and the longest waits are in the interface notes. The ``ID`` register reads 0x53504331.

From release 1.4 the block has ``REVISION`` at 0x00B, whose bits 7:0 give the metal revision: 0 in release 1.4, 1 in release 1.5, 2 in release 1.6 and 3 in release 1.7, and each later revision made in metal and vias alone sets its own number. Earlier releases read 0 there as an unmapped address. Writes to it are ignored.

From release 1.1 the block has ``EVENTS`` at 0x00A, the number of records taken at the event port since it was last cleared, modulo 2\ :sup:`32`. A write of any value clears it, and so does ``rst_core_n``. Release 1.0 reads 0 there, and ``ID`` is the same in both releases, so the chip's own revision tells software which release it has. The interface notes say how software keeps the count without losing records.

Scan
----

Scan has 8 chains, ``scan_in[k]`` to ``scan_out[k]``. Chain k runs through chain k of S0, S1, S2 and S3 and then through the top's own segment. In chains 0 and 1 a lockup latch stands between the top's ``clk_core`` and ``clk_ctrl`` flops, where the chain hands over from the first to the second. The latch arrays (the slice's frame buffer and the top's event buffer) are not in the chains, and patterns of a single capture leave their read and write selection untested.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - chains
     - 8
   * - flops a chain
     - 1,359 to 1,363 (a slice's segment 268 or 269, the top's 287 to 290)
   * - shift clock
     - 50 ns (20 MHz) on both ``clk_core`` and ``clk_ctrl``, same phase
   * - shift
     - ``scan_en`` = 1 and ``test_mode`` = 1
   * - use
     - ``scan_en`` = 0 and ``test_mode`` = 0
   * - ``test_mode``
     - takes both reset pins past their synchronizers, so the tester drives every register's reset

The chain lengths are those of the flow's scan reports of both levels in the release run (``scripts/chain_lengths.tcl``), and the scan flush passed through all of them. The spare flops are scan flops with their scan pins tied, outside every chain; a metal fix can stitch one in.

Views
-----

``make signoff`` writes release 1.7's views to ``build/views/spc_top`` and ``build/views/spc_slice`` (``make eco3-views``), and ``make views`` alone writes release 1.4's. They are built from the routed databases that the flow left, and each corner is written in a session of its own.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``LEVEL.def``, ``LEVEL.odb``
     - the routed database (linked to the flow's)
   * - ``LEVEL.gds``
     - the layout with the kit's cells, memories and slices merged. The top's copy has its boundary drawn as the L
   * - ``LEVEL.lef``
     - the abstract, with the notch free at the top
   * - ``LEVEL_CORNER.lib``
     - the timing view at each corner
   * - ``LEVEL_CORNER.spef``
     - the level's own parasitics at each corner
   * - ``LEVEL_CORNER_clocks.rpt``
     - the clock figures of that corner
   * - ``LEVEL.v``, ``LEVEL.pg.v``
     - the final netlist without and with supply pins
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - the constraints of each mode, written back from the routed level at the slow corner

.. list-table::
   :header-rows: 1

   * - corner
     - cells
     - memories
     - late cell derate
     - capacitance scale
   * - ``slow_1p08V_125C``
     - 1.08 V, 125 C
     - 1.08 V, 125 C
     - 1.1235 (OCV 1.05 times aging 1.07)
     - 1.12
   * - ``typ_1p20V_25C``
     - 1.2 V, 25 C
     - 1.2 V, 25 C
     - 1.05
     - 1.0
   * - ``fast_1p32V_m40C``
     - 1.32 V, -40 C
     - 1.32 V, -55 C
     - 1.05
     - 0.88

Early delays are derated by 0.95 and late net delays by 1.05 at every corner. The mode SDCs carry the slow corner's derates, so a tool that reads them at another corner must set that corner's. The timing views leave out exceptions that end on a point or pass through one, which makes them tighter, never looser. ``scan_out`` therefore keeps its timing arcs in the views although the functional SDC false-paths it.

What the sign-off leaves out
----------------------------

Release 1.7 gives SIGNOFF PASS for the slice and the changed top in its release run, under the release bars, and the project's own checks pass on the same databases, the trunk rule, the spares and the capacitance at 80% of the Liberty limits included: flat skew 0.554 ns at slow against 0.7, flat timing +0.012 ns setup past the borrowing latches at slow and +0.049 ns hold at fast, clock pin slew at most 0.405 ns, T at 0.601 at the floorplan. The following are outside what those runs and checks judged:

- The views, the mode SDCs and the figures above are not judged by sign-off.
- The grid's current densities hold each level's supply pins at the supply, so the top's TopMetal2 straps and the slice's TopMetal1 pins read no current, and the chip's feed sets theirs. In the top's solution the slices draw nothing, since their timing views carry no power, so the TopVia2 cuts onto the slices' pins are not judged with the slices' current.
- Flat hold at the fast corner is +0.049 ns, inside the top, and +0.090 ns at slow, at the ``event_data`` output ports against their 0.0 ns budget. The chip's capturing register must be clocked no later than the block's register latency at that corner.
- Flat setup keeps +0.012 ns past the borrowing latches at slow.
- At slow the top's detector state and kernel store lead the top's registers by 0.059 to 0.069 ns and the equalizer's banks trail them by 0.042 to 0.043 ns, short of the plan's 0.1 ns lead on the routed wires; the slices' banks lead theirs by 0.205 to 0.228 ns.
- The spares that no metal revision has taken are exercised by no check beyond the spare check. The three spare flops that releases 1.6 and 1.7 use are outside the scan chains, so scan does not test the pending fall and rise of ``CTRL.ENABLE`` or a request's age.
