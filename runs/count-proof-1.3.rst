Proof of the count's unreset clear mutant
=========================================

The count's own draw left one mutant kind alive in seeds 1 and 3 (mutant 103 and mutant 96), which sign-off
words as ``rtl/spc_event_count.sv:23: clear_held is never reset``. In sign-off's mutated netlist the reset pin of
that register is held inactive (``rst_n | select[103]``), so ``clear_held`` takes ``clear`` at every clock edge,
in reset too. ``tests/cases/count_clear_held_unreset.patch`` makes the same change to a copy of the RTL: the two
assignments leave the reset block and ``clear_held <= clear`` goes into an ``always_ff @(posedge clk)`` of its
own. The count-wrap record argued that no input shows it. We have now proved that for functional mode.

The check
---------

``formal/spc_event_count_miter.sv`` holds the count and the patched copy on the same inputs and asserts that
``count``, the module's only output, is equal in every step. ``formal/spc_event_count_proof.sby`` reads
``rtl/spc_event_count.sv`` as it stands, renames it, reads the patched copy under a second name, and proves the
miter in prove mode. ``make count-proof`` patches the copy, runs the proof with two engines and fails unless both
report PASS in prove mode.

.. list-table::
   :header-rows: 1

   * - item
     - how the proof treats it
   * - clock
     - ``multiclock on``: the clock is a free input, so every waveform is covered, and the inputs may change in
       either phase
   * - clock gate
     - ``tb/sg13g2_slgcp_1.sv``, the testbench's functional model of the kit's gating cell (a latch open while
       ``CLK`` is low, and ``GCLK`` = ``CLK`` and the latch), in place of the kit's model, which the proof does
       not read
   * - reset
     - ``rst_n`` is low in the first step and free after it, so later resets of any length, asserted and
       released at any point between edges, are covered. The registers' asynchronous resets act in the step in
       which ``rst_n`` falls
   * - start state
     - every register and the gate's latch start at any value, the mutant's ``clear_held`` included
   * - ``scan_en``
     - held at 0, which the interface notes give for use (below)
   * - ``event_valid``, ``event_ready``, ``clear``
     - free in every step

Neither engine closes on the output alone. Without help, k-induction ended UNKNOWN at depth 20 in 20 s, since two
counts can agree for any number of cycles while ``clear`` is held and then part. PDR ran 10 minutes to frame 797
and was stopped. The miter therefore also asserts these invariants, which the engines prove with the output:

- ``taken``, ``total`` and ``byte_full`` are equal in both copies
- ``clear_held`` is equal from the first clock edge after a reset (a register of the miter, reset with
  ``rst_n``, tells that)
- before that edge ``taken``, ``clear_held``, ``total`` and ``byte_full`` of the count read 0

The script connects the miter's wires to the registers inside the flattened copies, since the reader takes no
hierarchical names, and ``check -assert`` fails the run if one stays undriven.

Results
-------

.. code-block:: text

   summary: engine_0 (smtbmc z3) returned pass for basecase
   summary: engine_0 (smtbmc z3) returned pass for induction
   summary: successful proof by k-induction.
   DONE (PASS, rc=0)
   survivor: 4 s
   summary: engine_0 (abc pdr) returned PASS
   DONE (PASS, rc=0)
   survivor_pdr: 4 s
   count-proof: PASS, count_clear_held_unreset gives the count's output in every cycle from reset

Induction closed at its second step. PDR runs with ``aigsmt z3``. The whole target takes 8 s, so CI runs it ahead
of the count's draw.

Failing once
------------

``make count-proof-fails`` runs the same miter and invariants on mutant 97 of seed 3, ``'clear_held || taken'
stuck at 1`` in the gate's enable (``tests/cases/count_gate_open.patch``), which the bench's random run catches.
It must fail with a counterexample in which the counts differ:

.. code-block:: text

   failed on the fault, as expected
   summary: engine_0 (smtbmc --keep-going z3) returned FAIL for basecase
   summary:   failed assertion spc_event_count_miter.total_equal at spc_event_count_miter.sv:74.5-74.57 step 2
   summary:   failed assertion spc_event_count_miter.count_equal at spc_event_count_miter.sv:66.5-66.57 step 2
   DONE (FAIL, rc=2)
   caught: 19 s

