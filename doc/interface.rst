Peipus-SPC interface
====================

This is what a user of ``spc_top`` sees at its ports and registers, and what the top sees at the ports of each ``spc_slice``. It is written to be verified from. Timing budgets are in the plan.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 128 MHz
   * - ``clk_ctrl``
     - in
     - 1
     -
     - register port clock, 32 MHz, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core domain reset, active low
   * - ``rst_ctrl_n``
     - in
     - 1
     - async
     - register port reset, active low
   * - ``frame_data``
     - in
     - 64
     - clk_core
     - four 16-bit log-power bins, bin 4i in bits 15:0 of beat i
   * - ``frame_first``
     - in
     - 1
     - clk_core
     - marks beat 0 of beam 0 of a hop
   * - ``frame_valid``
     - in
     - 1
     - clk_core
     - beat offered
   * - ``frame_ready``
     - out
     - 1
     - clk_core
     - beat taken when ``frame_valid`` and ``frame_ready`` are high on one edge
   * - ``event_data``
     - out
     - 64
     - clk_core
     - event record
   * - ``event_valid``
     - out
     - 1
     - clk_core
     - record offered
   * - ``event_ready``
     - in
     - 1
     - clk_core
     - record taken when ``event_valid`` and ``event_ready`` are high on one edge
   * - ``reg_req``
     - in
     - 1
     - clk_ctrl
     - four-phase request
   * - ``reg_write``
     - in
     - 1
     - clk_ctrl
     - 1 for a write, held with ``reg_req``
   * - ``reg_addr``
     - in
     - 12
     - clk_ctrl
     - word address, held with ``reg_req``
   * - ``reg_wdata``
     - in
     - 32
     - clk_ctrl
     - write data, held with ``reg_req``
   * - ``reg_rdata``
     - out
     - 32
     - clk_ctrl
     - read data, valid while ``reg_ack`` is high after a read
   * - ``reg_ack``
     - out
     - 1
     - clk_ctrl
     - four-phase acknowledge
   * - ``test_mode``
     - in
     - 1
     -
     - 1 bypasses the reset synchronizers for scan; 0 in use
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, also the clock gates' test enable; 0 in use
   * - ``scan_in``
     - in
     - 8
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - scan chain outputs

Frame stream
~~~~~~~~~~~~

A hop is one frame of each of the 16 beams, beam 0 first, 32 beats a beam. Beat i of a frame carries bins 4i to 4i+3, bin 4i in bits 15:0. ``frame_first`` is high on beat 0 of beam 0 and low on every other beat. The beamformer may leave any gap between beats, and may hold ``frame_valid`` while ``frame_ready`` is low. ``frame_ready`` is low while ``rst_core_n`` is low and at the first two rising ``clk_core`` edges after it rises, and otherwise falls only under backpressure.

After a core reset, and after ``CTRL.ENABLE`` rises, the block drops beats until one with ``frame_first`` high. That beat is beat 0 of beam 0 of the first hop. While ``CTRL.ENABLE`` is low, beats are taken and dropped, and no framing error is reported.

A framing error is one of:

- a beat with ``frame_first`` high that is not beat 0 of beam 0. ``STATUS.FRAME_ERR`` is set, the hop in progress is abandoned, and this beat starts a new hop as beat 0 of beam 0.
- beat 0 of beam 0 with ``frame_first`` low. ``STATUS.FRAME_ERR`` is set, the hop in progress is abandoned, and this beat and the beats after it are dropped until the next ``frame_first``.

When a hop is abandoned, every beam set (four frames, see the plan) whose last beat was taken before the error is still correlated and its results are delivered. The set being loaded is discarded. Noise estimates keep the updates of every beat taken, and from release 1.5 every beam's seeded flag is cleared, so each beam's next complete frame seeds its estimates again. The correlation then restarts as described under Start below.

Event stream
~~~~~~~~~~~~

.. list-table:: Event record
   :header-rows: 1

   * - bits
     - field
     - value
   * - 63:62
     - type
     - 1 start, 2 end
   * - 61:58
     - beam
     - 0 to 15
   * - 57:54
     - kernel
     - 0 to 15
   * - 53:40
     - hop
     - hop count of the lag that caused the record, modulo 16384
   * - 39:32
     - duration
     - hops in the detection so far, saturating at 255
   * - 31:0
     - value
     - start: the correlation that confirmed the detection. End: the largest correlation of the detection. Signed.

