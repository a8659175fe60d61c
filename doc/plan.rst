Peipus-SPC plan
===============
Peipus-SPC correlates equalized spectrogram frames of 16 beams against 16 sweep kernels and reports detections as 64-bit event records. It is built on IHP SG13G2 as two levels with one core clock of 128 MHz (7.8125 ns) at the slow corner: ``spc_slice``, a hardened partition placed four times, and ``spc_top``, which holds the front end, the kernel store, the sequencer, the detector and the register port. The ports and registers are in the interface notes. This document is the specification of the function, and of the floorplan and clocking that implement it.

Function
--------

Data flow
~~~~~~~~~

Beats enter at the frame port and pass a skid buffer and the framing check. The equalizer turns each 16-bit bin into an 8-bit equalized bin against a noise estimate. Equalized beats are broadcast to the slice that serves their beam, which writes them into one half of its frame buffer. When a beam set is loaded in all four slices, the sequencer runs four passes over it, one for each kernel group, broadcasting one kernel column a cycle. Each slice's two pipes compute the column sums of two kernel pairs and add them into the accumulator banks. Finished lags return to the top through an 8-entry FIFO in each slice, and the detector turns them into event records.

Framing
~~~~~~~

The framing rules, and what a framing error abandons, are in the interface notes under Frame stream. Within a hop the expected position is (beam, beat), stepping through beat 0 to 31 of beam 0, then beam 1, up to beam 15. Each beat that is taken in a hop, including a beat that starts a new hop after an error, is equalized.

Equalizer
~~~~~~~~~

The estimate N of beam b and bin i is 16 bits. Four estimates share a 64-bit word, so beat i of beam b is word {b, i[4:1]} of noise bank i[0]. For a bin x of a beat the equalizer computes, with ``ALPHA`` and ``SHIFT`` from the ``EQ`` register:

- if beam b is not seeded: the equalized bin e = 0 and the new estimate N' = x.
- otherwise: d = x - N as a 17-bit signed number, e = d >> ``SHIFT`` (arithmetic) clamped to 0 to 255, and N' = N + (d >> ``ALPHA``) (arithmetic, rounding down).

N' always lies between N and x, so it fits in 16 bits. Each beam has a seeded flag, cleared by a core reset, by a start and, from release 1.5, by a restart after a framing error. It is set when beat 31 of a frame of that beam has been equalized while the flag was clear. A frame cut short by a framing error therefore leaves the flag clear, and the next frame of the beam seeds every bin again. The beat that restarts a hop on an early ``frame_first`` is equalized after the flags are cleared, as a beat of a beam that is not seeded (release 1.5).

Read-modify-write rule
~~~~~~~~~~~~~~~~~~~~~~

The noise banks, the accumulator banks and the detector state are single-port memories updated in place. For all of them, bank b is read only in cycles whose parity, from a free-running cycle bit, matches the bank's parity, and the word is written back an odd number of cycles later, so a read and a write of one bank never fall in one cycle, whatever the gaps in the traffic. An operation that comes up on the wrong parity waits one cycle. The read-to-write distance is 3 cycles in each of the three memories: the read, a capture register at the macro's outputs, the arithmetic, and the write.

A register access to one of these memories holds back new operations on that memory, waits until the updates in flight have been written, and is then made in one cycle. The longest waits are in the interface notes. This holds under any traffic, including beats spread evenly over the hop so that the noise banks never see a cycle without an update in flight.

Beam to slice mapping
~~~~~~~~~~~~~~~~~~~~~

Slice s serves beams s, s+4, s+8 and s+12. Local beam set j is global beams 4j to 4j+3, so slice s holds beam 4j+s of set j, and a set is loaded in all four slices when beat 31 of beam 4j+3 has been written. Loaded sets go to the two halves of the frame buffer in turn. A set is loaded only into a half whose previous set has finished its passes.

Kernel store and flank profile
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The kernel store holds 16 kernels of 64 columns. Each column of a kernel is a contour bin (7 bits) and an enable. The flank profile, 16 signed 4-bit coefficients f0 to f15, is shared by every kernel and column. The column sum of kernel k at column c, against an equalized frame F of 128 bins, is

    S(k, c) = sum over i = 0 to 15 of fi x F[bin(k, c) - 8 + i]

where F is 0 outside bins 0 to 127, and S = 0 if the column's enable is clear. S is a signed 16-bit number.

Passes and schedule
~~~~~~~~~~~~~~~~~~~

A pass is one local beam set j and one kernel group g (kernels 4g to 4g+3), 64 columns, one column a cycle. Pipe p of each slice takes the pair 2g+p, which is kernels 4g+2p and 4g+2p+1. A set takes four passes, g = 0 to 3, and a hop four sets, so a hop is 16 passes or 1,024 cycles. The hop count t is 0 for the first hop after a start, and steps when the first pass of set 0 of a hop begins.

With ``PIPES`` = 1 a slice has one pipe, which takes one pair a pass, so a set takes eight passes and a hop 2,048 cycles. That misses the throughput goal of 1,152 cycles a hop, so the release build uses ``PIPES`` = 2.

Frame buffer and windows
~~~~~~~~~~~~~~~~~~~~~~~~

Each half of a slice's frame buffer is 32 words of four bins. A word is a 32-bit latch behind its own clock gate. A write opens the word's gate for one cycle, so the latch is transparent in the high phase of the next cycle and takes ``write_held``, the write data registered at the write's edge. A word therefore shows its new bins from the cycle after the write, as a register would. The half that the passes read is a register loaded at the end of a pass's first cycle, so it changes in the same cycle as the shift stage moves to the new pass.

Each kernel of a pipe has a window selector. In the cycle of a column it registers the column's bin and enable. In the next cycle it shifts the frame of the pass's half by the bin, in seven 2:1 levels, and registers the 16 bytes from bin - 8 to bin + 7 (zero outside the frame). The frame is read one cycle after the column, so a half must stay unwritten until the cycle after its last column. Writes keep 8 clear cycles after a pass's last column at the slice pins, as the interface notes give, and an assertion in the slice checks that no write is taken into the half that a shift stage reads.

The event buffer at the top (Detector) is a latch array of the same kind, 16 entries of 64 bits written from ``push_held``. An entry is read no earlier than the cycle after its latch was open, when the count first shows it.

Accumulator
~~~~~~~~~~~

Hop t adds column c of each kernel into slot (t - 1 - c) mod 64. Column 63 of hop t therefore completes slot t mod 64, and column 0 of hop t+1 starts that slot again. The lag that completes in hop t for beam b and kernel k is

    A(b, k, t) = sum over c = 0 to 63 of S(k, c) against the equalized frame of beam b in hop t - 63 + c

in 32-bit two's complement arithmetic. A 64-bit word holds the accumulators of one pair, the lower kernel in bits 31:0. The bank of a word is {pair[0], slot[0]} and its address is {j, pair[2:1], slot[5:1]}, 512 words in each of four 512x64 banks. With two pipes, pipe p uses banks 2p and 2p+1 only.

Column 0 writes the column sum and does not read. Every other column reads the word, adds the column sums and writes it back 3 cycles after the read. From release 1.2 two write-backs are left out: one whose two column sums are both zero, which would store the word as it was read, and any from a column after column 0 into a slot whose flag is clear, whose word is never read before its column 0 writes it again (Slot-valid and complete flag). Within a pass the slot steps down by one a cycle, so the bank parity alternates with the cycle parity. Between the last pass of hop t and the first of hop t+1 the slot repeats, so the sequencer waits one cycle there, and after any pause it waits a cycle if the parity has moved. The 64 columns of a pass hit 64 different slots, and successive passes differ in set or group, so no read ever meets a word whose write-back is in flight. We therefore build no bypass between write-back and capture, and assertions in the RTL check that no bank sees two accesses in a cycle and that no read address equals a write address in flight.

Slot-valid and complete flag
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each slice keeps 64 slot-valid flags, cleared at every start and restart. Column 0 of a pass sets the flag of its slot. The lag produced at column 63 carries the flag of its slot as its complete flag, and the detector ignores lags that are not complete. After a start at hop 0, the first complete lag comes at hop 63, so no record depends on a frame from before the start.

Return path
~~~~~~~~~~~

Each pass finishes four lags in each slice, one for each kernel of its two pairs, tagged with the kernel, the set and the slot. They enter the slice's 8-entry return FIFO. The sequencer counts the free entries of each FIFO and starts a pass only when all four have room for four lags, so the broadcast never waits on a ready signal from across the die. A round-robin arbiter takes at most one lag a cycle from the four FIFOs. The beam of a lag is 4j + s for slice s, and its hop is rebuilt from the slot and the hop count.

Detector
~~~~~~~~

The detector keeps 48 bits of state for each beam and kernel in a 256x48 memory at word {beam, kernel}: bits 1:0 the phase (0 idle, 1 arming, 2 active), bits 9:2 a count of hops, bits 41:10 the peak value, and bits 47:42 zero. For each complete lag v of beam b, kernel k and hop t it applies, with ``MIN_HOPS`` taken as 1 when it is 0:

.. list-table::
   :header-rows: 1

   * - phase
     - condition
     - next phase, count, peak
     - record
   * - idle
     - v >= ``THR_ON``
     - arming (active if ``MIN_HOPS`` is 1), 1, v
     - start if it becomes active
   * - idle
     - v < ``THR_ON``
     - unchanged
     - none
   * - arming
     - v >= ``THR_OFF``
     - count + 1; active once the count is ``MIN_HOPS`` or more; peak max(peak, v)
     - start when it becomes active
   * - arming
     - v < ``THR_OFF``
     - idle, 0, 0
     - none
   * - active
     - v >= ``THR_OFF``
     - active, count + 1, max(peak, v)
     - none
   * - active
     - v < ``THR_OFF``
     - idle, 0, 0
     - end

The count saturates at 255. A start record carries the count as its duration and v as its value, and an end record the count and the peak held before that lag. Comparisons are signed. The state memory obeys the read-modify-write rule, so it takes at most one lag every two cycles, which is twice the rate a hop needs. After every start and restart a sweep writes zero to all 256 words before the first pass.

Records go into a 16-entry event buffer and out through registers at the event port. The detector takes a lag only when the FIFO has room for every record that the lags in flight can make. A full FIFO holds the detector, the return FIFOs then fill, the sequencer stops at a pass boundary, the frame buffers fill, the equalizer stops and ``frame_ready`` falls.

Throughput
~~~~~~~~~~

A hop takes 1,024 cycles of passes and at most one cycle of parity alignment, against the goal of 1,152. The beamformer's 512 beats a hop take 512 cycles at most, and the frame buffer's second half lets loading overlap the passes.

Sizes
-----

Synthesis at the slow corner with the grade's derates gives the figures below, memories not counted. The row for one pipe is from the first RTL freeze, before the latch arrays.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - cells without buffers
     - flops
     - latches
     - cell area (um2)
     - memories (um2)
   * - ``spc_slice``, ``PIPES`` = 2
     - 29,109
     - 27,323
     - 2,116
     - 2,048
     - 401,548
     - 600,410
   * - ``spc_slice``, ``PIPES`` = 1, first freeze
     - 16,635
     -
     - 3,855
     - 0
     - 320,268
     - 600,410
   * - ``spc_top``, slices as black boxes
     - 11,468
     - 10,825
     - 2,261
     - 1,024
     - 217,711
     - 350,993

One pipe takes about 40% off the slice's cells but doubles the hop time (2,049 cycles measured on the bench at ``PIPES`` = 1), which misses the goal of 1,152. Two pipes is the only setting in the accepted range that meets the goal, so the release uses ``PIPES`` = 2.

Area budget
~~~~~~~~~~~

The die plan gives the L 7 mm2, and we plan it at 6.9 mm2 at most. Repair buffers and hold cells come after the floorplan and raise the utilization of a fixed outline, so the 0.1 mm2 in hand is for a floorplan that must grow late. Cells are counted unit by unit by a synthesis that keeps every module's border (``make area-budget``), with flops at their scan twins' area and clock gates in their units. It comes out 3% above the flat netlist that sizes the outline in the slice, and 1% at the top.

.. list-table:: Slice units (um2)
   :header-rows: 1

   * - unit
     - first freeze
     - now
     - change
   * - frame buffer
     - 154,378
     - 89,877
     - latch array
   * - window selectors (4)
     - 177,120
     - 133,206
     - bin stage in place of the 184-bit coarse stage, selects held in copies
   * - column sums (4)
     - 120,913
     - 119,655
     -
   * - accumulator loops and slot-valid flags
     - 52,135
     - 51,907
     -
   * - return FIFO
     - 31,192
     - 31,050
     -
   * - ingress, flank profile, pipe control and the rest
     - 19,997
     - 19,491
     -
   * - total
     - 555,734
     - 445,188
     - -20%

.. list-table:: Top units (um2)
   :header-rows: 1

   * - unit
     - first freeze
     - now
     - change
   * - event buffer
     - 101,704
     - 54,554
     - latch array
   * - equalizer
     - 69,538
     - 68,555
     -
   * - register port
     - 29,495
     - 29,590
     -
   * - return arbiter
     - 27,230
     - 27,660
     -
   * - detector
     - 27,515
     - 27,428
     -
   * - frame input
     - 24,315
     - 24,280
     -
   * - sequencer, kernel store, broadcast and the rest
     - 21,989
     - 21,391
     -
   * - total
     - 301,786
     - 253,458
     - -16%

