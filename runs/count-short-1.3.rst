CI's short draw of the event count
==================================

CI draws seed 1 of the count's own mutants with the bench's random runs and its fourth_byte run (``make
count-mutants COUNT_SEEDS=1 COUNT_RUNS=short``). Mutant 20 of that seed, ``rtl/spc_event_count.sv:71: bit 25 of
the value after 'end else if (clear_held) begin' stuck at 0``, shows only once the count reaches 2^25 records
after a clear. The fourth_byte run stopped at 0x0100_0339, so no run of the short set could fail on it, and its
verdict was set by sign-off's time limit. We made the fourth_byte run go on to 0x0400_0000, and the short draw now
catches mutant 20 with a failing check.

Why mutant 20 hung
------------------

Sign-off times each run once with no mutant on, in the netlist that holds every mutant, and then runs each mutant
under a limit on processor time of 10 s plus five times that clean time. A mutant that meets the limit is hung.
Sign-off counts it as caught, and ``scripts/count_mutant_table.py`` lists it as replaced. The runs go in order of
their clean time, and a mutant stops at the first run that fails or hangs. With a mutant on, the netlist runs
about 4 to 7.5 times slower than clean, because the mutant's select is worked out again at every evaluation (73%
of mutant 20's time in a profile of a random run). A mutant that passes a long run therefore ends close to the
limit or meets it.

The short draw before the change:

.. code-block:: text

   ulimit -S -t 84                          (fourth_byte, clean run 14.9 s)
   20,all,hung,test=fourth_byte,"rtl/spc_event_count.sv:71: bit 25 of the value after 'end else if (clear_held) begin' stuck at 0, ..."

Run by hand on the same build without the limit, mutant 20 passed fourth_byte in 99.4 s. In the count-wrap record
it passed in 84 s of 95 s and survived. Mutants 5, 10, 11 and 21 hung as well. They fail as the fourth byte first
steps, at cycle 16.7 million of 16.85 million, which they reach only after 98 to 100 s.

A separate run to 2^25 would not help. It would be longer than fourth_byte, so mutant 20 would still have to pass
fourth_byte first, under the same limit. Nor can the bench load the count near 2^25, since sign-off does not let a
bench reach inside the design, and the ports step the count by at most one record a cycle.

The change
----------

After its climb through every step of the third byte, ``+test=fourth_byte`` now approaches 0x0100_0000,
0x0200_0000, 0x0300_0000 and 0x0400_0000 in turn, one take a cycle up to 10 records short of each and then 40
cycles of random traffic across it. It fails unless the count reached 0x0400_0000, and its watchdog goes from 17.2
to 68 million cycles. The cycles up to 0x0100_0000 are those of the old run, so the older cases of ``make
count-bench-fails`` fail at the same cycles as before. A fault that shows at 2^25 now fails halfway through the
run, which took mutant 20 2.6 to 3.7 times the clean time in the draws below, against a limit of five times.

No run is dropped from either draw. Both draws run fourth_byte, so the full draw now runs the longer one too.
``make count-bench-fails`` now names fourth_byte as the run that must fail for the three cases that show at 2^25
and 2^26, mutant 20's among them:

.. code-block:: text

   count_total25_stuck, fourth_byte: ERROR cycle 33558006: count 00000000, expected 02000000 BENCH FAIL: 10 errors
   count_byte3_hold25_stuck, fourth_byte: ERROR cycle 33558007: count 00000001, expected 02000001 BENCH FAIL: 10 errors
   count_byte3_add2_stuck, fourth_byte: ERROR cycle 67112471: count 00000000, expected 04000000 BENCH FAIL: 10 errors
   count-bench-fails: the bench failed on every case, as expected

Results
-------

We ran the short draw of seed 1 with 4 jobs once before the change and twice after it. The first draw after the
change ran beside other sign-off jobs on the machine (load average 7.7 to 10.6). The second started as a full draw
of the count in another checkout began its mutants with 4 jobs (load average 5.4 to 7.9).

.. list-table::
   :header-rows: 1

   * - short draw, seed 1
     - before
     - after, first
     - after, second
   * - fourth_byte cycles
     - 16,852,462
     - 67,184,171
     - 67,184,171
   * - bench check (design, bench)
     - 14 s
     - 25 s (fourth_byte 20.2 s)
     - 35 s (fourth_byte 29.0 s)
   * - fourth_byte clean in the draw, limit
     - 14.9 s, 84 s
     - 47.4 s, 247 s
     - 60.9 s, 315 s
   * - mutant 20
     - hung
     - caught at cycle 33,558,059, 175.6 s
     - caught at cycle 33,558,059, 160.5 s
   * - mutants 5, 10, 11, 21
     - hung
     - caught, 79 to 94 s
     - caught, 74 to 97 s
   * - mutant 103 (proved kind)
     - survived
     - hung at 247 s
     - survived, 223 s
   * - caught, replaced, proved, survived
     - 42, 5, 1, 0
     - 47, 1, 0, 0
     - 47, 0, 1, 0
   * - draw
     - 293 s
     - 558 s
     - 536 s
   * - ``make count-mutants``
     - 317 s
     - 592 s
     - 582 s

The second draw's table:

.. code-block:: text

   draw                                 drawn count caught replaced proved survived
   build/signoff/count_mutants_1           50    48     47        0      1        0
   equivalent in build/signoff/count_mutants_1/mutants/mutants.csv: mutant 103: rtl/spc_event_count.sv:23: clear_held is never reset, proved by make count-proof
   count_mutant_table: PASS, every mutant drawn in the count was caught or proved equivalent

The bench check of the full configuration passed as well, with fourth_byte in 20.9 s and upper_bits in 195.5 s
(200 s in all).

Open
----

- Mutant 20 used 0.71 and 0.51 of its limit. The clean time that sets the limit moves with the load (47.4 s and
  69.7 s for the two clean runs of the first draw), so a much busier machine could still make it hang. It can no
  longer survive, because the run cannot pass with it.
- Mutant 103 still hangs or survives with the load. The table passes either way.
- The short draw takes about 4.5 minutes longer, nearly all of it in the two clean fourth_byte runs and in
  mutants 103 and 20. CI runs it beside the flow.
- A fault that shows at 2^26 fails at the end of fourth_byte and may hang there. In the full draw, faults at 2^27
  and above still pass fourth_byte, now four times as long, before upper_bits, and may hang in it as mutant 20 did
  in the last full draw. Sign-off counts either as caught.
- The full draw has not been run with the changed bench; its last run, with the shorter fourth_byte, is in the record of the count's proof. Seeds 2 and 3 were not drawn short.
