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

N' always lies between N and x, so it fits in 16 bits. Each beam has a seeded flag, cleared by a core reset and by a start. It is set when beat 31 of a frame of that beam has been equalized while the flag was clear. A frame cut short by a framing error therefore leaves the flag clear, and the next frame of the beam seeds every bin again.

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

Accumulator
~~~~~~~~~~~

Hop t adds column c of each kernel into slot (t - 1 - c) mod 64. Column 63 of hop t therefore completes slot t mod 64, and column 0 of hop t+1 starts that slot again. The lag that completes in hop t for beam b and kernel k is

    A(b, k, t) = sum over c = 0 to 63 of S(k, c) against the equalized frame of beam b in hop t - 63 + c

in 32-bit two's complement arithmetic. A 64-bit word holds the accumulators of one pair, the lower kernel in bits 31:0. The bank of a word is {pair[0], slot[0]} and its address is {j, pair[2:1], slot[5:1]}, 512 words in each of four 512x64 banks. With two pipes, pipe p uses banks 2p and 2p+1 only.

Column 0 writes the column sum and does not read. Every other column reads the word, adds the column sums and writes it back 3 cycles after the read. Within a pass the slot steps down by one a cycle, so the bank parity alternates with the cycle parity. Between the last pass of hop t and the first of hop t+1 the slot repeats, so the sequencer waits one cycle there, and after any pause it waits a cycle if the parity has moved. The 64 columns of a pass hit 64 different slots, and successive passes differ in set or group, so no read ever meets a word whose write-back is in flight. We therefore build no bypass between write-back and capture, and assertions in the RTL check that no bank sees two accesses in a cycle and that no read address equals a write address in flight.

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
     - count + 1; active once the count reaches ``MIN_HOPS``; peak max(peak, v)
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

The count saturates at 255. A start record carries the count as its duration and v as its value, and an end record the count and the peak. Comparisons are signed. The state memory obeys the read-modify-write rule, so it takes at most one lag every two cycles, which is twice the rate a hop needs. After every start and restart a sweep writes zero to all 256 words before the first pass.

Records go into a 16-entry event FIFO and out through registers at the event port. The detector takes a lag only when the FIFO has room for every record that the lags in flight can make. A full FIFO holds the detector, the return FIFOs then fill, the sequencer stops at a pass boundary, the frame buffers fill, the equalizer stops and ``frame_ready`` falls.

Throughput
~~~~~~~~~~

A hop takes 1,024 cycles of passes and at most one cycle of parity alignment, against the goal of 1,152. The beamformer's 512 beats a hop take 512 cycles at most, and the frame buffer's second half lets loading overlap the passes.