The frame buffer's 2,048 scan flops were the largest group. As latches (30.8 um2 against 63.5 for a scan flop) they take half the area, and 32 flops hold the write data for them. Each window selector kept 184 bits of its coarse shift in scan flops between two shift stages. Registering the 7-bit bin instead, and shifting all seven levels in the next cycle, keeps the pipe's latency and removes 736 flops a slice. The event buffer's 1,024 flops became latches in the same way. The column sums are 16 multiplies of 8 by 4 bits and an adder tree each, and we found no smaller form for them.

The outline follows from the flat netlists:

- Slice: 433,132 um2 of cells with scan twins at 62% over a core 1,608.96 um wide gives a band of 434.70 um, a core of 1,608.96 x 839.16 um and a die of 1,619.52 x 854.28 um (1.384 mm2).
- T: 251,222 um2 at 60% plus 493,793 um2 of memories and halos, at the slice's height, is 1,068.48 um wide (0.913 mm2).
- L: 4 x 1.384 + 0.913 mm2, with 0.366 mm2 of channels and margins, is 6.813 mm2, in a bounding box of 4,318.08 x 2,653.56 um.

Release 1.2's power measures took T's cells to 237,808 um2, so from release 1.3 T is 1,041.60 um wide (0.890 mm2) and the L 6.790 mm2 in a bounding box of 4,291.20 x 2,653.56 um. T's width is derived again whenever its cells or the slice's height change.

The tree, repair and hold cells come after the floorplan and fill the band, not the outline. If a band must grow, each row of 3.78 um in the slices adds 0.025 mm2 to the L, so the 0.09 mm2 between 6.813 and 6.9 mm2 is three rows a slice. From release 1.3 the 0.110 mm2 below 6.9 mm2 is four rows a slice, or three if T's width is derived again with them.

Timing budget
-------------

The long-life grade's 7% aging derate applies over the 5% OCV on cell delays at the slow corner, macros included. Read as a sum that would be 1.12; we apply the product, 1.05 x 1.07 = 1.1235, which is the stricter reading, since the grade may only tighten the kit. Of the 7.8125 ns period, 0.25 ns is setup uncertainty, which leaves 7.5625 ns.

- The 512x64 read takes 6.42 ns at the table's corner and 6.48 to 6.52 ns at a realistic clock slew and load, so 7.28 to 7.33 ns derated. With a scan flop's setup of about 0.28 ns the read has no margin, so the banks' clock pins are clocked about 0.3 ns ahead of the registers by design, and each bank output goes straight into a capture register at the macro. At placement the read had +0.195 ns with the early clock (7.253 ns clock to data, derated), and about -0.10 ns without it.
- The broadcast and the return are registered at both ends. The slice keeps 1.5625 ns (20% of the period) for its pin registers, and the top keeps 6.25 ns for its own register, the repeated run of about 2 mm to the farthest slice and the uncertainty. ``ret_ready`` is driven from a register at the top's arbiter and has 5.0 ns outside the slice. ``rst_n`` reaches some 2,100 flops in a slice, so the slice keeps 60% of the period for its reset tree.
- Hold into the macros is large (1.05 ns on the 64-bit macros' data and mask pins at the slow corner). The early macro clock takes that much more hold off the paths into the banks, and the rest is met with delay cells after the tree.
- The latch arrays borrow. Their write data is launched at the edge that opens them, so it arrives in the open phase, and the setup check is against the closing edge. The SDC holds the borrow to 2 ns of the 3.9 ns high phase, and the paths onward from a latch, into the window selectors or the event port register, are timed from the data's arrival. The slice's first layout borrowed 0.88 ns at most. The next write data is launched a full period after the last, half a period after the latch has closed, which is the hold check at the latch.
- The window selector's shift stage takes the frame from the latches, through the half select and seven 2:1 levels, to the window register in one period. With one register, the read half reached its 1,024 selects through ten buffers and the stage missed by 0.25 ns after routing. The read half is therefore held in eight copies and each selector's bin in two, so that no select drives more than 316 bits.
- The fast corner decides hold. There the macros ask 0.38 to 0.41 ns, while the early clock's lead shrinks from about 0.3 ns to about 0.13 ns and the data paths to about 40% of their slow delay. Hold is therefore repaired at the slow and fast corners together, with 0.1 ns kept at the macros' pins and 0.05 ns at registers.

Floorplan
---------

Slice
~~~~~

The slice is two rows of banks with the logic band between them. Banks 0 and 2 lie along the north edge (R0) and banks 1 and 3 along the south edge (MX), so all their pins face the band. Pipe 0 works between banks 0 and 1 on the west half, pipe 1 between banks 2 and 3 on the east half, and the frame buffer lies between them. All signal pins are on the east edge.

Two banks side by side set the width, 2 x 784.48 um plus the gap and margins, 1,619.52 um. The band's height follows from the cell area at 62% of the area that the banks and their halos leave free. With every flop counted at its scan twin's area the cells take 433,132 um2, which gives a band of 434.70 um and a die of 1,619.52 x 854.28 um (1.384 mm2). At the first freeze, with flops in the frame buffer and the selectors' coarse stage, the band was 544.32 um and the die 1.561 mm2.

Top
~~~

The die is an L. S0 is at the south-west corner, S2 and S3 are stacked above it in the west arm, and S1 is at the east end of the south arm, mirrored (MY) so that its pins face T. The top's own region T lies between S0 and S1. The notch is the north-east rectangle above T and S1 and east of S2 and S3. It holds no rows, cells or wires. T is as high as a slice and as wide as its cells need at 60% of the area that its memories and halos leave free, rounded down to a site so that utilization is never under 60%. With release 1.2's cells, flops counted at their scan twins' area, that is 237,808 um2 of cells beside 493,793 um2 of memories and halos, and a width of 1,041.60 um.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - bounding box
     - 4,291.20 x 2,653.56 um, 11.387 mm2
   * - notch
     - 2,576.64 x 1,784.16 um, from (1,714.56, 869.40)
   * - L area
     - 6.790 mm2
   * - T
     - 1,041.60 x 854.28 um
   * - channels between slices
     - 37.80 um
   * - notch-side channel
     - 89.76 um
   * - die margins
     - 5.28 um east and west, 7.56 um north and south

The L is within the die plan's 7 mm2 and its own budget of 6.9 mm2. The four slices take 5.534 mm2, T 0.890 mm2, and the channels and margins 0.366 mm2.

T's memories stand in one column, since no upright layer crosses a memory and every upright wire of T runs in the channels of rows on either side of it. The column's west halo lines up with the east edge of the notch-side channel, so the wires between T and the legs to S2 and S3 run straight on down the west channel, beside S0's pins, which is 89.76 um wide. The east channel, between the column and S1, takes S1's pins and the rest of T's width, 127.36 um. Level with the middle of each memory the global route (run outline-06) puts up to 253 upright wires on Metal2 and Metal4 through the west channel, beside the north noise bank (68% of its 374 tracks), and up to 419 through the east one, beside the south noise bank (79% of 530). Release 1.2.1's wider T had 241 (61%) and 436 (70%) there. The macro stage stops if the east channel falls under 126 um, where those 419 wires would take over 80% of its tracks.

The notch-side channel carries the broadcast, the returns of S2 and S3, the scan chains, the reset and test inputs, and the clock trunk. Its width is set by the routes through its mouth, level with S2's south edge, on the upright layers Metal2 and Metal4. At a first width of 80.64 um the placement put 209 wires through the mouth, and the global route 293 guides on 336 tracks (87%), more than the detailed router should be asked to fill. We size the channel so that the guides take at most 80% of the tracks left beside the trunk's two legs to S2 and S3, whose double width and spacing on Metal4 take 3 tracks each: 293 guides need 367 tracks, 373 with the legs, which at two layers of 0.48 um pitch is 89.76 um. The strip that rows keep clear along the notch's edge is routing space and counts. At that width the placement counts 205 wires (55%) and the global route 237 guides (63%). The first freeze had 96 um, sized for half the tracks at placement.

The die margins carry no wires. Every pin enters straight into rows or a channel, and the top's grid needs no ring, so the margins are 5 um, as in the slice, rounded up to the site width and the row height. The first freeze had 10 um, which cost 0.05 mm2 around the L's perimeter.

Pins are placed from the data flow: frames on the notch's south edge over T next to the inner corner, the register port and events on T's south edge, and clocks, resets and scan in the channels between the slices on the west edge.

Clocks
------

``clk_core`` enters on the west edge. Its trunk runs on Metal4 and Metal5 at double width and spacing to a tap at the inner corner of the L, then to the top's gating cells and to each slice's clock pin, with the legs balanced to the slice pins. Each slice carries its own trunk, on the same rule, from its pin to its gating cells. The macros' clock pins are taken from higher in the tree, ahead of the registers. Skew across the hierarchy is at most 0.7 ns over every core-clock sink, of which we budget 0.4 ns for the registers of all five blocks and 0.3 ns for the early macro clocks. In release 1.2 the clock gates of the power measures spread the registers over about 0.48 ns, so the macros' lead is set at the tree's stage to keep the total under 0.7 ns: the slice's banks at 0.2 ns there, and the top's memories at 0.1 ns on the routed wires. The top's memory branch is estimated with Metal4's resistance, where its long runs are routed, and the slices' registers are balanced 0.15 ns after the top's estimated mean, since the top's register trees read 0.05 to 0.15 ns later on the routed wires and flat timing takes late arrivals. The registers of both levels then centre on each other in flat timing (means of 3.380 and 3.391 ns at slow). The tree keeps every clock pin within the grade's 0.5 ns transition at the slow corner, and IHP's fanout limit of 8. ``clk_ctrl`` has a small tree in the register port region.

Power
-----

The slice's grid is Metal5 and TopMetal1, with its supply pins on TopMetal1, and Metal5 straps over the banks join their Metal4 supply stripes. The top's grid is TopMetal1 and TopMetal2, and joins the slices' TopMetal1 pins from TopMetal2. The top's memories get TopMetal1 straps drawn over their Metal4 stripes with stacked vias. TopMetal2 straps stay under 5 um wide, so the 5 um spacing rule for wide TopMetal2 lines (TM2.bR) does not apply to them. The static drop limit of 2% a rail is shared as 1% in the slice and 1% at the top, since their drops add.

Resets and test
---------------

Both resets assert asynchronously and release through a synchronizer in their own domain. ``test_mode`` bypasses the synchronizers for scan. The core reset reaches the slices as ``rst_n``. Scan has 8 chains at the top ports. Chain k runs from ``scan_in[k]`` through chain k of S0, S1, S2 and S3 in turn and then through the top's own segment to ``scan_out[k]``. We put the top's segment last so that each slice's scan inputs stay wired to the top ports as in the RTL. Inside the top's segment the core-clock flops come first, then a lockup latch, then the ``clk_ctrl`` flops, and no chain ends on a synchronizer's first stage. Clock gates take ``scan_en`` as their test enable.

The latch arrays (the slice's frame buffer and the top's event buffer) are not in the chains. While shifting, ``scan_en`` opens every gate, so each latch follows its write register (``write_held`` or ``push_held``), which is in a chain. After the last shift every word of an array holds that register's value, and a capture cycle reads it through the array's read logic into chain flops: the window registers through the half select and the shifter, or the event port register through the entry select. Every word then holds the same value, so single-capture patterns test the latches' data pins and outputs and the selection levels that tell a word from zero padding, but not those that choose between equal words: the half select and the word-level shift levels of the selectors in a slice (about 5,000 cells, 17% of its cells) and the entry select at the top (about 960 cells). Nor do they test the write selection, since a word's gate enable acts only through a write in one capture cycle and a read in the next. All of these need two-cycle patterns, which we have not generated, so the arrays' read and write selection is the part of the design that scan leaves untested.

RTL freeze
----------

The RTL was frozen with the first full layout. The L then covered 7.689 mm2, over the die plan's 7 mm2, and that report is the reason for the one change since: the two latch arrays and the window selectors' bin stage, which keep the function, ``PIPES`` = 2 and the hop time. The outline that the utilization targets give at this second freeze is:

.. list-table::
   :header-rows: 1

   * - level
     - outline
     - area
   * - ``spc_slice``
     - 1,619.52 x 854.28 um
     - 1.384 mm2
   * - ``spc_top``
     - L in a bounding box of 4,318.08 x 2,653.56 um, notch 2,603.52 x 1,784.16 um
     - 6.813 mm2, against the die plan's 7 mm2

A later RTL change needs a reason from a report, a review or a failing test.

Release 1.1: the event count
----------------------------

After release 1.0 the register ``EVENTS`` (0x00A) was asked for, so that software can tell that it has taken every record. Its behaviour is given in the interface notes. We make it as an ECO on release 1.0's routed top: the RTL, bench, model and case generator of release 1.0 stay as they are, and the change is a patch in ``eco/`` that make applies to a copy of the sources in ``build/eco/src``. The slice is not touched.

The RTL change is small and is shaped by the routed top that it must fit:

- The count is 32 bits in four bytes, each stepped when all bytes below it read 0xFF. Flags held beside the count tell that, so no carry runs through 32 bits in one cycle. A first form with a plain incrementer came out of synthesis as a 23-level ripple, 2.1 ns over the period after routing.
- A take (``event_valid`` and ``event_ready`` both high) and a clearing write are held one cycle before they act, and the count that a read sees adds the held take. ``event_ready`` has the event port's 3.9 ns input budget and so reaches only one gate. Taking it straight into the 32 bits left the count 0.62 ns short.
- The read data register keeps its release 1.0 logic: the count joins its next value by an OR, since every other choice of that value reads 0 at 0x00A. The old next value keeps its name (``read_kept``) in the patched netlist, and the ECO takes it from the routed design at the register's data pin. Replacing the read data register's whole fan-in cone (700 gates reading registers across T) and adding a held copy of the count for the read (32 more flops) were tried first. Both left T's read paths, release 1.0's narrowest at +0.056 ns in sign-off, short by 0.2 to 0.9 ns, since the new wires ran beside them.

T has no room to spare near the register port. Its rows there are 75 to 85% full, and gaps wide enough for a scan flop (16.8 um) are a few in each 100 um square, so legalization takes some of the 37 new flops up to 400 um from where the placer wanted them. The ECO stage therefore:

- places the new gates by connectivity into the gaps left by the fill, with every release 1.0 cell locked,
- gives the new flops a small clock tree of their own (a root and 13 buffers) and joins its root to the ungated core tree at the net, among those below the fanout limit, that brings their mean arrival nearest the middle of the top's own registers, so that the skew stays within its budget. The choice is made again on the routed wires, since at placement the tree's wires to the spread flops are mostly unseen: there the new flops read 3.42 ns against 3.29 ns, and on the routed wires 3.20 against 3.25 ns, two levels higher in the tree,
- puts them on scan chain 3 between two core-clock flops of the register port, ahead of the chain's lockup latch (283 to 320 flops in the top's segment of that chain),
- repairs slew, capacitance, setup and hold only on nets that reach new cells, except for the paths into the read data registers, which it may buffer and repairs with 0.4 ns more margin, since sign-off's extraction reads them about 0.35 ns slower than the flow's.