A record, once offered, stays offered and unchanged until it is taken. Records of one beam and kernel leave in hop order. The order between records of different beams or kernels is free. Nothing is dropped: while ``event_ready`` is low the block stops at a pass boundary, and ``frame_ready`` falls once the frame buffers are full.

Register port
~~~~~~~~~~~~~

The port is a four-phase handshake on ``clk_ctrl``. The master raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, and holds them until ``reg_ack`` rises. It then lowers ``reg_req``, and may raise it again only after ``reg_ack`` has fallen. For a read, ``reg_rdata`` is valid from the cycle in which ``reg_ack`` rises until it falls. Every access is performed in the core domain, and ``reg_ack`` rises only after it has been performed. It rises within four ``clk_ctrl`` cycles after the cycle that performs the access.

Addresses are word addresses. Unmapped addresses read 0 and ignore writes. Bits outside a register's fields read 0 and ignore writes.

An access is performed in one core cycle. When ``reg_req`` and ``reg_ack`` were low at the last four rising ``clk_ctrl`` edges and ``rst_core_n`` and ``rst_ctrl_n`` rose at least four ``clk_ctrl`` cycles before, the request is taken at the first rising ``clk_ctrl`` edge at which ``reg_req`` is high. It is then performed in the core cycle that ends with the fourth rising ``clk_core`` edge after that edge: two edges pass the synchronizer, one captures the request and the fourth ends the cycle that performs it. A metastable synchronizer can add one cycle in silicon. In simulation it adds none, as long as no ``clk_core`` edge falls at the instant of the ``clk_ctrl`` edge.

``EVENTS`` counts the core cycles in which ``event_valid`` and ``event_ready`` are both high, that is, the records taken, each counted in the cycle that ends with the edge that takes it. It counts whatever is taken, also while ``CTRL.ENABLE`` is low, and records of a detection that a start or restart ends without an end record are counted as taken, so the count need not be even. It is cleared by a write and by ``rst_core_n``. A start or a restart leaves it as it is.

Software that must not miss a record reads ``EVENTS`` as a free-running count and takes the difference of two reads modulo 2\ :sup:`32`, and clears it only at start-up: a read followed by a clearing write loses the records taken between the two accesses. The count wraps after 2\ :sup:`32` records, which takes at least 2\ :sup:`34` core cycles (about 134 s), since at most one record leaves per lag and a hop of 256 lags takes at least 1,024 cycles. A core reset clears the count. Software tells that from ``CTRL.ENABLE``, which reads 0 after a core reset, and a read of ``EVENTS`` is trusted as a difference only if ``CTRL.ENABLE`` read 1 before and after it. A clearing write in flight at ``rst_ctrl_n`` may or may not be performed (see Resets), so it is written again after that reset.

``REVISION`` reads the metal revision of the block in ``METAL``, which is 0 in release 1.4, 1 in release 1.5, 2 in release 1.6 and 3 in release 1.7. Writes to it are acknowledged and change nothing. Release 1.3 and earlier read 0 here and ignore writes, as at an unmapped address. Each bit of ``METAL`` has both a low and a high tie cell placed, and is wired to one of them, so a change of the metal and via layers alone can flip any bit.

