Mutants of the event count
==========================

The count behind ``EVENTS`` holds 32 bits as four bytes, and a byte steps when the flags beside the bytes below
it say that they all read 0xFF. Its fourth byte therefore first steps at 2^24 records after a clear. The top's
bench takes 66,560 records, so release 1.1's draw in the count's logic (sign-off's mutants check with every other
module kept, seeds 1 to 3) left 5 of 36 mutants alive, all in the stepping of the fourth byte. We ran that draw
again on the folded sources and got the same mutants and verdicts.

Why a bench of the count cannot join the top's draw
---------------------------------------------------

Sign-off mutates a flattened copy of the top, in which the count is inlined into ``spc_top``, and compiles every
bench of the configuration with the unchanged RTL files beside it. We tried both ways of adding a bench of the
count to a configuration of the top, with seed 1:

- As an extra bench with no instance of the top, sign-off accepted it without a word. The bench's check of the
  single ``dut`` covers the design's own bench only, and the bench check does not run extra benches. In the
  mutants check the count's bench ran against the unchanged ``spc_event_count`` and passed on every mutant, so
  the figures stayed at 25 of 30, and mutant 104 of the count survived with ``fourth_byte: ... BENCH PASS`` in
  its log.
- As an extra bench that holds the top as ``dut`` beside its own count, the count is again the unchanged module.
  The ``fourth_byte`` run then took 218 s, because the whole top ran for 16.8 million cycles. We stopped that
  draw before it ended.

No bench of the top can take 2^24 records within the 40 s that the runs have together (about 67 million core
cycles). The count therefore gets a configuration of its own, in which it is the design and is mutated itself.

The count's bench
-----------------

``tb/spc_event_count_tb.sv`` drives takes, clears and the core reset at the count's ports and compares the count
in every cycle with its own reference. The reference follows the interface notes: a cycle's count holds the
records taken before that cycle, a take in the cycle of a clear is the first one counted after it, a reset clears
the count, and the count wraps modulo 2^32. Its runs are:

.. list-table::
   :header-rows: 1

   * - run
     - traffic
     - cycles
     - time
   * - ``+test=random +seed=1``, ``+seed=2``
     - takes at every density, clears beside, before and in the cycles of takes, core resets in mid-count, one
       stretch past 0xFFFF
     - 337,331
     - 0.16 s
   * - ``+test=fourth_byte``
     - from a clear, one take a cycle up to each step of the third byte, 24 cycles of random traffic across each,
       40 across 0x0100_0000, then a clear in the cycle of a take, a stretch past 0xFFFF and a reset
     - 16,852,462
     - 6.2 s

The times are Verilator's wall time in sign-off's bench check, on a shared machine. The long stretches are single
delays, so the simulator spends its time on the clock alone, at about 2.7 million cycles a second. In the mutants
check, which builds the mutated netlist and runs four at once, the clean ``fourth_byte`` run took 21 s, within
the 40 s that the runs have together.

The count reaches 0x0100_0339, so the fourth byte steps once, from 0 to 1. Every bit of the fourth byte above its
lowest is never seen at 1, and the wrap at 2^32 is never reached. At the same rate 2^25 records would take about
13 s, 2^26 about 26 s and the wrap about 27 minutes.

The count's own draw
--------------------

``designs/spc_event_count.json`` describes the count alone with this bench. ``make count-mutants`` writes a
configuration that names it, runs sign-off's design and bench checks once and its mutants check for seeds 1 to 3,
each in its own folder, and tables the draws with ``scripts/count_mutant_table.py``, which fails when a mutant of
the count survives. All of that draw lies in the count.

.. list-table::
   :header-rows: 1

   * - draw
     - drawn in the count
     - caught
     - proved equivalent
     - survived
     - run time
   * - top, seed 1 (release 1.1 and again now)
     - 9
     - 8
     - 0
     - 1
     - 271 s
   * - top, seed 2
     - 14
     - 13
     - 0
     - 1
     - 198 s
   * - top, seed 3
     - 13
     - 10
     - 0
     - 3
     - 290 s
   * - count's own, seed 1
     - 51
     - 49
     - 1
     - 1
     - 321 s
   * - count's own, seed 2
     - 50
     - 50
     - 0
     - 0
     - 204 s
   * - count's own, seed 3
     - 51
     - 47
     - 1
     - 3
     - 337 s

In the count's own draws the ``fourth_byte`` run caught 34 mutants that the random runs let through. The proof
replaced one mutant in seeds 1 and 3 (``clear_held is never reset``). Four survive, each a bit of the fourth byte
held at 0 that reads 1 only after more records than the bench takes:

.. code-block:: text

   survived in build/signoff/count_mutants_1/mutants/mutants.csv: mutant 19: rtl/spc_event_count.sv:60: bit 25 of
     the value after 'end else if (clear_held) begin' stuck at 0, in the logic of total           (2^25 records)
   survived in build/signoff/count_mutants_3/mutants/mutants.csv: mutant 93: rtl/spc_event_count.sv:63: bit 27 of
     the value after 'end else if (taken) begin' stuck at 0, in the logic of total                 (2^27 records)
   survived in build/signoff/count_mutants_3/mutants/mutants.csv: mutant 102: rtl/spc_event_count.sv:41:
     total[25] stuck at 0 in 'total_stepped[8*i +: 8] = total[8*i +: 8] + 8'd1;'                   (2^25 records)
   survived in build/signoff/count_mutants_3/mutants/mutants.csv: mutant 109: rtl/spc_event_count.sv:41: bit 5 of
     'total[8*i +: 8] + 8'd1' stuck at 0, in the logic of total_stepped                            (2^29 records)

The whole target took 874 s with four threads, of which the bench check took 12 s.

Release 1.1's survivors
-----------------------

The top's draw cannot move, since the count's bench never sees its mutants. ``make count-bench-fails`` puts four
of its five survivors into copies of the count's RTL (``tests/cases/count_*.patch``), and the count's bench fails
on each in its ``fourth_byte`` run:

.. code-block:: text

   count_full2_step_stuck: ERROR cycle 16780816: count 00000000, expected 01000000 BENCH FAIL: 10 errors
   count_full2_step_inverted: ERROR cycle 16715261: count 01ff0000, expected 00ff0000 BENCH FAIL: 10 errors
   count_step3_full0_stuck: ERROR cycle 16780816: count 00000000, expected 01000000 BENCH FAIL: 10 errors
   count_byte3_step_stuck: ERROR cycle 16780816: count 00000000, expected 01000000 BENCH FAIL: 10 errors

The fifth, mutant 98 of seed 2, holds bit 2 of the fourth byte's increment at 0. It shows only when the fourth
byte steps from 3 to 4, after 2^26 records, and the bench passed on it. Release 1.1 had counted it with the
others as needing 2^24 records.

Open
----

- Four mutants of the count's own draw and mutant 98 of the top's draw survive, all beyond 2^24 records. They
  stay in ``signoff/pending`` as ``count_mutants``, which replaces ``eco_mutants``.
- The top's draw with every other module kept also leaves 4 to 8 mutants a seed alive outside the count, in the
  register core and the top's test-mode pins. That draw fails sign-off's bars (25 of 30 for seed 1). The top's
  full draw in its own configuration was not run here.
