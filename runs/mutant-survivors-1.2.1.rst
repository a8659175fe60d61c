Mutant survivors of release 1.2
===============================

Sign-off's mutants check under the release bars counts the design's own bench alone, and release 1.2's draw left
four survivors in the slice and two at the top. The locked benches cannot see any of them. Two change what the
slice takes at its own ports in ways that the top never drives. Three change only clocks or memory accesses, which
no port shows, and one moves an acknowledge within a wait that the interface leaves free. We looked at what each
one changes, gave it a test in a bench of its own level, and put each mutant into a patch that a make target
applies to a copy of the RTL.

What each survivor changes
--------------------------

.. list-table::
   :header-rows: 1

   * - survivor (case in ``tests/cases``)
     - what it changes
     - seen at the ports
     - caught by
   * - S1, ``unchanged`` in pipe 0 held at 0 (``acc_unchanged_stuck``)
     - Pipe 0 writes back every word that it read and whose two column sums are zero, with the data it read.
       This undoes measure A2 in pipe 0. In seed 1 pipe 0 wrote its banks 4,662 times instead of 4,155.
     - No. The word written is the word read, so no later read or lag changes.
     - slice bench: a write-back 3 cycles after its read must change the word, and each pipe's bank reads and
       writes must match the counts that the plan's rules give
   * - S2, ``u_ingress.flank_we`` never reset (``ingress_flank_we_unreset``)
     - The flank write register keeps loading ``bc_flank_we`` in reset. A flank write offered in the last reset
       cycle is taken at the first edge after it, with whatever the data pins carried, and the profile leaves its
       reset value.
     - At the slice's ports, with a flank write offered in the last cycle of a reset. Not from the top, whose
       broadcast holds ``bc_flank_we`` low in the same reset.
     - slice bench: complete lags against column sums under the reset profile
   * - S3, ``pass_start`` held at 1 as the condition of ``half_copy`` (``frame_half_copy_stuck``)
     - The read half follows ``bc_pass_half`` in every cycle, so the columns of a pass read the half that the
       pin carried a cycle earlier.
     - At the slice's ports, when ``bc_pass_half`` changes between pass starts, as the interface allows. The
       top's sequencer changes it only with a start.
     - slice bench: noise on the pass fields outside starts, complete lags checked
   * - S4, ``g_pipe[1].u_pipe.active`` never reset (``pipe1_active_unreset``)
     - A pass cut by a reset keeps running in pipe 1. Its column counter and its pipe, stage, result and lag
       gates run through the reset and after it until column 63, 37 cycles in seed 1 (14 in reset). It reads
       and writes no bank, since the reset clears the slot flags, and pushes no lag, since the return FIFO
       takes pipe 0's push.
     - No
     - slice bench: the pipes' and loops' gated clocks run only from a pass start at the pins until its lags
       reach ``ret_valid`` (71 cycles), and never in reset
   * - T1, ``u_reg_core.core_alive`` stuck at 1 (``core_alive_stuck``)
     - The control side's alive synchronizer is released by the core's reset with its input already at 1. When
       a ``clk_ctrl`` edge falls between that release and the next core edge, the register port leaves reset
       one ``clk_ctrl`` cycle early. In seed 1 of the top bench this happened at the power-up release, and every
       later acknowledge came 31.3 ns early. The run's other two core resets fell at other phases and added
       no further shift.
     - Only as an earlier ``reg_ack`` for a request that waits on a core reset. The interface lets that wait be
       any length, so no bench can fail it at the ports.
     - top bench: the alive level is low in a core reset and at its release, and high two core cycles later
   * - T2, enable of noise bank 0's capture gate held at 1 (``noise_capture_gate_open``)
     - The capture register of bank 0 is clocked in every core cycle, reset included, instead of only after an
       access. The bank holds its output between reads, so the register reloads the value it holds.
     - No
     - top bench: a capture loads only at the edge after a read of its bank or a register write to one half
       of a word, and after every read that no reset cuts

The benches
-----------

``tb/spc_slice_intent_tb.sv`` drives the slice alone. Every input carries noise in each reset, with a flank write
offered in its last cycle, and the pass fields and kernel columns carry noise outside the cycles that give them.
A first run of 6 hops is cut by a reset in the middle of a pass. A flank write is then taken in the cycle before
another reset, and a second run of 68 hops follows, each hop one pass of set 0 with group 0 and one of set 2 with
group 3, 64 cycles apart at one slot. During a pass the half that it does not read is written again at random,
and a new flank profile is written part way. Group 3's entries are enabled one in two, so that many read columns
of a pair sum to zero. The bench checks every lag's tags and complete flag and the 40 complete lags against
column sums. It also checks the measures of the plan that no port shows:

- every bank access is to a slot whose flag is set (A1), and no write-back leaves a word as it was read (A2),
- the bank reads and writes of each pipe over the second run equal the counts that the plan's rules give:
  column 0 writes, a later column reads under its slot's flag and writes back unless both sums are zero, and
  column 63 is not written back, as the plan's 504 reads and 504 writes a hop imply,