The ECO's sign-off configuration holds the top's limits, a [frozen] table against release 1.0's routed top, and goals on the cells added, removed and moved and the nets rerouted. Those goals were set before the first ECO run from that run's patch (757 cells added, 624 swept); the smaller final patch stays well inside them.

Release 1.2 takes the change into the sources. The patch, the ECO stage and the ECO's configuration stay at release 1.1's commit, from which make still builds release 1.1.

Release 1.2: power at the workload
----------------------------------

Release 1.2 takes release 1.1's change into the sources and recovers power. The function, the ports, the partition into four slices and a top, the outline, the throughput of 1,025 cycles a hop and every target of release 1.1 stay. Power is judged as sign-off computes it, at the typical corner with the activity of the bench's workload run (155 hops in 191,280 cycles, of which 83% are pass cycles), over the whole run. The goals, set in both sign-off configurations before any measure ran, are 15% under release 1.1: the slice at most 32.8 mW and 49,020 nJ, the top with its four slices at most 152.5 mW and 227,840 nJ.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The baseline is the first run on the folded sources (runs slice-16 and top-16). The slice's database is release 1.0's, cell for cell. The breakdown comes from sign-off's instance table, summed by ``scripts/power_breakdown.py`` (``make power-breakdown``). Clock cells are traced from the clock ports through the netlist, and the traced clock and sequential totals equal sign-off's groups.

.. list-table:: Sign-off power at the workload, baseline (mW)
   :header-rows: 1

   * - kind
     - slice
     - top's own cells
   * - memories
     - 18.78 (four 512x64 banks, 4.67 to 4.72 each)
     - 7.44 (kernel store 4.43, noise banks 1.32 each, detector 0.36)
   * - flops
     - 9.64 (2,151)
     - 10.20 (2,298)
   * - latches and clock gates
     - 0.36
     - 0.09
   * - clock buffers
     - 4.47 (830)
     - 5.19 (732)
   * - data buffers
     - 3.69 (8,159)
     - 1.64 (7,162)
   * - other gates
     - 1.66
     - 0.46
   * - total
     - 38.59
     - 25.03, and 179.40 with the slices

Half of a slice is its banks, a quarter its flops. The pipes' own gate (``clk_gated``) is open in 83% of the cycles of the run, in every pass cycle, so the windows (512 flops, 2.83 mW), column sums, captures and write data of the accumulator loop run on it nearly all the time that they work. The leaves of the clock tree take 2.8 mW in a slice and the rest of the tree 1.7 mW. Of the 4,275 clock pins behind the leaves, 2,048 are latches that open in 0.2% of cycles, so the leaves' power goes to about 1,650 pin edges a cycle, about 1.7 uW for a flop clocked in every cycle. At the top, flops are 41% of its own power, and most of them are on the ungated clock.

Sign-off computes a memory's clock power from the share of cycles that each of ``A_MEN``, ``A_REN`` and ``A_WEN`` is high, as if they were independent. In this design every selected cycle is exactly one read or one write, so per access the banks would draw about 29 mW a slice rather than 18.8. That per-access figure is an estimate from the Liberty's scalar access energies. The goals are judged by sign-off's figure, so each memory measure below is estimated by sign-off's model first, with the per-access figure beside it.

Memories: selected against used
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Counts a hop are in steady operation, from the schedule; the run's counts from the activity agree with them to 0.4%. Counts of zero sums and of flagless slots come from the reference model on the workload case, which sends the same 79,360 beats.

.. list-table::
   :header-rows: 1

   * - memory
     - selected a hop
     - data used
   * - slice bank (each)
     - 504 reads, 504 writes
     - Every read is used. In the 63 hops after a start, columns c > t of hop t write into slots whose column 0 came before the start: those words are never read, since a read needs the slot's flag, and their lags leave incomplete and are dropped. That is 20% of the run's writes, and none in steady operation. Another 6% of writes put back the word just read, since both column sums of the pair are zero (7.6% of read-modify-writes)
   * - kernel store
     - 1,024 reads
     - every read is used, but only 32 of its 64 bits; the other bytes are the entries' reserved bytes, which only register access reads
   * - noise bank (each)
     - 256 reads, 256 writes
     - all but the first frame of a beam after a start (0.65% of reads)
   * - detector state
     - 256 reads, 256 writes from hop 63
     - every read is used; 3% of writes leave the state as it was in this workload

Registers clocked without loading
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An idle scan flop on the free-running clock costs 4.2 to 5.4 uW and about 1.7 uW of leaf buffer. From the activity, the slice has 263 bits (1.12 mW) whose output changes in under 2% of their edges, all on the ungated clock: the slot flags, the flank coefficients, the return FIFO's output register, the lag tags of the accumulator loops and the frame half's copy. The frame buffer's write register follows every beat (10% of edges) though a quarter of the beats are the slice's own. The top has 1,090 such bits (4.75 mW), most of them on the free-running clock: the return arbiter's entries, the frame input's skid entries, the event buffer's write and load registers, the register block's configuration, write data and count, and the sequencer's hop counts, and on the equalizer's gate its output entries. The accumulator loop's capture registers load in every pass cycle, though each bank is read in only 39% of them, and the equalizer's stages and captures load in every cycle of its gate.

Logic whose result is dropped: a column whose entry is disabled (5.9% of columns in the bench's kernel set) still shifts a new window and multiplies it, and only its sum is forced to zero. Every slice takes every beat's 32 bits into its frame buffer's write register, though a quarter of the beats are its own, and that register drives the data pins of all 2,048 latches.

Measures
~~~~~~~~

Estimates are from the baseline's tables: a gated group saves its power times the share of edges that the gate removes, with about 1.7 uW a bit of leaf buffer for each removed edge a cycle, less about 2 uW a gate. A gate's enable comes from registered state where it can. The top's frame pin register and its event port register load only with the port's own valid or take, so their gates take those from the pins, and sign-off's port budgets (3.1 ns and 3.9 ns) judge the gates' earlier clock pins. Memory savings are by sign-off's model, with the per-access figure in parentheses. The slice's saving counts four times in the top's total.

.. list-table::
   :header-rows: 1

   * - measure
     - estimated saving, slice
     - estimated saving, top total
     - cost
   * - A1. No accumulator write by a column other than column 0 into a slot whose flag is clear (the word is never read before column 0 writes it, and its lag is dropped). Column 0 always writes, since it sets the flag
     - 3.6 mW (3.4) in this workload; none in steady operation, where it pays for 63 hops after each start, restart or framing error
     - 14.6 mW
     - one AND into the write issue from stage registers; the accumulator banks have no register window, so the skipped write changes nothing at the ports and its mutants are equivalent; an assertion checks that every column 0 writes
   * - A2. No write-back when the word was read and both column sums are zero
     - 1.1 mW (1.0)
     - 4.5 mW
     - a zero detect on the two sum registers into the bank control registers, about 20 cells a pipe; the detect loads the sum registers, which also feed the 32-bit add
   * - A3. Clock gates on the slice's holding groups: capture of each bank opened by its read, slot flags, flank coefficients, return output, frame write register (loading the slice's own beats only), lag tags. The frame half's copy stays ungated: it launches the shift stage, and gating it saves 0.04 mW
     - 2.6 mW
     - 10.4 mW
     - one gate a group, each with ``scan_en`` as its test enable; the capture registers end the slice's tightest path, and a gate in their clock moves their capture edge; the enable mutants of gates on plain registers are equivalent
   * - A4. The window register holds on a disabled column, on a gate opened by the column's registered enable; the bin registers and that enable keep loading, since they act one cycle earlier
     - 0.44 mW
     - 1.8 mW
     - a gate on each window selector's window register; the window register ends the shift stage, which once missed by 0.25 ns after routing
   * - T1. Clock gates on the top's holding groups: return arbiter entries, equalizer output entries and stages, frame input skid and token entries, event buffer registers, register block and count, sequencer counts
     - 
     - 6.2 mW
     - about 23 gates, each replacing the hold multiplexers of its group; the register block sits beside release 1.0's narrowest path
   * - K1. No kernel store read for a column whose lags are dropped: in hop t < 63 after a start, column c > t adds to slots whose column 0 came before the start. The slices then see the last column read
     - 
     - 1.5 mW (0.9); none in steady operation
     - a compare of the column with the hop count beside the sequencer's pass start; the slices' kernel input in those columns becomes a don't-care, which the interface notes give
   * - F1. Smaller cells where setup has room after repair, within the grade's transition and capacitance limits
     - 0.7 mW (a third of the timing repair buffers' 2.1 mW, most of them sg13g2_buf_8)
     - 3.0 mW
     - setup slack given back down to the flow's margins; needs the flow to read timing as sign-off does first (Timing after routing)
   * - F2. Clock tree with smaller leaf buffers where the slew aim allows
     - 0.4 mW (a third of the leaves' buf_8 share, after the gates of A3 take about a quarter of the leaves' edges)
     - 1.8 mW
     - slower edges at the clock pins, within the grade's 0.5 ns at the slow corner; skew across the hierarchy stays within 0.7 ns

Together A1 to A4 and F1, F2 come to about 8.8 mW a slice (29.8 mW), and with T1 and K1 to about 44 mW at the top total (136 mW), against goals of 32.8 and 152.5 mW. A1 and K1 pay only in the 63 hops after a start or restart, which are 41% of the workload's hops. Without them, as in steady operation, the slice would save about 5.2 mW (13%) and miss its goal, while the top would save about 28 mW and reach about 151.7 mW, just under its goal.

We leave out:

- the kernel store as two 256x32 macros, one for the entries and one for the reserved bytes (2.1 mW at the top), since it adds a macro and about 6,000 um2 in T, which has no room near the register port,
- each 512x64 bank as two 256x64 (1.7 mW a bank per access), which adds 0.58 mm2 and takes the L over the die plan's 7 mm2,
- the detector's unchanged-state write (0.01 mW in this workload), the noise banks' unchanged writes (under 0.02 mW), and a write register for each bank's data pins (64 flops a pipe for about 0.4 mW).

Timing after routing
~~~~~~~~~~~~~~~~~~~~

Before any cell is made smaller, the flow must read timing as sign-off does. At release 1.1 it read the paths into the register block's read data register about 0.35 ns more optimistically than sign-off, and a repair margin held them.

Reading sign-off's own parasitics into the flow's session brought the flow's slack of those paths to sign-off's within 0.001 ns, so the wires were the cause, not the timer, the constraints or the models. There were three faults. The platform's RC script sets every cut to a tenth of the technology LEF's resistance (2 ohm where the LEF gives 20 on Via1 to Via4), so the flow's wires had about a quarter of sign-off's resistance. The top extracted at nominal capacitance for both corners, where sign-off scales it by 1.12 at the slow corner and 0.88 at the fast one. And the layout tool's own extractor read short nets 4 to 14% heavier than the extractor that sign-off runs on the same rules. The flow now restores the LEF's cut resistances, scales the top's wires by corner as the slice's, and extracts routed wires with the open extractor that sign-off uses. ``make timing-compare-slice`` and ``make timing-compare-top`` put the flow's and sign-off's slack of sign-off's 50 worst setup endpoints at the slow corner and 50 worst hold endpoints at the fast corner side by side after routing, and fail on a pair more than 0.05 ns apart. Three causes were left. The port budget of ``event_ready`` counts from a reference register that sign-off's SDC helper picks among all registers in sign-off's timer and among edge-triggered ones in the layout tool, 0.061 ns apart; at release 1.2 those paths are no longer among the 50 worst. The flow's stages time the slow and fast corners in one session, so the slow corner's aging derate also lengthened the fast corner's capture clocks, about 0.05 ns of hold on late registers; the fast corner's libraries now take that corner's own derate. The slice's output ports read 0.06 ns more pessimistic on hold and 0.21 ns on setup in the flow, since the layout tool times an output delay against its reference register as a capture clock (the late arrival for hold and the early one for setup, less the credit for a shared clock path) and sign-off's timer takes the arrival on the data's side with no credit. The flow's side of the comparison is written one corner a session, as sign-off runs, so that the SDC helper picks the reference register for each corner, but that choice accounts for only 0.007 ns. The records of the comparison and of release 1.2 give the report lines. Release 1.4 closes the last cause in the slice's constraints (section on the slice's output constraints).