.. list-table:: Register map
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x53504331
     - block identity
   * - 0x001
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``ENABLE``
   * - 0x002
     - ``STATUS``
     - RO, W1C
     - 0
     - bit 0 ``FRAME_ERR`` (sticky, write 1 to clear), bit 1 ``RUNNING`` (RO, a hop has started since the last start or restart), bit 2 ``IDLE`` (RO, no pass in flight, no lag in the return path or the detector, and no record waiting; loaded sets that wait for their passes do not count)
   * - 0x003
     - ``EQ``
     - RW
     - 0x24
     - bits 2:0 ``ALPHA``, bits 6:4 ``SHIFT``
   * - 0x004
     - ``THR_ON``
     - RW
     - 0x00001000
     - signed on threshold
   * - 0x005
     - ``THR_OFF``
     - RW
     - 0x00000800
     - signed off threshold
   * - 0x006
     - ``MIN_HOPS``
     - RW
     - 4
     - bits 7:0, hops a detection must last before its start record
   * - 0x007
     - ``FLANK_LO``
     - RW
     - 0x74EDEF00
     - coefficients 0 to 7, coefficient i in bits 4i+3:4i, signed
   * - 0x008
     - ``FLANK_HI``
     - RW
     - 0x00FEDE47
     - coefficients 8 to 15, coefficient 8+i in bits 4i+3:4i, signed
   * - 0x009
     - ``HOP``
     - RO
     - 0
     - bits 13:0, hops started since the last start or restart, so it reads t + 1 during hop t
   * - 0x00A
     - ``EVENTS``
     - RO, W clears
     - 0
     - records taken at the event port since the last clear, modulo 2\ :sup:`32`. A write of any value clears it. From release 1.1; release 1.0 reads 0 here and ignores writes
   * - 0x00B
     - ``REVISION``
     - RO
     - 1 (release 1.5), 0 (release 1.4)
     - bits 7:0 ``METAL``, the metal revision. Bits 31:8 read 0
   * - 0x200 to 0x3FF
     - kernel store
     - RW
     - undefined
     - word {g, c} = address bits 8:1, half = address bit 0
   * - 0x400 to 0x7FF
     - noise estimates
     - RW
     - undefined
     - {beam, beat, half} = address bits 9:0
   * - 0x800 to 0x9FF
     - detector state
     - RW
     - undefined
     - {beam, kernel, half} = address bits 8:0

The reset flank profile is, for coefficients 0 to 15: 0, 0, -1, -2, -3, -2, 4, 7, 7, 4, -2, -3, -2, -1, 0, 0.

Memory windows are 64-bit words seen as two 32-bit halves, half 0 being bits 31:0. A write changes only the half addressed.

- Kernel store word {g, c} holds column c of kernels 4g to 4g+3. Kernel 4g+k uses bits 16k+15:16k: bits 6:0 the contour bin, bit 7 the enable, bits 15:8 reserved (stored and read back, not used).
- Noise estimate of beam b, bin 4i+k is bits 16k+15:16k of word {b, i}.
- Detector state of beam b, kernel k is word {b, k}. Half 1 has 16 bits, and bits 31:16 read 0. The layout is given in the plan. Bits 47:42 keep what a write stores until the detector changes the word, which clears them. A phase value of 3, which only a register write can make, acts as idle. A write during the clearing sweep can be overwritten by the sweep.

Requests that meet on one resource
----------------------------------

Each register access to a memory goes through a request register in the core domain. Its outcome and longest wait are:

.. list-table::
   :header-rows: 1

   * - memory
     - meets
     - outcome
     - longest wait in the core domain
   * - kernel store
     - the sequencer's column reads
     - the access waits for the end of the pass in progress and the next pass waits for the access. A write takes effect from the first pass started after it.
     - 70 ``clk_core`` cycles
   * - flank profile (``FLANK_LO``, ``FLANK_HI``)
     - column computation in the slices
     - the register is written and acknowledged at once. Its value reaches the slices after the pass in progress, and the next pass waits for it, so it takes effect from the first pass started after that
     - 2 ``clk_core`` cycles
   * - noise banks
     - the equalizer's read-modify-write of each beat
     - new beats are held back, updates in flight finish, then the access is made. A write takes effect for the next beat of that word, unless the word's beam is not seeded then: that beat ignores the written estimate and writes its own sample over it. A beam is not seeded after a core reset, a start and, from release 1.5, a restart, until beat 31 of its first complete frame. A read returns the estimate after every update of beats issued before it.
     - 8 ``clk_core`` cycles
   * - detector state
     - the detector's read-modify-write of each value
     - new values are held back, updates in flight finish, then the access is made. The next value of that beam and kernel sees a written word.
     - 8 ``clk_core`` cycles
   * - control registers
     - the datapath
     - a write takes effect in the core cycle after it is performed. ``THR_ON``, ``THR_OFF`` and ``MIN_HOPS`` apply to values reaching the detector after that cycle. ``EQ`` applies to beats issued after it.
     - 2 ``clk_core`` cycles
   * - ``EVENTS``
     - records taken at the event port
     - a record taken in the core cycle in which a clearing write is performed is counted after the clear, so the count after that cycle is 1, and later records add to it. A read returns the records taken before the core cycle in which it is performed, and not one taken in that cycle
     - none