In the trace the reset ends in step 1 with a take offered, and at the first rising edge (step 2) the count reads
1 and the mutant 2, since its open gate lets the total step without a held take. A model that clocked the total
with the plain clock would have proved this mutant equal, so the failure also shows that the gate is modelled.

``scan_en``
-----------

With ``scan_en`` free, the proof fails at step 2. ``scan_en`` is high as a reset ends, and the gate is open at
the first edge. The count's ``total`` steps without a record (``count`` 2 after a take), while the mutant's
``clear_held``, loaded with ``clear`` in reset, clears it (``count`` 1). This is no fault of the count. The
interface notes hold ``scan_en`` at 0 in use, and in shift the registers follow the chains, not this logic. The
count's bench ties ``scan_en`` low, so the difference is no bench case. Sign-off's own proof, which leaves the
inputs free from a start of zeros, reports a difference in its second frame. We did not trace that proof, but this
is a difference that it can find.

The draw's table
----------------

``scripts/count_mutant_table.py --proofs build/count_proof`` lists a survivor apart when its change after the
file and line is one that ``make count-proof`` proves, and only when both proof tasks ended in PASS in prove
mode. Any other survivor, or a proof folder with an undecided or bounded result, still fails. ``make
count-mutants`` runs ``count-proof`` first. On seeds 1 and 3 of a short draw:

.. code-block:: text

   draw                                 drawn count caught replaced proved survived
   build/proof_draw/seed_1                 50    48     42        5      1        0
   build/proof_draw/seed_3                 50    48     37       10      1        0
   equivalent in build/proof_draw/seed_1/mutants/mutants.csv: mutant 103: rtl/spc_event_count.sv:23: clear_held is never reset, proved by make count-proof
   equivalent in build/proof_draw/seed_3/mutants/mutants.csv: mutant 96: rtl/spc_event_count.sv:23: clear_held is never reset, proved by make count-proof
   count_mutant_table: PASS, every mutant drawn in the count was caught or proved equivalent

.. list-table::
   :header-rows: 1

   * - short draw
     - survived before
     - survived now
   * - seed 1
     - 1 (103)
     - 0 (103 proved)
   * - seed 3
     - 1 (96)
     - 0 (96 proved)

A second run of ``make count-mutants COUNT_SEEDS=1 COUNT_RUNS=short`` (255 s) passed with mutant 103 hung in
the fourth_byte run rather than alive, so under load sign-off can count this equivalent mutant as caught.
``make count-mutants-fails`` now also checks that mutant 103 stays a survivor beside proof folders that ended
UNKNOWN and in bounded mode (``tests/cases/count_proof_unproved``).

Not checked
-----------

- The proof holds with ``scan_en`` at 0 only, and reads the testbench's model of the gating cell.
- The top's draw, where the count is inlined as ``u_reg_core.u_event_count``, is not matched against the proof.

Full draw
---------

``make count-mutants`` (seeds 1 to 3, the upper_bits run to 0x2100_0000, count-wrap past 2^32 and count-proof) ran
on commit 9774b19, in 164 minutes:

.. code-block:: text

   draw                                 drawn count caught replaced proved survived
   build/signoff/count_mutants_1           50    48     38       10      0        0
   build/signoff/count_mutants_2           50    48     44        4      0        0
   build/signoff/count_mutants_3           50    48     42        5      1        0
   equivalent in build/signoff/count_mutants_3/mutants/mutants.csv: mutant 96: rtl/spc_event_count.sv:23: clear_held is never reset, proved by make count-proof
   count_mutant_table: PASS, every mutant drawn in the count was caught or proved equivalent

Mutant 103 of seed 1 hung this time ("replaced"), which sign-off counts as caught. The draw ran with the bench as
it was before its fourth_byte run went on to 0x0400_0000 records (record of the short draw of release 1.3). That
change leaves every check up to 0x0100_0000 in place, cycle for cycle, and only adds checks after it, so a mutant
that the longer run lets through also passed the shorter one, and the draw's result of no survivor holds for the
current bench. Its hung counts may differ, since a longer run gives a slow mutant more time to hang. The open item
``count_mutants`` leaves ``signoff/pending``.