Measures at the top
~~~~~~~~~~~~~~~~~~~

T1 and the top's memory selects are made as follows, with the function at the ports and every interface timing unchanged:

- Register groups that hold in most cycles sit behind their own clock gates, which open on the group's load condition: the entries of the lag buffer, the equalizer's output buffer and the skid buffer, the pin, token and broadcast data registers, the pipeline stages of the equalizer and the detector, the record register, the event buffer's pointers and port register, the request, configuration and read data registers of the register port, the event count, the hop count and the pass broadcast.
- The capture registers at the memories load only in the cycle after a read. The kernel store's reserved bytes, which only the register port reads, load only after a register access.
- In hop t < 63 after a start or restart, the kernel store is not read for a column c > t. Such a column adds to a slot whose column 0 came before the start, so its lag returns without the complete flag and the detector drops it. The slices see the last column read instead. A flag that a start or restart clears and hop 63 sets ends this, so the 14-bit hop count's wrap does not bring it back.
- A noise bank is not read for a beat of a beam that is not seeded, since the equalizer then takes the sample as the new estimate and the equalized bins are 0. A beat 31 of the same beam still in the pipeline counts as seeding it. Such a beat keeps its issue and write-back cycles, so the read-modify-write rule's parity holds for it. It saves about 0.02 mW in this workload.

Every gate takes ``scan_en`` as its test enable, so shifting clocks every flop. A gate in front of registers with a reset value is also open in reset. The registers reset asynchronously, but a simulation that starts with the reset already low sees no reset edge, and clears them only at a clock edge that the closed gate would hold back. The register port's control-clock registers keep their multiplexers, since the clock tree script takes every gate as a core-clock gate. The read data register now loads only when an access completes, and its next value no longer keeps the name that release 1.1's ECO needed.

After a write to the kernel store or a noise bank, ``reg_rdata`` shows what the memory's capture registers last took, as before, but their halves can now come from different reads where a read was left out. The interface gives ``reg_rdata`` only after a read, so the specified function is unchanged.

Results
~~~~~~~

Release 1.2's run (record of release 1.2) gave the slice 29.15 mW and 43,566 nJ and the top with its slices 131.91 mW and 197,118 nJ at the workload, 24.5% and 26.5% under release 1.1, with SIGNOFF PASS at both levels. The estimates stand beside the savings measured in the measure runs:

.. list-table::
   :header-rows: 1

   * - measure
     - estimated
     - measured
   * - A1 and A2
     - 3.6 and 1.1 mW a slice
     - 4.90 mW a slice together (3.64 and 1.13 by sign-off's model of the measured duties)
   * - A3
     - 2.6 mW a slice
     - 2.03 mW
   * - A4
     - 0.44 mW a slice
     - 1.60 mW, with the column sums that hold with the windows
   * - F1
     - 0.7 mW a slice
     - 0.04 mW, not kept: the slice had no setup slack to give
   * - F2
     - 0.4 mW a slice
     - 0.65 mW, with the leaves that the gates removed
   * - T1
     - 6.2 mW
     - 7.8 mW
   * - K1
     - 1.5 mW
     - 1.60 mW

In steady operation, without A1 and K1, the slice would draw about 33.1 mW and the top with its slices about 150 mW (estimate), so the slice's goal holds only over a workload that starts the block. A first release run missed three targets of release 1.1: the outline, since T's floorplan was sized at 60% from the cells that synthesis gives, the clock trunk rule in a few places at both levels, and the flow's hold at the fast corner on 25 of the slice's endpoints. T now keeps release 1.1's width as a setting (56.8% utilization at the floorplan), the fast corner's libraries take that corner's derate in the flow's two-corner sessions, and the trunks are routed with the supply vias' pads covered, a buffer beside each clock pin and a second route of tapered trunk nets. With the slices' clock pin buffers the top's memories are trimmed to a lead of 0.02 ns on the estimates, which keeps flat skew at 0.588 ns, and two of them now trail the top's registers by up to 0.09 ns at slow. One trunk segment at each level still misses the rule, and 6 output ports of the slice read hold 0.053 ns apart between the flow and sign-off, which picks the ports' reference register for each corner alone (record of the outline, derate and trunk runs).

Release 1.2.1: clock trunks
---------------------------

Release 1.2.1 keeps release 1.2's function, ports, outline and targets, and builds the clock trunks so that the grade's rule holds by construction. The trunk nets are those from ``clk_core`` through buffers to the top's clock gates and to each slice's clock pin, and in each slice from its pin to its gates. Away from their pins they run on Metal4 and Metal5 at double width and double spacing.

Which trunk shapes count as pin access is written once, in the grade script, and both the route stage and our trunk check read it. A shape is pin access if it lies within 2 um of one pin, if its net only links two pins at most 6 um apart (the trims of a delay line), or if it is at most 6 um long with each end within 2 um of a pin.

The router tapers a trunk to the layer's own width where the full width would come within its spacing of a supply via's covered landing pad or of another wire, mostly at a wrong-way jog, and it keeps no setting against tapering. Tapered segments are whole paths written without the net's rule, so the route stage finds each narrow shape's path and writes it again at the rule's width where that metal keeps double spacing from everything on its layer. A net where that does not fit is routed again with the narrow place blocked, for at most three rounds. This runs after the detailed route and again after the repairs, which reroute a few trunk nets. At the top each cell of the hand-built trunk keeps two free sites on both sides, since trims legalized side by side left no room for the rule into one trim's pin.

Release 1.2.1's run (record of release 1.2.1) gave SIGNOFF PASS at both levels with the trunk rule met on all 36 slice and 140 top trunk nets. The slice widened one tapered segment and the top two, and neither needed a second route. Power, timing, skew and the outline stayed within release 1.2's targets, and flat skew came out at 0.568 ns. T stays at 56.8% utilization at the floorplan, against 60%, to keep release 1.1's outline.

The record of the trunk runs of release 1.2.1 gives the cause in detail, what did not work, and four runs on changed layouts (the top against release 1.1's and release 1.2's slice views, a slice placed at a lower density, and the top against that slice).

Mutants that no locked bench sees
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2's release run left four surviving mutants in the slice and two at the top. Each now fails a bench of its own level beside the locked ones (record of the mutant survivors). Four of them change only clocks or memory accesses, which no port shows, so those benches also check the power measures of release 1.2 that the ports cannot: no bank write of an unchanged word, no gated pipe clock outside a pass or in reset, and no capture register loading without a read.

Release 1.3: T at 60%
---------------------

Release 1.3 keeps the function, the slice and every target of the specification, and derives the outline again so that T meets the specification's 60% utilization at the floorplan. The outline is not a target of the specification, which asks only that the L stay within the die plan's 7 mm2, so chip integration takes the new one from the integration notes. Release 1.2.1 held release 1.1's width of 1,068.48 um, so that the outline and every pin stayed where the chip had them, and release 1.2's power measures had removed cells from T, which left it at 56.8%.

T's width now follows from its cells: 237,808 um2 of cells at 60%, beside 493,793 um2 of memories and halos, over the slice's height of 854.28 um, rounded down to a site, is 1,041.60 um, 26.88 um narrower. Only what follows from that width changes. S1 and the notch's east end move 26.88 um west, and the die's east edge with them.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2.1
     - release 1.3
   * - T
     - 1,068.48 x 854.28 um
     - 1,041.60 x 854.28 um
   * - T's utilization at the floorplan
     - 0.568
     - 0.600
   * - bounding box
     - 4,318.08 x 2,653.56 um, 11.458 mm2
     - 4,291.20 x 2,653.56 um, 11.387 mm2
   * - L area
     - 6.813 mm2
     - 6.790 mm2
   * - notch
     - 2,603.52 x 1,784.16 um from (1,714.56, 869.40)
     - 2,576.64 x 1,784.16 um from (1,714.56, 869.40)
   * - S1's origin
     - (2,693.28, 7.56)
     - (2,666.40, 7.56)
   * - channels between slices, notch-side channel
     - 37.80 um, 89.76 um
     - the same

Every top pin keeps its place. The frames enter on the notch's south edge from its inner corner, the register port and events on T's south edge from S0's east edge, and the clocks, resets and scan on the west edge, and none of those edges moved. For chip integration the notch, and with it the room for the beamformer's FFT memories, is 26.88 um narrower, and the block's east edge lies 26.88 um further west.

The channels beside T's memory column are derived again for the narrower T (floorplan section): the west one lines up with the notch-side channel and the east one takes the rest, 127.36 um against release 1.2.1's 149.82 um.

The top's memories now lead the top's registers' mean by 0.1 ns on the routed wires, where release 1.2.1 had them up to 0.2 ns behind. Two causes kept them late. The placement estimate read their branch's long runs, routed on Metal4 and Metal5, with the platform's wire resistance, about 0.22 ns late at the equalizer's banks, so the branch is now estimated with Metal4's values. And the allowance that set the slices' registers later than the top's also moved the memories' target, so it now applies to the slices' balance alone. We did not keep the earlier lead of 0.3 ns. With it the top's memories became the earliest sinks of the hierarchy and flat skew reached 0.674 ns, within 0.026 ns of the limit (run outline-08), while the routed slack does not ask for it: the kernel store's read path, the top's worst setup path, keeps 0.371 ns at slow with a lead of 0.1 ns, and kept 0.265 ns with the memories 0.2 ns behind.

Utilization is judged as a band at both levels. T's width is rounded down to a site, so its floorplan check holds it between 60% and 62% (0.600), and after placement between 60% and 68% (0.676). The slice's band is its own, planned at 62% and held to 60% to 68% after placement, and stays release 1.2.1's.

Flat skew across the hierarchy is 0.528 ns at slow on the flow's extraction (run outline-06): the registers of both levels spread over 0.432 ns and the memories add 0.096 ns, the slices' banks being the earliest sinks. The routed leads of the top's memories are 0.05 to 0.12 ns, measured against the routed mean of the top's registers, which the estimate reads within 0.05 ns, though single register trees read up to 0.15 ns later. The memories' inputs keep 1.24 ns of setup slack at slow and 0.12 ns of hold at fast in sign-off's timing.

A branch of the scan enable's tree in the narrower T runs 810 um from a buffer of the smallest size, which the global route's estimate read at 0.63 ns and the routed wires at 1.26 ns, over the 1.0 ns limit. The scan and test trees carry no timing in use, so at global route every driver in them is sized up until each load is within 0.4 ns. Every other net is repaired at global route to 70% of the limit, and sign-off's electrical check holds every net of the routed top within the limits at every corner, with the worst data transition at 0.87 ns. The broadcast to S3 keeps 1.25 ns of setup slack.

Release 1.3's run (record of release 1.3) gave SIGNOFF PASS at both levels under the release bars, and every check of ours passed on the same databases, T's utilization among them: 0.600 at the floorplan and 0.676 after placement. Flat skew is 0.528 ns at slow, the top with the slices draws 132.04 mW at the workload, and the trunk rule holds on 36 slice and 188 top trunk nets.

Release 1.4: spare cells and the metal revision
-----------------------------------------------

Release 1.4 puts spare cells and a metal revision register into the base layers of both levels. A fault found after the chip's all-layer tape-out can then be fixed in the metal and via layers alone, and software can tell a chip with the fix from one without. The function at the ports, release 1.3's outline (the L, T's width of 1,041.60 um and the slice's outline) and every pin stay as they are. The spares are placed by the layout flow and are not in the RTL. They drive nothing, so no port or register of the RTL sees them.

Fixes in metal
~~~~~~~~~~~~~~

A metal fix rewires cells that are already placed and takes spare cells near them. We plan for these kinds of fix:

.. list-table::
   :header-rows: 1

   * - fix
     - example in this block
     - spare cells taken
   * - an enable gains a term
     - the detector's lag issue (``issue``) also waits while ``sweep_request`` is high
     - sg13g2_nand2_1 and sg13g2_inv_2 for an AND, sg13g2_nor2_1 and sg13g2_inv_2 for an OR, or one sg13g2_a21oi_1 or sg13g2_o21ai_1 where the term joins an AND-OR
   * - an enable loses a term
     - the register file clears ``FRAME_ERR`` on a write of 1 even while a framing error is reported (``wdata[0] && !frame_error`` loses its second term)
     - the group's sg13g2_tiehi on the input that is dropped
   * - a compare moves
     - the detector's hop count saturates at a value other than 255 (``count == 8'd255``)
     - an sg13g2_inv_2 for each compare input whose sense changes, or an sg13g2_xor2_1 where the sense depends on another signal
   * - a pipeline or state bit is added
     - a stage bit after ``stage_valid[5]`` holds the kernel-pair pipe's clock gate (``clock_enable``) open one cycle longer, in the same way as the column stages of the accumulator loop
     - the sg13g2_sdfrbpq_1, with an sg13g2_o21ai_1, or sg13g2_nor2_1 and sg13g2_inv_2, to join its output to the enable
   * - a mux select changes
     - the equalizer takes a lane's bank select (``s2_lane_bank[k]``) or the seeded choice (``beam_seeded``) from another signal, or gates it
     - the sg13g2_mux2_1 for a choice between two sources, an sg13g2_a21oi_1 or sg13g2_o21ai_1 where the select gains a term
   * - a long net is buffered again
     - one net of the broadcast to S3 around the notch, or of a slice's copies of the read half
     - the sg13g2_buf_4 of each group along the run, or an inverter pair. A bus takes a group for each net and stage, so the 12 groups of the leg can buffer a few nets of the broadcast again, never the whole bus