- a bank's capture register loads only at the edge after a read of that bank (A3),
- the pipes' and accumulator loops' gated clocks run only within 71 cycles of a pass start taken at the pins
  since the last reset (A3, A4, and the pipes' own gate).

``tb/spc_top_intent_tb.sv`` runs the top from both resets at their shortest, with a read raised in the first
``clk_ctrl`` cycle after the control reset. It writes the kernel store and 8 noise halves, reads the halves back,
sets ``CTRL.ENABLE`` and sends hops of frames with noise reads among the beats. A core reset alone then cuts the
third hop with a read in flight, which must be served again after it, and a control reset alone cuts a write
in flight. Both resets together end the run. It checks ``frame_ready``, ``event_valid``
and ``reg_ack`` low in reset, the alive level at each core reset release, and the noise banks' captures against
the plan's rule that the capture registers at the memories load only in the cycle after a read.

The benches read the banks' pins, the gated clocks and the alive level through hierarchical references. A run
takes 0.2 s for the slice and 1.2 to 1.4 s for the top.

Results
-------

``tools/intent.mk`` holds both targets. ``make intent-benches`` builds each bench with the simulator on the RTL,
with its assertions, and runs it with seeds 1 and 2. ``make intent-benches-fails`` copies the RTL into
``build/intent/cases/CASE/rtl`` for each case, applies the patch, builds the bench of that level without the RTL's
assertions, so that a failure is the bench's own, and requires ``BENCH FAIL`` in both seeds. Both took under
4 s with two build threads. In the slice's lines the reads, writes and skips are those of pipes 0 and 1 over the
second run, a skip being a read column whose two sums are zero, so that its write-back is left out.

.. code-block:: text

   $ make intent-benches
   spc_slice_intent_tb seed 1: slice: 592 lags, 40 checked against sums, bank reads 4536 and 4536, writes 4155 and 4246, skips 507 and 416 BENCH PASS
   spc_slice_intent_tb seed 2: slice: 592 lags, 40 checked against sums, bank reads 4536 and 4536, writes 4257 and 4179, skips 405 and 483 BENCH PASS
   spc_top_intent_tb seed 1: top: 1302 beats sent, noise banks read 399 and 403 times, captures loaded 402 and 406 times BENCH PASS
   spc_top_intent_tb seed 2: top: 1302 beats sent, noise banks read 399 and 402 times, captures loaded 402 and 406 times BENCH PASS
   intent-benches: both benches passed on the RTL

   $ make intent-benches-fails
   acc_unchanged_stuck seed 1: ERROR cycle 697: bank 1 word 365 written back unchanged (00000011fffffc4f) BENCH FAIL: 10 errors
   acc_unchanged_stuck seed 2: ERROR cycle 1926: bank 1 word 353 written back unchanged (00000fd100000a0e) BENCH FAIL: 10 errors
   ingress_flank_we_unreset seed 1: ERROR cycle 9317: pass 126 kernel 0 returned 000142b4, expected 00011919 BENCH FAIL: 10 errors
   ingress_flank_we_unreset seed 2: ERROR cycle 9294: pass 126 kernel 0 returned fffe98bd, expected 00007f82 BENCH FAIL: 10 errors
   frame_half_copy_stuck seed 1: ERROR cycle 9317: pass 126 kernel 0 returned 00015cc4, expected 00011919 BENCH FAIL: 10 errors
   frame_half_copy_stuck seed 2: ERROR cycle 9294: pass 126 kernel 0 returned 000059e7, expected 00007f82 BENCH FAIL: 10 errors
   pipe1_active_unreset seed 1: ERROR cycle 914: pipe 1 clocked in reset BENCH FAIL: 10 errors
   pipe1_active_unreset seed 2: ERROR cycle 896: pipe 1 clocked in reset BENCH FAIL: 10 errors
   core_alive_stuck seed 1: ERROR cycle 1: alive level high in a core reset BENCH FAIL: 10 errors
   core_alive_stuck seed 2: ERROR cycle 1: alive level high in a core reset BENCH FAIL: 10 errors
   noise_capture_gate_open seed 1: ERROR cycle 2: capture of noise bank 0 loaded without an access to the bank BENCH FAIL: 10 errors
   noise_capture_gate_open seed 2: ERROR cycle 2: capture of noise bank 0 loaded without an access to the bank BENCH FAIL: 10 errors
   intent-benches-fails: the benches failed on every case, as expected

We also built both benches in Verilator 5.046, the version that sign-off runs, with assertions on and random
initial values, and ran seeds 1 to 8 with ``+verilator+rand+reset`` 0, 1 and 2. All 48 runs passed. A first run
there failed at the first edge, where a gate's latch had started open, so neither bench judges that edge. A case
whose patch changes only a comment made the failing target stop with ``spc_slice_intent_tb passed``.

S2's patch removes the reset altogether, as sign-off's mutant does. A copy in which the reset branch only leaves
``flank_we`` out, so that it holds through a reset, failed in seeds 1 to 3 as well, on the flank write taken just
before the second reset. Patches S1 and S4 keep the mutant in the pipe that sign-off drew it in, S1 through a
parameter that the patch adds to the loop and sets from the slice.

Open
----

- Sign-off's figures do not move. An extra bench does not count at a release, and these benches reach inside the
  design, which sign-off's bench rules do not allow. The release draw stays at 28 of 30 and 17 of 20 for the
  slice and 29 of 30 and 19 of 20 for the top, above the bars.
- T1's test is a check of the reset crossing, not of the ports or of power. The top's sign-off configuration
  gives its condition: the alive synchronizer's release is harmless because the alive level is still low then.
  A test at the ports would need the interface to state the first take after a core reset.
- The noise banks' captures also load after a register write to their bank, which the plan's rule does not
  mention. The top bench allows it.
- The plan's accumulator section says that every column after column 0 writes its word back, while its memory
  figures and the RTL leave out column 63. The slice bench counts by the figures.
- The list of faulty inputs in ``tests/cases/README.rst`` does not name these six patches.
