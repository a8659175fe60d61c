Event count past 2^24 records
=============================

The count behind ``EVENTS`` steps its fourth byte first at 2^24 records after a clear, and its own bench went no
further. Four mutants of the count's own draw (seeds 1 to 3) survived because they show only at 2^25 to 2^29
records. We made the bench run longer and cheaper per cycle, added a run past the wrap at 2^32, and ran the draw
again with the longer bench. Every run below is on the current RTL, with the clock gate in front of the total.

The configuration had stopped elaborating
-----------------------------------------

Since the clock gate came into the count, ``designs/spc_event_count.json`` named only the count's own file, and
sign-off found no model of the kit's gating cell:

.. code-block:: text

   ERROR design  error ports: the RTL does not elaborate: %Error-MODMISSING: rtl/spc_clock_gate.sv:9:3: Cannot
     find file containing module: 'sg13g2_slgcp_1'

The configuration now lists ``rtl/spc_clock_gate.sv`` as well, and the bench ties ``scan_en`` low. The draws in
the count-mutants record were made before the gate came in. On the current RTL the same bench leaves 7 survivors
over seeds 1 to 3 instead of 4 (table below).

What limits a long run
----------------------

The simulator spends its time on the clock. A bench that only toggles a clock runs at about 0.2 us a cycle, the
count's bench at 0.30 to 0.34 us, so the bench's own checks add little. The runs in sign-off are slower:

.. list-table::
   :header-rows: 1

   * - where
     - time per cycle
     - limit
   * - bench check
     - 0.30 to 0.34 us
     - 10 minutes a run, whatever the ``seconds`` key says (tried with 10 and 40)
   * - mutants check, no mutant on
     - 0.6 to 1.2 us
     - none
   * - mutants check, a mutant on
     - 3 to 6 times the above
     - 5 times the CPU time of the clean run, plus 10 s

With a mutant on, the netlist recomputes a 150-bit select for every use of a mutant bit. A mutant that fails near
the end of a run therefore meets the time limit before it fails, and sign-off calls it hung, which counts as
caught. The wrap takes 4.3 x 10^9 cycles. The bench check stopped it at 10 minutes, and the same build run by
hand passed it in 1,709 s, so no run of sign-off can reach it. A mutant that shows only at 2^31 records would need
about three hours in a draw.

The bench
---------

The reference now counts the records since the last clear or reset without wrapping, and the bench compares the
count with that number modulo 2^32 in every cycle. The targets of the long runs are given in records since the
clear, so they can lie past the wrap. Between targets the bench takes one record a cycle under a single delay.

.. list-table::
   :header-rows: 1

   * - run
     - traffic
     - cycles
     - bench check
   * - ``+test=random``, seeds 1 and 2
     - as before, and a core reset while the second byte reads 0xFF and the first does not, then its steps again
     - 468,083
     - 0.25 s
   * - ``+test=fourth_byte``
     - unchanged
     - 16,852,462
     - 7.0 s
   * - ``+test=upper_bits``
     - from a clear across every step of the fourth byte up to 0x2100_0000, so bits 24 to 29 each read 1, then a
       core reset
     - 553,650,792
     - 190 s
   * - ``+test=wrap``
     - from a clear across every step of the fourth byte and the wrap, then across 0x0001_0000 and 0x0100_0000
       after it, and a core reset
     - 4,311,749,422
     - stopped at 600 s (1,709 s by hand)

``make count-wrap`` builds the bench with the simulator and runs ``+test=wrap`` on its own, since it runs past the
bench check's limit. It passed in 3,137 s on a loaded machine (the simulator runs this bench at 0.6 to 0.7 us a
cycle):

.. code-block:: text

   wrap: 4311749422 cycles, 4311746076 records taken, 6 clears, highest count ffffffff
   BENCH PASS

The upper_bits run stops at 0x2100_0000 because the draw has to afford it. In the draws its clean run took 353 to
521 s of CPU time, and with a mutant on it ran 20 to 35 minutes.

The draw
--------

``make count-mutants`` now runs ``count-wrap``, the bench check and the three draws with all four runs, in 182
minutes with four threads (``count-wrap`` 3,137 s, bench check 220 s). ``COUNT_RUNS=short`` leaves out
``+test=upper_bits`` and ``count-wrap``, and CI draws seed 1 that way.