A group holds enough for one or two such fixes. A larger fix takes cells from the next groups as well, 150 um away.

Spare group
~~~~~~~~~~~

Both levels use the same group of 13 spares in one row, with an sg13g2_tielo that ties every input of the group. Width and area are the kit's LEF figures and leakage the graded typical Liberty's at 1.20 V and 25 C, each for one cell, and the last row is the whole group:

.. list-table::
   :header-rows: 1

   * - cell
     - count
     - width (um)
     - area (um2)
     - leakage (pW)
   * - sg13g2_inv_2
     - 2
     - 1.92
     - 7.26
     - 126.0
   * - sg13g2_nand2_1
     - 2
     - 1.92
     - 7.26
     - 81.2
   * - sg13g2_nor2_1
     - 2
     - 1.92
     - 7.26
     - 82.9
   * - sg13g2_xor2_1
     - 1
     - 3.84
     - 14.52
     - 184.8
   * - sg13g2_a21oi_1
     - 1
     - 2.40
     - 9.07
     - 114.5
   * - sg13g2_o21ai_1
     - 1
     - 2.40
     - 9.07
     - 126.6
   * - sg13g2_mux2_1
     - 1
     - 4.80
     - 18.14
     - 246.3
   * - sg13g2_buf_4
     - 1
     - 3.84
     - 14.52
     - 337.4
   * - sg13g2_sdfrbpq_1
     - 1
     - 16.80
     - 63.50
     - 720.8
   * - sg13g2_tiehi
     - 1
     - 1.92
     - 7.26
     - 58.1
   * - sg13g2_tielo (the group's tie)
     - 1
     - 1.92
     - 7.26
     - 57.8
   * - group
     - 14
     - 49.44 (103 sites)
     - 186.9
     - 2,426.6

A group leaks 2.43 nW, and a slice's 33 groups 80 nW, nothing beside the 132 mW that the block draws at the workload. Spares do not switch and have no clock, so that is all they draw.

The tielo drives the 27 inputs of the group, about 88 fF of pin capacitance by the slow Liberty, within the graded limit of 0.24 pF. The timer leaves a tie's constant output out of the fanout check, so these loads do not count against the Liberty's limit of 8. The spares' outputs are left open.

The groups are placed as fixed cells after the power grid and before global placement, after the scan stage has swapped the design's flops, and the chain stitching at placement passes over don't-touch flops, so no spare joins a chain. Every cell of a group is don't-touch from then on, which keeps it through repair and the clock tree. The flow's removal of buffer trees behind tie cells must leave the groups alone, since the spare inverters and the spare buffer have their inputs on the tie and would be taken as such a tree.

Reach and lattice
~~~~~~~~~~~~~~~~~

Every standard cell of a level lies within 150 um of a group of the same level, measured as Manhattan distance from the cell's centre to the nearest point of the group. A slice's groups serve only its own cells, and the top's cells take the top's groups.

The reach comes from the wire that a fix can add within one period at the slow corner. The fix runs from its logic to a group and back, so it adds up to twice the reach (2R) of wire, which we take as driven by a x1 spare.

- Sign-off's wire at slow is the platform's estimate of 0.173 fF/um scaled by 1.12, so 0.194 fF/um, at 2.07 ohm/um.
- An sg13g2_nand2_1 at a typical input slew of 0.16 ns (the median at the x1 cells' inputs in release 1.3's slice) slows by 4.8 ps/fF rising and 7.1 ps/fF falling in the slow Liberty. With the grade's cell derate of 1.05 x 1.07 the falling edge takes 8.0 ps/fF.
- 2R of wire therefore adds 8.0 x 0.194 x 2R ps for the drive and 1.05 x 0.5 x 2.07 x 0.194 x (2R)\ :sup:`2` fs in the wire itself, with the SDC's late net derate of 1.05. At R = 150 um that is 0.46 ns and 0.02 ns.

A fix must fit a path with 1 ns of setup slack at slow. The spare's own delay takes its share first. An sg13g2_mux2_1 at the typical slew and load (0.16 ns and 9.1 fF, the medians of release 1.3's slice) takes 0.25 ns from a data input and 0.32 ns from its select, 0.28 and 0.36 ns derated. The 0.64 ns that are left would reach 2R = 393 um of wire on the falling edge.

The reach is measured to the nearest point of a group, and the spare that a fix takes can stand at the group's far end, 49.44 um further. At the bound of 150 um a fix therefore adds up to 2 x 199 = 399 um of wire, 0.65 ns at slow with the derate, and with the mux select 1.01 ns: the bound alone leaves such a fix 0.01 ns short of a path with 1 ns of slack. The lattice keeps every cell well inside the bound, and the spare check measures the greatest distance on the routed layout: 118 um in the slice and 119 um at the top. From there the worst case is 2 x 170 = 340 um of wire, 0.55 ns, and with the mux select and the 0.05 ns by which the flow's timing may differ from sign-off's, 0.96 ns. So a fix of one spare fits a path with 1 ns of setup slack from every cell as built, and a fix of two spares in series (an sg13g2_inv_2 adds 0.10 ns derated) needs 1.06 ns. At 340 um an sg13g2_nand2_1 drives about 70 fF, with a transition of about 0.5 ns at slow, within the grade's 1.0 ns and the graded capacitance limit of 0.24 pF.

Groups stand on a square lattice of at most 150 um pitch over each region, offset half a pitch from its edges, which keeps every point of the region within 75 + 75 = 150 um of a lattice point. A lattice point that falls on a memory or a keep-out moves to the nearest free run of row. The flow then samples every row of the region every 10 um and puts a further group at the nearest free run to any sample that is still beyond the reach, so the reach holds for every place where the placer can put a cell.

Release 1.3's routed databases give the share of endpoints that keep 1 ns of setup slack at slow (the flow's endpoint report of each level at the slow corner, on the finish stage's extraction, one line per endpoint). Scan inputs and resets keep ample slack, and the latches that borrow read zero, so the table also gives the share among the data pins of flops, clock gates, memories and ports, and at the top the slices' pins:

.. list-table::
   :header-rows: 1

   * - level
     - setup endpoints
     - with 1 ns or more
     - data endpoints without latches
     - with 1 ns or more
   * - ``spc_slice``
     - 7,017
     - 4,289 (61%)
     - 2,596
     - 1,924 (74%)
   * - ``spc_top``
     - 7,466
     - 6,374 (85%)
     - 3,394
     - 3,326 (98%)

In the slice the 672 data endpoints under 1 ns are the ingress pin registers (none of 86 keep 1 ns), the accumulator loops (258 of 553 fall short), the pipes' window and sum registers (274 of 928 fall short) and the 54 output ports, whose budget of 6.25 ns from the mean clock leaves them under 1 ns by design. These paths take no metal fix that adds delay beyond their slack. An added stage in an accumulator loop would make its read-to-write distance even, which the memories' parity rule forbids, and the window and sum registers are buses of 128 and 64 bits that one spare flop a group cannot split. A fix there that needs more than its slack needs the base layers.

The groups of each level:

- Slice: the logic band is about 1,607 x 431 um between the banks, so an 11 x 3 lattice gives 33 groups and 6,167 um2. That is 1.42% of the 433,290 um2 of cells (flops at their scan twins' area) at the floorplan, and about 1.1% of the cells in the finished slice.
- Top: groups on the lattice over T's rows outside the memories' halos, one column along the notch-side channel (89.76 um wide) from T's north edge to the die's north edge, 1,784.16 um, and one row in each channel between S0 and S2 and between S2 and S3 (37.80 um high, 1,619.52 um long), clear of the clock trunk's rows, the legs' column and the tap. T's lattice has 7 x 6 = 42 points. Those on the memories move to the nearest free row, where most lie within half a pitch of a group already placed and are dropped, and the row sampling fills the channels beside the memories. The flow places 33 groups in T (6,167 um2, 1.56% of T's free area), 12 in the leg and 11 in each channel, 67 groups and 12,522 um2 in all. A cell in the channels between slices lies at most 75 um along and 33 um across from a group.

Spare flops
~~~~~~~~~~~

A spare flop is the scan twin that the chains use, an sg13g2_sdfrbpq_1. Its CLK, D, SCD, SCE and RESET_B are on the group's tielo, so it is held in reset with Q at 0. It is off the clock tree, so it draws no clock power and adds no sink for the tree to balance. The timer's setup check lists its clock pin as unclocked, and the flow's landing checks pass such a pin only where it belongs to a spare flop and a tie cell drives it.

