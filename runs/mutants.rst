Mutant survivors after the latch arrays
=======================================

The second freeze turned the slice's frame buffer and the top's event buffer into latch arrays and gave the window
selectors a bin stage. We ran sign-off's design, bench and mutants checks at both levels on commit e80d190, with
three threads (``signoff run signoff/LEVEL.toml --only design,bench,mutants -j 3``), answered the survivors, and
ran the same checks again.

Slice survivors
---------------

The slice's bench is the top-level testbench with the slice inside it, and it ran the workload alone. Three
mutants survived, the same three as in the full sign-off run of the slice made beside it:

.. code-block:: text

   survivor 9 (all): rtl/spc_slice_ingress.sv:34: u_ingress.flank_we is never reset
   survivor 28 (all): rtl/spc_frame_buffer.sv:43: u_frame.g_half[0].g_word[9].word[31] stuck at 0
   survivor 96 (control): rtl/spc_frame_buffer.sv:60: u_ingress.pass_start stuck at 1 as the condition of
     'half_copy <= {8{pass_half}};', in the logic of u_frame.half_copy

Mutant 28 clears bit 7 of bin 39 in half 0. With ``EQ`` at 0x23 an equalized bin reaches 128 only near a track,
so that bit is seldom set, and none of the workload's records moved.
We measured the same gap for every frame buffer bit with the reference model: a lag is a linear sum of the bins,
so the change that a stuck bit makes to each recorded lag can be summed directly. With the reset flank profile
and the kernel table, bins 104 to 109 lie under no kernel's nonzero taps, and bins 106 and 107 under no window at
all. Even with bins as large as those of the new case below, 208 stuck bits in words 25 to 27 of the two halves
moved no record.

The new case ``latches`` removes that gap:

- ``ALPHA`` and ``SHIFT`` are 0, so each bin equalizes to its rise since the previous hop. Every bit of every
  byte is then set in some frames and clear in others.
- Every flank tap is positive, so a stuck bit moves every column sum that reads it the same way and no two
  columns cancel.
- Columns 56 to 63 of kernel 0 are moved onto bins 104 to 111.
- Every lag is recorded with its value at hops 63 and 65.

By the same sum, every one of the 4,096 stuck-at mutants of the frame buffer (2 halves, 32 words, 32 bits, stuck at
0 or 1) moves at least one record. The case runs 66 hops in 2.7 s, and it was added to the slice's runs and to the
top's.

Mutants 9 and 96 change nothing at the top's ports. The top's broadcast resets ``bc_flank_we`` with the same
``core_rst_n`` that resets the slice, and the synchronizer holds that reset low for at least one clock edge after
``rst_core_n`` rises. At that edge the slice's ``flank_we`` takes a 0 even without its reset, and until then the flank
register is held in reset. The sequencer loads ``bc_pass_half`` only in the cycle in which it raises
``bc_pass_start``, so the half never changes between pass starts, and a read half that follows ``pass_half`` in
every cycle holds the same value as one loaded at the start. The slice's own interface allows both inputs,
however. No input may be taken in reset, and the half is given with the pass start alone. A slice that takes a
flank write offered in the last cycle of reset, or that changes its read half between starts, breaks that
interface, so we tested the slice at its own ports.

The new testbench ``spc_slice_tb`` drives the slice alone. Every input carries noise in reset, with a flank write
in the last cycle, and the pass fields and kernel columns carry noise outside the cycles that give them. It then
loads both halves, runs 68 passes of group 0 from halves chosen at random, and checks every lag's kernel, set,
slot and complete flag, and the values of the last five passes against column sums under the reset flank profile.
It runs as an extra bench of the slice with seeds 1 and 2, in 0.1 s each. We built it against copies of the RTL
with each of the two faults and it failed on both, for example:

.. code-block:: text

   flank_we without reset:     ERROR 33540922 ns: pass 63 kernel 0 returned fffef1b9, expected 0000b020
   half follows bc_pass_half:  ERROR 33540922 ns: pass 63 kernel 0 returned 0000b8a6, expected 0000b020

Top survivors
-------------

The top's mutants are drawn over the whole hierarchy, the slices' modules included, and its eight runs caught
every one of them. No mutant survived, so no test was needed there. The latches case was still added as the
top's last run, because the top's draw can land in a slice's frame buffer as well.

We did not measure the top's event buffer in the same way. Its entries take records in the order in which the
detector makes them, which the model leaves free, so a sum over the model's records can't tell which entry holds
which record. Note also that the hop field's bits 13:8 (record bits 53:48) stay 0 until hop 256, over 262,000 cycles
into a run. A stuck-at-0 on those bits of an entry needs a run of that length, which we judged too long
for every mutant run.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - level
     - bench runs
     - all
     - control
     - survivors
   * - before (``mut_slice``)
     - ``spc_slice``
     - workload
     - 28 of 30
     - 19 of 20
     - 9, 28, 96
   * - after (``mut_slice_after``)
     - ``spc_slice``
     - workload, latches, slice bench seeds 1 and 2
     - 30 of 30
     - 20 of 20
     - none
   * - before (``mut_top``)
     - ``spc_top``
     - eight cases
     - 30 of 30
     - 20 of 20
     - none
   * - after (``mut_top_after``)
     - ``spc_top``
     - eight cases and latches
     - 30 of 30
     - 20 of 20
     - none

The runs after the change caught the slice's survivors here:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - caught by
   * - 9
     - ``u_ingress.flank_we`` without its reset
     - ``spc_slice_tb``, seed 1
   * - 28
     - half 0, word 9, bit 31 stuck at 0
     - ``latches``
   * - 96
     - read half loaded in every cycle
     - ``spc_slice_tb``, seed 1

Sign-off notes that an extra bench does not count at a release. With the top-level bench alone the slice
reaches 29 of 30 and 19 of 20, both above the bars of 85% and 70%, because mutants 9 and 96 can be seen only at the
slice's own ports.

In the same draw, sign-off set aside 3 and 4 slice mutants and 3 and 1 top mutants by rule (idle RAM pins and
scan mode), and proved 3 slice and 2 top mutants equivalent. The top's runs before and after drew the same
mutants, and the latches case, placed last, caught none of them, since earlier cases caught each one. These were drawn again and are not in the figures.
The slice's bench check took 21 s before the change and 50 s after, which includes building the second bench.

The figures are those that sign-off prints, caught of drawn, after the mutants that it proved equivalent or set
aside by rule were drawn again.

The release run's draw of the slice, which counts the top-level bench alone, left 9 and 96 and one more, 31,
whose argument is in the release record.