The return FIFOs, the frame buffers and the skid buffer absorb these waits, so no data is lost.

Start, restart and enable
-------------------------

A start happens when ``CTRL.ENABLE`` rises, and a restart after a framing error. In both:

1. Passes already started, and those of sets loaded before the event, are completed and their results pass the detector. The frame stream is held meanwhile, so ``frame_ready`` can fall for up to about 800 cycles.
2. The slot-valid flags of the slices are cleared, the detector state is swept to zero (256 cycles), and the hop count is set to 0.
3. Loading continues: after ``CTRL.ENABLE`` rises, from the next ``frame_first``. After a framing error, as that error says.

A start clears every beam's seeded flag, and from release 1.5 so does a restart. Release 1.4 and earlier keep the flags at a restart. After the flags are cleared, the first complete frame of each beam seeds its estimates: its beats give equalized bins of 0 and write their samples as the estimates, and its beat 31 sets the beam's flag. A frame that a further framing error cuts short sets no flag.

Beats taken before a framing error are equalized in stream order with the flags as they stand, so a beat 31 taken just before the error can set a flag that the restart then clears. On an early ``frame_first`` the beat that restarts the hop is taken after the flags are cleared: it is beat 0 of beam 0 of the new hop and is equalized as a beat of a beam that is not seeded. After a missing ``frame_first`` the flags are cleared when the error is found, before any beat of the next hop. A core reset clears the flags too.

A detection that is active at a start or restart ends without an end record. The first complete correlation, and so the first possible record, comes at hop 63 after the start.

``CTRL.ENABLE`` is sampled as each beat reaches the framing check, a few cycles after the pins. When it falls, the set being loaded is discarded and later beats are dropped. Sets already loaded are correlated and their records delivered. While beats wait at the framing check under backpressure or a restart's drain, every edge of ``CTRL.ENABLE`` in that time takes effect in order when they move on, so a fall and a rise in that time still make a start, a rise and a fall a start followed by the fall's discard, and the waiting beats are dropped until the next ``frame_first``.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - effect
   * - ``rst_core_n`` alone
     - 4 ``clk_ctrl`` periods (125 ns), both clocks running
     - Every core register, the slices' logic and all FIFOs go to their reset values at once. ``frame_ready`` and ``event_valid`` are low while ``rst_core_n`` is low and at the first two rising ``clk_core`` edges after it rises. The contents of the kernel store, the noise banks and the detector state are undefined afterwards: the kernel store must be written again before ``CTRL.ENABLE`` is set. No access is acknowledged while the core domain is in reset, and a ``reg_ack`` that is high when the reset comes falls at once. A request that is high while ``rst_core_n`` is low, whether it was in flight when the reset came or was raised during it, is acknowledged after the release, and a write among them is not performed after the release: the block reads its address instead, and ``reg_rdata`` then holds that read's value. A write performed before the reset came is undone by it like every other register, so ``CTRL.ENABLE`` reads 0 after every core reset until software writes it after the release. A write is performed only when a rising ``clk_ctrl`` edge at which ``rst_core_n`` is high comes before ``reg_req`` rises, so a request raised after the first rising ``clk_ctrl`` edge at which ``rst_core_n`` is high is served normally, wherever the release falls in the ``clk_ctrl`` period. An edge finds ``rst_core_n`` high once the pin has been high for 4 ns, the path to the register port and its recovery time at the slow corner; an edge closer to the release may count as one before it.
   * - ``rst_ctrl_n`` alone
     - 20 ``clk_ctrl`` periods (625 ns), both clocks running
     - ``reg_ack`` falls and the register port returns to idle. The master must lower ``reg_req`` while ``rst_ctrl_n`` is low. An access in flight is performed or not, and is never acknowledged. The core domain, frames, events and ``EVENTS`` are not affected.
   * - both
     - the longer of the two
     - as each alone. The block is in its power-up state.