A fix clocks a spare flop by moving its CLK to a leaf net of ``clk_core`` within reach that drives fewer than 8 pins, the Liberty fanout limit that the tree is built to. For a bit of a free-running unit that must be an ungated leaf, and for a bit of a gated unit (the pipes behind ``clk_gated``, the captures, slot flags, frame write and window registers of release 1.2, the top's gated registers) a leaf behind that unit's own gate. RESET_B goes to the unit's reset net and D to the logic. The fix then times hold at the fast corner for the flop's D and for the leaf's other sinks, and where it misses, the group's buffer or an inverter pair goes into the D path as delay. Groups in the leg and in the channels between slices lie beside trunk nets, which no fix may tap, so their flops serve only with a leaf of T or a slice's edge within reach. Release 1.3 had 345 leaves with fewer than 8 pins of 631 in the slice and 211 of 479 at the top, with the nearest at a median of 19 um (slice) and 11 um (top) from a lattice point, gated and ungated together (estimate, taken before the groups were placed). The CLK pin adds about 3 fF, and about 7 fF with 20 um of wire, which slows the leaf at slow, derated, by 5 ps behind an sg13g2_buf_8 (most of the slice's leaves), 7 ps behind an sg13g2_inv_8 (most of the top's), 10 ps behind an sg13g2_buf_4 and 18 ps behind an sg13g2_buf_2. Flat skew is measured again on each metal revision against the limit of 0.7 ns.

The spare flops stay out of the scan chains: the chain stitching passes over them and their SCD and SCE are tied. The 8 chains, their lengths (268 to 269 flops in a slice, 1,358 to 1,365 from ``scan_in`` to ``scan_out``) and the shift test through each of them stay as in release 1.3. A fix can stitch a spare flop into the nearest chain in metal, its SCD from one flop's Q and its Q to the next flop's SCD, with SCE on the enable of scan, and the chain is then one flop longer. Until a fix does so, the flop that it adds and the logic that the flop alone controls in capture are not tested by scan, which production test must then cover with a functional pattern. We accept that because a fix adds few flops.

Utilization
~~~~~~~~~~~

The specification's 62% in the slices and 60% at the top stay the planned utilization of the function's cells. They size the slice's logic band and T's width as before, so the outline does not move. The floorplan checks read the design before the groups are placed, and the spares count on top of the function's cells in the placed utilization. Counted at the floorplan, the spares would put the slice at 62.6%, over the specification's 62%. The outline is release 1.3's and stays, since the chip's floorplan takes it, and the spares serve no function of this release, so the 62% and 60% stay the function's.

.. list-table::
   :header-rows: 1

   * - figure
     - slice
     - T
   * - function's cells at the floorplan
     - 433,290 of 702,279 um2, 0.617
     - 237,808 of 396,025 um2, 0.600
   * - spares
     - 33 groups, 6,167 um2, 0.9 points
     - 33 groups, 6,167 um2, 1.6 points
   * - with the spares at the floorplan
     - 0.626
     - 0.616
   * - release 1.3 after placement
     - 0.675 of 693,333 um2
     - 0.676
   * - release 1.4 after placement
     - 0.681
     - 0.690

The placed bands of release 1.3, 0.60 to 0.68 at both levels, allowed six points (slice) and eight points (T) of repair over the planned 62% and 60%. Repair adds no spares, so each upper bound moves up by the level's spare share over its placed area: 0.689 for the slice (0.68 + 0.0089) and 0.696 for T (0.68 + 0.0156). The lower bound stays. A bound holds only while the level's global route at that utilization leaves no gcell edge short of its real tracks on any layer, and the detailed route then ends without a violation. The flow gives the global route a reduced share of each layer's tracks (35% on Metal2 and 50% on Metal3 in the slice, 95% at the top), and going over that share is allowed where real tracks remain.

.. list-table::
   :header-rows: 1

   * - global route, final
     - slice, release 1.3
     - slice, release 1.4
     - top, release 1.3
     - top, release 1.4
   * - placed utilization
     - 0.675
     - 0.681
     - 0.676
     - 0.690
   * - gcell edges short of real tracks
     - 0
     - 0
     - 0
     - 0
   * - edges over the reduced share (tracks)
     - 594 (679)
     - 632 (633)
     - 1 (1)
     - 1 (1)
   * - tightest gcell, share of what detailed routing can fill
     - 100%
     - 98%
     - 116%
     - 113%

The count of edges over the reduced share moves with the timing-driven placement: across the slice's layouts in release 1.4's runs it ranged from 548 to 2,589 edges, always with free tracks and no router violation. Both kept layouts routed with no violation.

Metal revision
~~~~~~~~~~~~~~

The register port gains one register:

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - value
     - fields
   * - 0x00B
     - ``REVISION``
     - RO
     - 0 in release 1.4
     - bits 7:0 ``METAL``, the metal revision, bits 31:8 read 0

Each metal revision sets ``METAL`` to its own number, so software reads ``REVISION`` to tell a fixed chip from one without. Release 1.3 has no register at 0x00B and reads 0 there too, so the function at the ports is unchanged until a metal revision sets a bit.

Each bit of ``METAL`` is driven by a pair of tie cells, an sg13g2_tielo and an sg13g2_tiehi, placed side by side behind an RTL wrapper. The bit's net leaves from the tielo in release 1.4, and the tiehi's output is left open. Synthesis and repair keep both cells of each pair. The pairs stand in T beside the register port, and any metal fix, in a slice or at the top, flips at least one of them.

Flipping a bit moves its net from one cell's output pin to the other's. Both pins are on Metal1, so the change is in Metal1, Via1 and Metal2 at the pair, and in the router's wire of the bit's net above them as needed. No base layer changes. Every metal revision therefore changes those three layers, even one whose fix lies only on higher metal. We accept that, since every spare's pins are on Metal1 too and nearly every fix takes a spare.

Base layers
~~~~~~~~~~~

The base layers are the layers that the kit's layer table lists below Metal1: Substrate, Activ, GatPoly, PolyRes, NWell, nBuLay, PWell, pSD, nSD, SalBlock, ThickGateOx and Cont. Of these the GDS of both levels hold Activ, GatPoly, Cont, pSD and NWell. Metal1 to TopMetal2 and the vias between them are the layers that a fix may change. Marker layers (DigiBnd, SRAM, Recog.diode, TEXT, prBoundary) are neither and are not held. A script of ours digests each base layer of the slice's GDS and of the top's GDS, which holds the four slices, and the release record keeps the digests, so that a later metal-only change is held to them. The digest is of geometry, not bytes: for each layer and datatype, every shape of every cell, normalized, with every placement of that cell in the top cell's coordinates, so that the same layout streamed again gives the same digest. It is taken on the hand-off GDS. The block draws no fill of its own, and the filler cells are standard cells whose shapes are digested with the rest.

Slice output constraints
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 left the slice's output ports 0.06 ns apart on hold between the layout tool's timer and sign-off's. Both gave the output budgets against a reference register, and the layout tool times that register's clock pin as a capture clock (its late arrival for hold, less the clock path shared with the launch), where sign-off's timer takes the early arrival with no credit. Release 1.4 gives the same budgets, 0.0 to 6.25 ns after the registers' mean clock arrival, as numbers against the clock edge: the mean is taken at each corner by sign-off's own helper, so both timers read the same required time and no budget moves. The mean is midway between the early and the late arrival, over the registers' clock pins. Before the clock tree is built the clocks are ideal and the mean is 0, so the budgets read 6.25 ns and 0.0 ns against the clock edge as before. A session of the flow with both corners loaded takes the slow corner's mean for setup and the fast corner's for hold, which are the checks it repairs. Such a session reads output hold at slow and output setup at fast about 0.8 ns easier than they are, and so do the landing checks, which read the flow's sessions. Those two checks are judged by sign-off's slack check, which times each mode at each corner alone, in ``make signoff`` and the release run. On release 1.3's database they kept 0.27 ns and 1.0 ns, and release 1.4's record gives them again. The shift mode's constraints keep their output budgets against a reference register. The flow and the timing comparison time the functional mode only, so the two timers' difference does not arise there, and sign-off's slack check judges shift at each corner. The remaining difference between the timers is 0.006 ns, since sign-off's mean also counts the frame buffer's latches.

Release 1.4's results
~~~~~~~~~~~~~~~~~~~~~

Release 1.4's run (record of release 1.4) gave SIGNOFF PASS at both levels under the release bars, with nothing open, and every check of ours passed on the same databases. The spares lie within 118.41 um (slice) and 119.13 um (top) of every cell, the slice is at 0.681 and T at 0.690 after placement, and the flow's timing agrees with sign-off's within 0.001 ns in the slice and 0.014 ns at the top. Flat setup keeps 0.012 ns past the borrowing latches, flat hold 0.049 ns at fast, flat skew is 0.554 ns at slow, and the top with the slices draws 133.13 mW at the workload.

Release 1.5: a restart clears the seeded flags
----------------------------------------------

Release 1.4 keeps every beam's seeded flag at a restart after a framing error, so the noise estimates keep the updates of the beats taken in the abandoned hop. A framing error shows that beats were lost or added before it, so those beats can have been taken at the wrong beam and bin, and the estimates' slow decay carries the error into many hops. From release 1.5 a restart clears every flag, as a start does, and each beam's next complete frame seeds its estimates again. The interface notes give the behaviour (Frame stream, and Start, restart and enable). ``REVISION`` reads 1.

Release 1.4's base layers have gone to the chip's all-layer tape-out, so release 1.5 changes only metal and via layers. It is an ECO on release 1.4's routed top as make rebuilds it. Release 1.4's sources, flow and sign-off stay as they are, and the change of RTL, model, case generator, cases and benches is ``eco/restart.patch``, which make applies to a copy of the sources in ``build/eco/src``. The slice is not touched: its release 1.4 database, views and sign-off stand under the changed top.

The change in the RTL
~~~~~~~~~~~~~~~~~~~~~

- The frame input sets ``token_seed_clear`` on both restart tokens: the beat that restarts a hop on an early ``frame_first``, and the marker of a missing ``frame_first``. A start's marker already carries it.
- The equalizer takes a beat as seeded only when its beam's flag is set and the beat carries no seed clear (``beam_seeded = seeded[s2_beam] && !s2_seed_clear``). The flags are cleared when the token leaves stage 2, as for a start, so every beat ahead of it has already been equalized with the flags as they stood.
- ``METAL`` is 1.

The issue stage is unchanged. A beat behind the restarting token may still read its bank because its beam's flag is set at issue. It is then taken as unseeded at stage 2, where the flags are already clear, and the read's word is not used. A beat that issues after the clear does not read, as after a start. The write-backs are those of release 1.4, and the reads are the same or fewer, so the bank's parity rule and hazard check hold as before. The intent bench's counts of bank reads can differ from release 1.4's on runs with framing errors.

Cases
~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - early ``frame_first`` while earlier beats are at issue, in stage 1, 2 or 3, or in the output buffer
     - the earlier beats are equalized with the flags as they stand. The restarting beat reaches stage 2 behind them, clears all 16 flags and is equalized as unseeded: bins 0, and its samples written as beam 0's estimates for bins 0 to 3
   * - a restart while beat 31 of a seeding frame of beam b is in the pipeline
     - beat 31 sets b's flag at stage 2, and the restart clears it again one or more cycles later. b's next complete frame seeds its estimates
   * - a missing ``frame_first`` right after beat 31 of a seeding frame
     - as above. The marker clears the flags and no beat follows it until the next ``frame_first``
   * - two framing errors in a row (an early ``frame_first`` at the beat after a restarting beat)
     - each restarting beat clears the flags and is equalized as unseeded. The second waits at issue while the first one's write-back of word 0 of bank 0 is in stage 2, as in release 1.4
   * - a framing error in the first hop after a start
     - the flags are clear from the start, and those set by beams completed since are cleared again
   * - a core reset at any of these points
     - the flags, the pipeline and ``CTRL.ENABLE`` are reset at once, so no half-done restart survives it. Beats are dropped until ``CTRL.ENABLE`` is set again, which is a start, and then until the next ``frame_first``. The noise banks are undefined, and no beam reads them before its first complete frame has seeded it. ``REVISION`` reads 1 throughout

Gates and spares
~~~~~~~~~~~~~~~~

The patched RTL's synthesis, compared with release 1.4's final netlist, maps each RTL change onto one rewiring at release 1.4's gates. Names are those of release 1.4's routed top. Distances are between cell centres, Manhattan.

.. list-table::
   :header-rows: 1

   * - change
     - release 1.4's gates
     - edit
     - spare taken
   * - seed clear on a restart
     - ``token_seed_clear``'s D is net ``_06717_``, a NOR2 (``_12890_``) of the token load and the held or enable value. The framing error's next value is net ``_06647_`` (NOR3 ``_12820_``), which runs through ``load_slew5102`` as ``net5103`` and ``rebuffer3452`` to ``frame_error``'s D
     - the flop's D takes ``_06717_`` XOR ``net5103``. The two are never high together, since the error needs a loaded beat and a loaded beat clears the old value, so the XOR is the OR of the RTL
     - group 23, ``sg13g2_xor2_1`` at (2582.40, 504.63) um: 56.4 um from the flop, 47.9 um from ``_12890_`` and 46.8 um from ``load_slew5102``
   * - the restarting beat is not seeded
     - the mux of the flags by ``s2_beam`` ends in a NAND2 (``_07050_``) of nets ``_00867_`` and ``_00876_``, giving ``beam_seeded`` as net ``_00877_``. It drives the datapath's buffer ``_09677_`` (behind it the 64 estimate and 32 bin selects) and the flags' own update (NOR3 ``_09678_``, which already takes ``s2_seed_clear``)
     - an AOI of ``_00867_``, ``_00876_`` and ``s2_seed_clear`` gives ``beam_seeded && !s2_seed_clear`` to ``_09677_``. ``_00877_`` keeps the flags' update, where a seed clear overrides it
     - group 23, ``sg13g2_a21oi_1`` at (2585.52, 504.63) um: 16.7 um from ``s2_seed_clear``'s flop, 23.8 um from ``_09677_`` and 41 um from the NAND's drivers
   * - ``METAL`` bit 0
     - the register read mux's ``_10846_`` (an a221oi) takes the bit at A2 from the pair's tielo
     - A2 moves to the pair's tiehi, beside it at (1669.92, 9.45) um. The bit's net runs 1,092 um from the pair to the gate
     - none

No other cell changes, and no repair is needed (timing below). The edits touch 11 nets: the five that gain an input of a spare (``_06717_``, which also loses the flop's D, ``net5103``, ``_00867_``, ``_00876_`` and ``s2_seed_clear``), ``_00877_``, group 23's tie net, the two new nets from the spares' outputs and the bit's two tie nets. Each is routed again from scratch on the top's signal layers. The ECO's goals hold cells added, removed, moved and resized at 0 and the nets rerouted at 17, the 11 with half again for neighbours that the router must move, set before the ECO's first sign-off run. The stage gives 13.

The layers that each edit touches, from the routed result:

- the seed clear: Metal1 to Metal4 and Via1 to Via3 (``_06717_`` and ``net5103`` reach Metal4),
- the unseeded beat: Metal1 to Metal4 and Via1 to Via3 (``_00867_`` and ``s2_seed_clear`` reach Metal4),
- ``METAL`` bit 0: Metal1 to Metal5 and Via1 to Via4, since the bit's 1,092 um net ran on Metal5 and runs there again.

The router also redraws four nets that the edits do not touch. Two of them, a jog of a clock trunk net on Metal4 far from every edit and ``reg_wdata[17]``, get their release 1.4 wires back, and the stage checks that the layout stays clean after each. The other two are moved to make way and keep the router's wire: ``reg_wdata[23]``, whose Metal2 wire crosses the tiehi's pin, and ``u_equalizer.s2_bank`` beside group 23, both on Metal2 and Metal3. No clock net changes.

Nine masks are made again: Metal1 to Metal5 and Via1 to Via4. TopMetal1, TopMetal2, their vias and every base layer stay. The router routes a changed net whole, and ``net5103`` had wire on Metal4 and the bit's net on Metal4 and Metal5, so those layers change whatever the new wires take. Only Metal5 and Via4 could be kept, by a hand-drawn access at the pair that leaves the bit's upper wire in place and still moves ``reg_wdata[23]``. We keep the router's result, as release 1.4's plan foresaw for a flip.

Timing of the changed paths
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO stage reports each changed connection's worst paths on the extracted wires, with the grade's derate, before the edits and after routing (setup and hold slack in ns):

.. list-table::
   :header-rows: 1

   * - path
     - slow setup, 1.4 / 1.5
     - slow hold, 1.4 / 1.5
     - fast setup, 1.4 / 1.5
     - fast hold, 1.4 / 1.5
   * - into ``token_seed_clear``
     - 3.445 / 2.615
     - 0.775 / 1.035
     - 6.053 / 5.784
     - 0.276 / 0.368
   * - into ``frame_error`` (``net5103`` gains a load)
     - 2.697 / 2.661
     - 1.295 / 1.315
     - 5.809 / 5.794
     - 0.461 / 0.472
   * - flags to the datapath (``s3_estimate``, ``s3_bins``)
     - 1.383 / 1.153
     - 1.135 / 0.931
     - 5.291 / 5.218
     - 0.430 / 0.347
   * - ``s2_seed_clear`` to the datapath (new)
     - none / 2.308
     - none / 0.931
     - none / 5.638
     - none / 0.347
   * - flags to their own update
     - 4.358 / 4.206
     - 1.206 / 1.289
     - 6.399 / 6.354
     - 0.480 / 0.507
   * - through the read mux's gate that takes the bit (``read_data``)
     - 3.357 / 3.357
     - 1.041 / 1.041
     - 6.087 / 6.085
     - 0.386 / 0.386

The revision bit's tie cells drive a constant, which is not timed, but the bit's value opens or closes the other arcs of the gate that it enters. With the bit at 1 the address decode's arc through that gate is open, and the worst path through the gate keeps its slack. The moved nets ``reg_wdata[23]`` and ``s2_bank`` are not in the table: sign-off's slack check and our flat timing judge the whole changed top, every mode at each corner alone.

Sign-off of the ECO
~~~~~~~~~~~~~~~~~~~

The ECO has its own configuration, ``signoff/spc_top_eco.toml``, with the top's locked limits and the rest of the top's configuration. Its design is the patched copy, and its equivalence compares the changed top with the patched RTL's synthesis. Its [frozen] table holds the ports, pins, pin order, outline, placement, clock tree and base layers to release 1.4's routed top, and TopVia1, TopMetal1, TopVia2 and TopMetal2 with them. Metal1 to Metal5 and Via1 to Via4 may change. No exception is taken. Our own checks run on the changed top as on release 1.4's, and three more hold it to release 1.4:

- the base-layer digests of the changed top's GDS with the slices merged, and of the slice's, equal release 1.4's record (``runs/base-layers-1.4``),
- every layer of both tops' GDS is digested, and the layers that differ must lie among Metal1 to Metal5 and Via1 to Via4. They are listed as the masks to be made again,
- the spare check names the two spares taken, with their pins, and holds every other spare to the plan as before.

Release 1.5's results
~~~~~~~~~~~~~~~~~~~~~

Release 1.5's run (record of release 1.5) gave SIGNOFF PASS for the slice, release 1.4's top and the ECO's top under the release bars, with nothing open, and every check of ours passed on the same databases. Release 1.4's databases came out with the routed DEFs and base-layer digests of release 1.4's record. The ECO added, removed, resized and moved no cell and rerouted 13 nets, took two spares of group 23, and changed nine masks, Metal1 to Metal5 and Via1 to Via4. Its top keeps release 1.4's figures: flat setup 0.012 ns past the borrowing latches, flat skew 0.554 ns at slow, clock pin slew 0.405 ns and 133.13 mW at the workload. Top hold at fast rose from 0.050 to 0.054 ns on a scan link under the revision bit's routed net.

Release 1.6: enable behind held beats, and writes across a core reset
---------------------------------------------------------------------

Release 1.5 has two faults, both also in release 1.4, which release 1.6 mends as metal revision 2 of release 1.4's base layers, made on release 1.5's routed top. ``REVISION`` reads 2.

- A write of 0 and then 1 to ``CTRL`` while beats wait behind backpressure or a restart's drain gives no start. The frame input turns an edge of ``CTRL.ENABLE`` into a marker only when its token register is free, and compares ``CTRL.ENABLE`` with the value last sent. While the equalizer holds the token, a fall and a rise pass unseen, so neither the fall's marker nor the start's goes out, and the stream goes on with the old hop count, detector state and slot-valid flags.
- A write in flight at a core reset is performed again after it. The core reset forces the control side idle, a request still high is launched again, and a write of 1 to ``CTRL`` then sets ``CTRL.ENABLE`` on a kernel store that is undefined, with nothing at the ports to tell software of the reset.

The interface notes give the behaviour that both mends keep: a start whenever ``CTRL.ENABLE`` rises (Start, restart and enable), and the ``rst_core_n`` row of Resets for a request across a core reset. As in release 1.5, release 1.4's sources, flow and sign-off stay as they are. The change of RTL, model, case generator, cases and benches is ``eco/enable_replay.patch``, which make applies after ``eco/restart.patch`` to a copy of the sources in ``build/eco2/src``. The slice is not touched.

The change in the RTL
~~~~~~~~~~~~~~~~~~~~~

- The frame input keeps a fall of ``CTRL.ENABLE`` pending in a new flop, ``enable_fall``, set while the token register is held, the last marker was a start and ``CTRL.ENABLE`` is low. The marker logic reads ``enable_level = enable && !enable_fall`` in place of ``enable``. When the register frees, the pending fall goes out as the abandon marker, and a rise behind it gives the start marker in the next free cycle, exactly as with the stream idle. The flop clears when the register is free.
- The control side takes a request that was high while the core domain was in reset as a read. A new flop, ``request_fresh``, is cleared by the core reset and set at a ``clk_ctrl`` edge at which ``reg_req`` is low, and the hold register takes ``reg_write && request_fresh`` at launch. A request that was in flight when the reset came, or was raised during it, stays high until its acknowledge, so it finds ``request_fresh`` clear and performs a read of its address. Every write that a replay could perform is so kept out, and a read has no effect beyond its data.
- ``METAL`` is 2.

A request raised during a core reset is taken as a read as well, since software that raised it before the release cannot have seen the reset. A request raised after the first rising ``clk_ctrl`` edge at which ``rst_core_n`` is high is served normally, which needs ``request_fresh`` cleared by the pin itself, as release 1.7 makes it.

Gates and spares
~~~~~~~~~~~~~~~~

Each change maps onto release 1.5's gates as below. Names are those of release 1.5's routed top, and distances are between cell centres, Manhattan.

.. list-table::
   :header-rows: 1

   * - change
     - release 1.5's gates
     - edit
     - spares taken
   * - pending fall of ``CTRL.ENABLE``
     - ``CTRL.ENABLE`` reaches the frame input through ``rebuffer1731`` as ``net1732``, which feeds four gates alone: the compare with ``enable_seen`` (``_07899_``, an XNOR) and the next values of ``token_seed_clear`` (``_07903_``), ``token_start`` (``_09785_``) and ``token_abandon`` (``_12889_``). ``token_free`` is net ``_01727_`` (NAND2B ``_07900_``)
     - a flop holds ``enable_fall``, clocked from ``enable_seen``'s ungated leaf and reset with the frame input. A mux gives ``enable_level``, ``net1732`` or the tie's 0, to the four gates. A NOR of ``_01727_`` and ``enable_level``, a NAND with ``enable_seen`` and an inverter give the flop's next value
     - group 23: ``sg13g2_sdfrbpq_1`` (47.8 um from ``enable_seen``'s flop, 32.8 um from leaf buffer ``clkbuf_leaf_24_clock_top_root5294``, which drove 4 pins), ``sg13g2_mux2_1`` (100.8 um from ``rebuffer1731``, 50 to 71 um from the four gates), ``sg13g2_nor2_1`` (11.5 um from ``_07900_``), ``sg13g2_nand2_1``, ``sg13g2_inv_2``
   * - a request's age
     - ``hold_write``'s D is an AOI22 (``remap8032``) and inverter of ``launch``, ``net113`` (``reg_write`` behind ``input113``) and ``hold_write``. ``reg_req`` is ``net80`` behind ``input80``. The core reset reaches the register port through the core reset's buffer tree
     - a flop holds ``request_fresh`` on leaf ``clknet_leaf_0_clock_ctrl_root5296`` (7 pins), reset by the core reset's ``net3555``, whose buffer drove three pins (``net3663`` beside the flop already drove eight, the fanout limit). An inverter and a NAND with ``net80`` give its next value ``request_fresh || !reg_req``, and a mux selects ``net113`` or the tie's 0 for the AOI's ``reg_write`` input
     - group 0: ``sg13g2_sdfrbpq_1`` (65.8 um from ``input80``, 98.2 um from its leaf buffer), ``sg13g2_inv_2``, ``sg13g2_nand2_1``, ``sg13g2_mux2_1`` (67.3 um from ``remap8032``, 129.5 um from ``input113``)
   * - ``METAL`` is 2
     - the read mux's ``_10846_`` takes bit 0 from its pair's tiehi since release 1.5, and ``_10890_`` takes bit 1 from its pair's tielo
     - ``_10846_``'s A2 goes back to the tielo and ``_10890_``'s A2 moves to the tiehi. Each bit's net runs about 1,090 um from its pair
     - none

The two flops stay out of the scan chains, as the spare flops' plan gives: their scan pins stay on the tie, and each mux's unused input is the tie's 0. Until a fix stitches them in, production test must cover the pending fall and the request's age with a functional pattern. ``request_fresh`` is clocked from a leaf of the register port's hold registers, and cleared asynchronously by the reset (release 1.7 takes the pin's net for the core reset's).

No other cell changes, and no repair is needed (timing below). The edits touch 24 nets, which are routed again from scratch on the top's signal layers: 11 for the pending fall (the four new nets in group 23 and the flop's output, ``net1732``, ``_01727_``, ``enable_seen``, the reset net ``net3613``, the clock leaf and the group's tie net), 9 for the request's age (four new nets, ``net80``, ``net113``, ``net3555``, the clock leaf and group 0's tie net) and the four tie nets of the two revision bits. The ECO's goals hold cells added, removed, moved and resized at 0 and the nets rerouted at 36, the 24 with half again for neighbours that the router must move, set before the ECO's first sign-off run.

The layers that each edit touches, from the routed result: the pending fall and the request's age each reach Metal5 and Via4, since ``net1732``, the clock leaves and ``net80`` and ``net113`` had wire on Metal4 or Metal5, and the two revision bits' nets run on Metal5 as before. The new nets inside each group stay on Metal1 to Metal3. The router also redraws two nets that the edits do not touch: a jog of the clock trunk net ``clock_top_common5295`` gets its release 1.5 wire back, and ``reg_wdata[24]`` beside group 0 is moved to make way. Two clock leaf nets change, those that gain a spare flop, and the clock trunks do not.

Cases
~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - ``CTRL`` written 0 and then 1, 0 to 500 core cycles apart, while ``event_ready`` is held low and a beat waits at the pins
     - the fall waits in ``enable_fall`` until the equalizer takes the token, then the abandon marker and the start marker go out: the hop count starts at 0, the detector state is swept, the slot-valid flags are cleared and the held beats are dropped until the next ``frame_first``. The records after the start are those of a start made with the stream idle
   * - the same writes 20 to 120 cycles after an early ``frame_first``, while the beats behind it wait for the restart's drain
     - as above. The restart's own markers leave first, so the start follows the restart and ``HOP`` counts from the start
   * - a write of 0 and then 1 with the stream idle or flowing
     - as in release 1.5: the register is free within a cycle, so ``enable_fall`` never holds a fall for more than that cycle
   * - a write of 1 to ``CTRL`` whose request is high when ``rst_core_n`` falls, 0 to 3 ``clk_ctrl`` cycles after it rose, also while enabled
     - after the release the access is acknowledged as a read, and ``CTRL.ENABLE`` reads 0. So does a ``THR_ON`` write, which leaves the register at its reset value
   * - a write raised during the core reset, in any of its ``clk_ctrl`` cycles
     - acknowledged after the release and not performed
   * - a write raised after the first rising ``clk_ctrl`` edge at which ``rst_core_n`` is high, in the first, second or third ``clk_ctrl`` cycle after the release, at any point of the release in the ``clk_ctrl`` period
     - performed
   * - ``rst_ctrl_n`` alone, or a request outside any core reset
     - as in release 1.5: ``request_fresh`` stays set

Timing of the changed paths
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO stage reports each changed connection's worst paths on the extracted wires, with the grade's derate, before the edits and after routing (setup and hold slack in ns; none where the path does not exist yet):

.. list-table::
   :header-rows: 1

   * - path
     - slow setup, 1.5 / 1.6
     - slow hold, 1.5 / 1.6
     - fast setup, 1.5 / 1.6
     - fast hold, 1.5 / 1.6
   * - through ``enable_level`` into the marker and framing registers
     - none / 2.313
     - none / 0.947
     - none / 5.612
     - none / 0.347
   * - into ``enable_fall``
     - none / 3.730
     - none / 0.742
     - none / 6.152
     - none / 0.269
   * - from ``enable_fall``
     - none / 2.905
     - none / 0.947
     - none / 5.796
     - none / 0.347
   * - into ``request_fresh`` (``clk_ctrl``)
     - none / 15.770
     - none / 0.529
     - none / 16.597
     - none / 0.257
   * - into ``hold_write`` (``clk_ctrl``)
     - 13.810 / 13.702
     - 0.359 / 0.645
     - 15.874 / 15.841
     - 0.208 / 0.301
   * - through the read mux's gates that take bits 0 and 1 (``read_data``)
     - 3.357 / 3.357, 3.569 / 3.301
     - 1.041 / 1.041, 1.012 / 1.002
     - 6.085 / 6.087, 6.178 / 6.062
     - 0.386 / 0.386, 0.376 / 0.373

The flops' CLK pins load their leaves a little more, and sign-off's slack check and our flat timing and skew checks judge the whole changed top, every mode at each corner alone.

Sign-off of the ECO
~~~~~~~~~~~~~~~~~~~

The ECO has its own configuration, ``signoff/spc_top_eco2.toml``, with the top's locked limits and the rest of the top's configuration. Its design is the release 1.6 copy, and its equivalence compares the changed top with that copy's synthesis. Its [frozen] table holds the ports, pins, pin order, outline, placement, clock tree and base layers to release 1.5's routed top, and TopVia1, TopMetal1, TopVia2 and TopMetal2 with them, and lists the two spare flops that join clock leaves as the clock tree's only changes. A [[crossing]] entry of its own gives the reason for the core reset's clear of ``request_fresh``. Release 1.5's configuration and its checks (``signoff/spc_top_eco.toml``, the ``eco-*`` targets of ``eco/eco.mk`` other than its stage) stay in the tree for commit ae726a2, and make still builds release 1.5's routed top as release 1.6's start, whose DEF digest ``make eco2-start`` holds to release 1.5's record. Our own checks run on the changed top as on release 1.4's, and hold it to release 1.4 and 1.5:

- the base-layer digests of the changed top's GDS with the slices merged, and of the slice's, equal release 1.4's record (``runs/base-layers-1.4``),
- every layer of the changed top's and release 1.5's GDS is digested, and the layers that differ must lie among Metal1 to Metal5 and Via1 to Via4. They are listed as the masks to be made again,
- the spare check names the eleven spares taken, with their pins and the pins that stay on the tie, and holds every other spare to the plan,
- the capacitance check holds every driver within 80% of its Liberty limit at the three corners.

Release 1.6's results
~~~~~~~~~~~~~~~~~~~~~

Release 1.6's run (record of release 1.6) gave SIGNOFF PASS for the slice, release 1.4's top and the changed top under the release bars, and every check of ours passed on the same databases. Release 1.4's and release 1.5's routed DEFs came out as their records give them. The ECO added, removed, resized and moved no cell, rerouted 25 nets against the bound of 36, took nine spares of groups 23 and 0, and changed nine masks against release 1.5, Metal1 to Metal5 and Via1 to Via4. The changed top keeps release 1.5's figures but one: flat setup 0.012 ns past the borrowing latches, flat skew 0.554 ns at slow, clock pin slew 0.405 ns and 133.14 mW at the workload, while top hold at fast fell from 0.054 to 0.050 ns on the scan link under the revision bits' nets. No driver is loaded past 80% of its Liberty limit at any corner; the worst is 69.8% at slow, a revision bit's tie cell. The two new scenarios are parts of the bench's ``enable`` and ``restart`` runs, since the bench allows 12 runs. Of three held mutant draws over the two changed units, 5 of 18 mutants in the changed logic survive, each without effect on an output by reading, and stand open.

Release 1.7: every edge of enable in order, and a write just after a core reset
-------------------------------------------------------------------------------

Each of release 1.6's two mends leaves a fault, which release 1.7 mends as metal revision 3 of release 1.4's base layers, made on release 1.6's routed top. ``REVISION`` reads 3.

- A write of 0, 1 and 0 to ``CTRL`` while beats wait gives no start at the rise. The pending fall masks ``CTRL.ENABLE``, so a rise behind it is not seen, and when ``CTRL.ENABLE`` falls again before the token register frees, only the abandon marker goes out. A rise while an abandon marker waits in the register, followed by a fall before it leaves, is lost the same way.
- A write raised in the first ``clk_ctrl`` cycle after ``rst_core_n`` rises can be acknowledged and not performed. The core's synchronized reset, which rises at the second rising ``clk_core`` edge after the pin, clears ``request_fresh``, so a ``clk_ctrl`` edge before that sees ``reg_req`` low but cannot set the flag, and the next edge finds the request high.

The interface notes give the behaviour that both mends keep: every edge of ``CTRL.ENABLE`` behind waiting beats takes effect in order (Start, restart and enable), and a request raised after the first rising ``clk_ctrl`` edge at which ``rst_core_n`` is high is served normally (Resets). The change of RTL, model, case generator, cases and benches is ``eco/release_edges.patch``, which make applies after ``eco/restart.patch`` and ``eco/enable_replay.patch`` to a copy of the sources in ``build/eco3/src``. The slice is not touched.

The change in the RTL
~~~~~~~~~~~~~~~~~~~~~

- The frame input keeps a rise of ``CTRL.ENABLE`` pending in a new flop, ``enable_rise``, beside ``enable_fall``. The marker logic reads ``enable_level = !enable_fall && (enable_rise || enable)``: a pending fall as 0, then a pending rise as 1, then ``CTRL.ENABLE``. The flop's next value is ``(enable_rise || enable) && (enable_fall || (!enable_seen && !token_free))``, so a rise is kept while a fall is pending, or while the token register is held behind an abandon marker, and the flop clears once its start marker is loaded. ``enable_fall`` keeps its logic. A run of edges while the register is held gives its markers in order as it frees, and two edges beyond the last pending rise leave the outcome as it is.
- ``request_fresh`` is cleared by ``rst_core_n`` itself (a new port of the register port, ``core_rst_pin_n``) instead of the core's synchronized reset. It is low exactly while the request must be kept from writing, and the first ``clk_ctrl`` edge that finds the pin high and ``reg_req`` low sets it.
- ``METAL`` is 3.

The pin's release is asynchronous to ``clk_ctrl``. A release within the flop's recovery window of an edge only decides whether that edge or the next is the first to set the flag, and the flag is read only at a launch, which waits for the alive synchronizer to pass the core domain's release. In silicon an edge finds ``rst_core_n`` high once the pin has been high for 4 ns, the path from the pin to the flag with its recovery time at the slow corner (3.94 ns, without the ``clk_ctrl`` tree's latency, which only helps).

Gates and spares
~~~~~~~~~~~~~~~~

Each change maps onto release 1.6's gates as below. Names are those of release 1.6's routed top, and distances are between cell centres, Manhattan.

.. list-table::
   :header-rows: 1

   * - change
     - release 1.6's gates
     - edit
     - spares taken
   * - pending rise of ``CTRL.ENABLE``
     - group 23's mux gives ``enable_level`` from ``net1732`` (``CTRL.ENABLE``) and the pending fall ``eco_enable_fall``. ``token_free`` is ``_01727_``, and ``enable_seen``'s flop hangs on ``clknet_leaf_24_clock_top_root5294`` with the pending fall's
     - a flop holds ``enable_rise`` on the same leaf, reset by the core reset's ``net3562``, whose buffer drove three pins. A NOR of the flop and ``net1732`` gives ``!(enable_rise || enable)``, and an inverter feeds its inverse to the mux in place of ``net1732``. A NOR of ``enable_seen`` and ``_01727_``, an AOI21 with both AND inputs on it and the pending fall on B1, which serves as a NOR, and a NOR of both give the flop's next value
     - group 16: ``sg13g2_sdfrbpq_1`` (121.3 um from the leaf buffer, 40.9 um from ``rebuffer3561``), two ``sg13g2_nor2_1`` (51.5 um from ``rebuffer1731``), ``sg13g2_a21oi_1``. Group 23: ``sg13g2_inv_2``, ``sg13g2_nor2_1`` (13.1 um from ``_07900_``, 21.2 um from ``enable_seen``'s flop). The groups lie 140 um apart
   * - a request's age from the pin
     - ``request_fresh`` (group 0's flop) is reset by the core reset's ``net3555``. ``rst_core_n`` reaches the core reset synchronizer's flops and its test mux as ``net3753``, behind ``rebuffer3752``, about 440 um north of group 0
     - the flop's reset moves to ``net3753`` through group 10's buffer, which repeats it on the way, so ``rebuffer3752`` drives a short branch
     - group 10: ``sg13g2_buf_4`` (131.9 um from ``rebuffer3752``, 307.2 um from group 0's flop)
   * - ``METAL`` is 3
     - the read mux's ``_10846_`` takes bit 0 from its pair's tielo since release 1.6, and ``_10890_`` bit 1 from its pair's tiehi
     - ``_10846_``'s A2 moves to the tiehi
     - none

The new flop stays out of the scan chains, as release 1.6's two do: its scan pins stay on the tie. Until a fix stitches them in, production test must cover the pending edges and the request's age with a functional pattern.

Group 23's OAI21 with its tiehi would serve as well, but the tiehi's output is open in release 1.6, and sign-off counts a cell with no connection at the start as added when the edit connects it. No other cell changes, and no repair is needed (timing below). The edits touch 20 nets, which are routed again from scratch on the top's signal layers: 14 for the pending rise (the six new nets, ``net1732``, ``_01727_``, ``enable_seen``, the pending fall, the reset net ``net3562``, the clock leaf and the tie nets of groups 16 and 23), 4 for the request's age (``net3753``, the new branch, ``net3555`` and group 10's tie net) and the two tie nets of revision bit 0. The ECO's goals hold cells added, removed, moved and resized at 0 and the nets rerouted at 30, the 20 with half again for neighbours that the router must move, set before the ECO's first sign-off run.

The router moves three nets that the edits do not touch to make way (``_02497_``, ``reg_wdata[17]`` and ``u_reg_core.u_event_count.total[18]``) and puts five redrawn ones back as they were, so 23 nets change. The pending rise's nets between the two groups, the clock leaf, ``net1732`` and the reset branch from ``net3753`` reach Metal4 or Metal5; the new nets inside each group stay on Metal1 to Metal3. One clock leaf net changes, the one that gains the spare flop, and the clock trunks do not.

Cases
~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - ``CTRL`` written 0, 1 and 0, each write 0 to 500 core cycles after the one before, while ``event_ready`` is held low and a beat waits at the pins
     - when the equalizer takes the token, the abandon, start and abandon markers go out in that order: ``HOP`` reads 0, ``STATUS`` 0x4 and the detector state is swept, as when the three writes are made with the stream idle, and the beats are dropped while disabled
   * - ``CTRL`` written 0 and then 1 in the same conditions, or behind a restart's drain
     - as in release 1.6: a start
   * - a write raised just after the first rising ``clk_ctrl`` edge after ``rst_core_n`` rises, the release at eight core phases and four places in the ``clk_ctrl`` period, or just after the second edge
     - performed. A release less than 0.5 ns before the edge is not judged in simulation
   * - a write in flight at a core reset, or raised during it
     - as in release 1.6: acknowledged after the release and not performed

Timing of the changed paths
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO stage reports each changed connection's worst paths on the extracted wires, with the grade's derate, before the edits and after routing (setup and hold slack in ns; none where the path does not exist yet):

.. list-table::
   :header-rows: 1

   * - path
     - slow setup, 1.6 / 1.7
     - slow hold, 1.6 / 1.7
     - fast setup, 1.6 / 1.7
     - fast hold, 1.6 / 1.7
   * - through ``enable_level`` into the marker and framing registers
     - 2.313 / 1.748
     - 0.947 / 1.181
     - 5.612 / 5.428
     - 0.347 / 0.420
   * - into ``enable_rise``
     - none / 2.932
     - none / 0.879
     - none / 5.898
     - none / 0.308
   * - from ``enable_rise``
     - none / 2.234
     - none / 0.981
     - none / 5.586
     - none / 0.337
   * - into ``enable_fall``
     - 3.730 / 3.689
     - 0.742 / 0.767
     - 6.152 / 6.135
     - 0.269 / 0.279
   * - into ``request_fresh``'s reset (recovery against the 7.8125 ns bound)
     - 5.906 / 3.871
     - none / none
     - 7.112 / 6.352
     - none / none
   * - from ``request_fresh`` (``clk_ctrl``)
     - 29.601 / 29.602
     - 0.726 / 0.726
     - 30.484 / 30.484
     - 0.260 / 0.260
   * - through the read mux's gate that takes bit 0 (``read_data``)
     - 3.357 / 3.357
     - 1.041 / 1.042
     - 6.087 / 6.085
     - 0.386 / 0.386

The reset pins have no hold check (constraints), so the reset path has no hold slack.

Sign-off of the ECO
~~~~~~~~~~~~~~~~~~~

The ECO has its own configuration, ``signoff/spc_top_eco3.toml``, like release 1.6's: its design is the release 1.7 copy, its [frozen] table holds the top to release 1.6's routed top and lists the spare flop that joins a clock leaf, and a [[crossing]] entry gives the reason for the pin's clear of ``request_fresh``. The top's entry for the raw resets names the synchronizers they reach. ``make signoff`` signs off the slice, release 1.4's top and release 1.7's top. Release 1.6's configuration and its checks (``signoff/spc_top_eco2.toml``, the ``eco2-*`` targets of ``eco/eco2.mk`` other than its stage and ``eco2-start``) stay in the tree for commit 9c8b19f, and make still builds release 1.6's routed top as release 1.7's start, whose DEF digest ``make eco3-start`` holds to release 1.6's record. Our own checks hold the changed top to release 1.4's base layers and list the masks that differ from release 1.6's GDS, as for release 1.6.

Release 1.7's results
~~~~~~~~~~~~~~~~~~~~~

Release 1.7's run (record of release 1.7) gave SIGNOFF PASS for the slice, release 1.4's top and the changed top under the release bars, and every check of ours passed on the same databases. Release 1.4's, release 1.5's and release 1.6's routed DEFs came out as their records give them. The ECO added, removed, resized and moved no cell, rerouted 23 nets against the bound of 30, took seven spares of groups 16, 23 and 10, and changed nine masks against release 1.6, Metal1 to Metal5 and Via1 to Via4. The changed top keeps release 1.6's figures: flat setup 0.012 ns past the borrowing latches, flat skew 0.554 ns at slow, clock pin slew 0.405 ns, top hold at fast 0.049 ns, and 133.15 mW at the workload. No driver is loaded past 80% of its Liberty limit at any corner; the worst is 69.8% at slow, a revision bit's tie cell. The new sequences are parts of the bench's ``enable`` run, and the top's intent bench judges the writes after a core release. Of three held mutant draws over the two changed units, 4 of 14 mutants in the changed logic survive and stand open: two kinds without effect on an output by reading, and the pending rise never reset, which only a detector state write just after a core reset behind a pending rise could show, and which the model, holding that state undefined after a reset, cannot judge.