.. list-table::
   :header-rows: 1

   * - draw
     - drawn in the count
     - caught
     - hung
     - survived
     - run time
   * - seed 1, before
     - 48
     - 46
     - 0
     - 2 (20, 103)
     - 411 s
   * - seed 2, before
     - 48
     - 46
     - 0
     - 2 (0, 23)
     - 287 s
   * - seed 3, before
     - 48
     - 45
     - 0
     - 3 (96, 102, 109)
     - 468 s
   * - seed 1, after
     - 48
     - 42
     - 5
     - 1 (103)
     - 3,326 s
   * - seed 2, after
     - 48
     - 48
     - 0
     - 0
     - 1,179 s
   * - seed 3, after
     - 48
     - 46
     - 1
     - 1 (96)
     - 3,045 s

The "before" draws ran three at a time, the others four. Two survivors of the "before" draws are not in the fourth
byte. Mutant 23 of seed 2 takes the reset off the byte flags, so a flag set at a core reset outlives it and the
next byte steps too early. The random runs now catch it with their reset at 0x0000_FFC0. Mutants 103 and 96 take
the reset off ``clear_held``. No input shows them: in reset and until the first edge after it, ``taken``, the
total and the flags are 0, so the count reads 0 whatever ``clear_held`` holds, and at that edge the clearing
branch loads the zeros that the closed gate would have kept. Sign-off's proof replaced this mutant before the
clock gate came in, and now reports a difference in its second frame.

The upper_bits run caught mutant 0 of seed 2 (bit 27) and mutant 102 of seed 3 (bit 25) by a failing check.
The others that it was meant for were stopped by the time limit:

- Mutant 109 of seed 3 (bit 29) hung in the upper_bits run at 1,971 s of CPU time, against 353 s for the clean
  run. It would have failed at 97% of the run, where the patch of the same mutant fails below.
- Mutant 20 of seed 1 (bit 25) hung in the fourth_byte run, before the upper_bits run, as did four mutants that
  fail only as the fourth byte first steps, near the end of that run. In the short draw mutant 20 finished the same
  run in 84 s of its 95 s and survived.

Sign-off counts a hung mutant as caught, and ``scripts/count_mutant_table.py`` lists it as replaced, not as a
survivor. Mutant 1 of seed 3,
``scan_en`` held at 0 at the gating cell, also hung in the upper_bits run. With ``scan_en`` tied low it changes
nothing, and the table leaves it out, since it lies in ``rtl/spc_clock_gate.sv``.

Survivors as patches
--------------------

``make count-bench-fails`` now also puts the survivors of the current draws into copies of the count, each with
the run that must fail on it, and release 1.1's mutant 98 of the top's draw with them:

.. code-block:: text

   count_full2_step_stuck, fourth_byte: ERROR cycle 16780769: count 00000000, expected 01000000 BENCH FAIL: 10 errors
   count_full2_step_inverted, fourth_byte: ERROR cycle 16715227: count 01ff0000, expected 00ff0000 BENCH FAIL: 10 errors
   count_step3_full0_stuck, fourth_byte: ERROR cycle 16780769: count 00000000, expected 01000000 BENCH FAIL: 10 errors
   count_byte3_step_stuck, fourth_byte: ERROR cycle 16780769: count 00000000, expected 01000000 BENCH FAIL: 10 errors
   count_flags_unreset, random: ERROR cycle 402784: count 00010100, expected 00000100 BENCH FAIL: 10 errors
   count_total25_stuck, upper_bits: ERROR cycle 33555454: count 00000001, expected 02000001 BENCH FAIL: 10 errors
   count_byte3_hold25_stuck, upper_bits: ERROR cycle 33555454: count 00000001, expected 02000001 BENCH FAIL: 10 errors
   count_byte3_add2_stuck, upper_bits: ERROR cycle 67109896: count 00000000, expected 04000000 BENCH FAIL: 10 errors
   count_total27_stuck, upper_bits: ERROR cycle 134218806: count 00000001, expected 08000001 BENCH FAIL: 10 errors
   count_byte3_add5_stuck, upper_bits: ERROR cycle 536872244: count 00000000, expected 20000000 BENCH FAIL: 10 errors
   count-bench-fails: the bench failed on every case, as expected

The target took 625 s. The cases are built and run with the simulator, outside sign-off, so none of them hangs.

Open
----

- Mutants 103 and 96 (``clear_held`` never reset) survive the draw, and no bench can catch them.
- A draw that takes a mutant holding bit 30 or 31 at 0 would leave it alive. The wrap is checked by
  ``make count-wrap`` only.
- Hung verdicts depend on the load when sign-off times the clean runs. An upper_bits run to 0x4000_0000 would let
  mutant 109 fail at half of it, within its limit, but would double the time of the draws of seeds 1 and 3, whose
  ``clear_held`` mutants run it to the end.
- CI's short draw of seed 1 (``make count-mutants COUNT_SEEDS=1 COUNT_RUNS=short``, 5.6 minutes with three
  threads) leaves mutant 103, and mutant 20 survives it or hangs with the load.