A request raised in the first ``clk_ctrl`` cycle after ``rst_ctrl_n`` rises is served normally when a rising ``clk_ctrl`` edge at which ``rst_core_n`` is high comes before it. Any other waits, without a time limit, until the core domain is out of reset, and is then acknowledged as the ``rst_core_n`` row says.

Slice ports
-----------

``spc_slice`` has the ports below. All are timed on ``clk_core``, and every input is registered at the slice pins, so the cycle numbers below are at the slice's inputs.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk_core``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - core reset, already synchronized by the top
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - scan chains
   * - ``bc_frame_we``
     - in
     - 1
     - write four equalized bins into the frame buffer
   * - ``bc_frame_half``
     - in
     - 1
     - frame buffer half written
   * - ``bc_frame_beat``
     - in
     - 5
     - beat index: bins 4i to 4i+3
   * - ``bc_frame_data``
     - in
     - 32
     - bin 4i+k in bits 8k+7:8k, unsigned. Also carries flank coefficients
   * - ``bc_flank_we``
     - in
     - 1
     - write half ``bc_frame_beat[0]`` of the flank profile from ``bc_frame_data``
   * - ``bc_clear``
     - in
     - 1
     - clear all 64 slot-valid flags
   * - ``bc_pass_start``
     - in
     - 1
     - first column of a pass
   * - ``bc_pass_set``
     - in
     - 2
     - local beam set j of the pass
   * - ``bc_pass_pair``
     - in
     - 3
     - first kernel pair of the pass; pipe p takes pair ``bc_pass_pair`` + p
   * - ``bc_pass_slot``
     - in
     - 6
     - accumulator slot of column 0, (t - 1) mod 64 for hop t
   * - ``bc_pass_half``
     - in
     - 1
     - frame buffer half the pass reads
   * - ``bc_kernel``
     - in
     - 32
     - column entries of kernels 4g to 4g+3: bits 8k+6:8k the contour bin, bit 8k+7 the enable of kernel 4g+k
   * - ``ret_valid``
     - out
     - 1
     - a finished lag is offered
   * - ``ret_ready``
     - in
     - 1
     - lag taken when ``ret_valid`` and ``ret_ready`` are high on one edge
   * - ``ret_value``
     - out
     - 32
     - the lag's correlation, signed
   * - ``ret_complete``
     - out
     - 1
     - the slot had its column 0 since the last clear
   * - ``ret_kernel``
     - out
     - 4
     - kernel
   * - ``ret_set``
     - out
     - 2
     - local beam set j
   * - ``ret_slot``
     - out
     - 6
     - slot of the lag, t mod 64 for hop t

Broadcast timing, as seen at the slice inputs:

- ``bc_pass_start`` in cycle P, with the set, pair, slot and half, which are read in that cycle only. The column entries of column c are on ``bc_kernel`` in cycle P + c, for c from 0 to 63, and ``bc_pass_start`` is next high in cycle P + 64 or later.
- In hop t < 63 after a start or restart, ``bc_kernel`` holds the entries of the last column read instead of those of column c > t. Such a column adds to a slot that has had no column 0 since the last ``bc_clear``, and the lags of such slots return with ``ret_complete`` low, so the top drops them.
- The top keeps (P + ``bc_pass_slot``) of the same parity for every pass, so each bank of the accumulator is read in cycles of one parity.
- The frame buffer half a pass reads is not written from P until 8 cycles after its last column, and the flank profile is not written from P until 8 cycles after the last column.
- ``bc_clear`` comes only when no pass has been started for 16 cycles. A lag of a pass still in flight at a clear would return with its complete flag clear.
- ``ret_ready`` is used without a pin register, so the top drives it from a register. The lags of a pass reach ``ret_valid`` 71 cycles after ``bc_pass_start``, the lower kernel of pipe 0 first.
- The top counts 2 x ``PIPES`` lags for each pass against the 8 free entries of each return FIFO.
- The top starts a pass only when the slice has room for four more lags in its 8-entry return FIFO.
- The slice takes no input while ``rst_n`` is low, whatever the broadcast carries then.
