Release 1.6 ECO: runs eco2-01 to eco2-04
========================================

Release 1.6's change is made by ``eco/metal2.tcl`` on release 1.5's routed top as make rebuilds it (routed DEF
digest ``7598c9bad8d7b979...``, as in release 1.5's record, checked by ``make eco2-start``). The stage's opening and
closing are release 1.5's, now shared as ``eco/begin.tcl`` and ``eco/end.tcl``; release 1.5's stage rebuilt with
them gave the same DEF. Each run of the stage takes about a minute.

The two faults on release 1.5's sources
---------------------------------------

Both new cases fail on release 1.5's RTL with release 1.6's benches and cases, and pass on release 1.6's:

.. code-block:: text

   enable   (pulse behind a stalled event sink)  ERROR 1782866458 ns: record 60003f0100001868, expected 60003f0100000c9f (beam 8 kernel 0)
   restart  (pulse behind a restart's drain)      ERROR 1387241724 ns: read 0x009 gave 00000002, expected 00000001 (mask ffffffff)
   spc_top_intent_tb (write in flight at a core reset)
            ERROR cycle 42064: write of 1 to CTRL, reset 0 cycles on at phase 0: 0x001 read 00000001, expected 00000000

Without its error limit the intent bench gave 82 errors on release 1.5: all 24 writes in flight, all 48 raised
during the reset and the 10 early ones that the rule takes as reads. The ``resets`` case, regenerated for the new
rule, also fails there (``read 0x004 gave 00000100, expected 00001000``). Release 1.5 passed the ``enable`` and
``restart`` cases as they stood, so those failures come from the added pulses.

First mend of the request's age (eco2-01)
-----------------------------------------

The first RTL judged a request by the sample of ``reg_req`` at the edge before (``request_before``, group 0's flop
with its reset on the group's tiehi) and a flag cleared by the core reset (``request_fresh``, group 1's flop). The
stage routed 28 nets clean and the netlist proved equal to that RTL. The bench's trials of writes raised during the
reset then showed the flaw: a write raised in the last ``clk_ctrl`` cycle before the release, with the core's
synchronized reset gone before the next ``clk_ctrl`` edge, found ``reg_req`` low at the edge before and was
performed (6 of 8 trials with seed 1, 4 of 8 with seed 2). A sign-off run without the function group also found
the core reset's clear of group 1's flop unlisted as a crossing.

One flag (eco2-02, eco2-03)
---------------------------

The mend keeps only ``request_fresh``, set at an edge at which ``reg_req`` itself is low, in group 0 beside the hold
registers. A request raised during the reset is then high at every edge after the release and is taken as a read.
The bench's early trials, whose outcome it computes from the second ``clk_core`` edge after ``rst_core_n`` rises,
pass: 62 judged (52 performed, 10 not) and 2 skipped, where a ``clk_ctrl`` edge fell within 0.5 ns of that edge.

Sign-off without the function group on eco2-02 found three things:

.. code-block:: text

   fail fanout/func/slow_1p08V_125C: 1 pins over; worst rebuffer3662/X 9 (at most 8)
   fail reset/u_core_reset.released#2: u_core_reset.released to spare_0_sdfrbpq_1_0: stage 1 of 2 (spare_0_sdfrbpq_1_0)
        must feed one flip-flop of its own clock and nothing else, and feeds spare_0_sdfrbpq_1_0, u_reg_ctrl.hold_write
   fail registers: 1 of 3341 registers' next states differ from the synthesised netlist: u_reg_ctrl.hold_write

The flop's reset had taken ``net3663``, whose buffer already drove eight pins, so eco2-03 takes ``net3555`` of the
same tree, whose buffer drives three. The flop is no synchronizer, so its crossing is listed as ``other`` with its
reason in ``signoff/spc_top_eco2.toml``. The equivalence miss came from a synthesis of the first RTL left in the
build folder, and went with the next synthesis.

eco2-03 routed 24 nets again (the 24 of the plan), moved ``reg_wdata[24]`` beside group 0 to make way and put back
a redrawn jog of ``clock_top_common5295``, with 0 router and 0 antenna violations. A full sign-off run, stopped
before the layout decks, passed every check that it reached but one:

.. code-block:: text

   fail bench/runs: 14 runs (at most 12)

The two cases had been added as runs of their own. In eco2-04 they are parts of the ``enable`` and ``restart`` runs,
after those cases' own content, and the bench keeps release 1.5's 12 runs. The layout is eco2-03's.

The first full sign-off run of eco2-04 failed LVS, with shorts and opens at groups 0 and 1 and 195 Metal5 shapes of
the database missing from the GDS. The GDS was eco2-01's: the run had been started by hand after the stage ran
again, without ``make eco2-gds``, which ``make signoff`` runs first. With the GDS made again from eco2-04's DEF the run was repeated.

Line mutants
------------

``make eco2-line-mutants`` builds each hand-made mutant of the lines that release 1.5's and release 1.6's patches
add on the release 1.6 copy, and runs the bench that judges it. The clean copy passes all three judges, and all 15
mutants fail:

.. code-block:: text

   line_enable_fall_never (enable): ERROR 1782866458 ns: record 60003f0100001868, expected 60003f0100000c9f (beam 8 kernel 0)
   line_enable_seen_unmasked (enable): ERROR 1783991386 ns: record 8000400100000a52, expected 40003f01000014ed (beam 0 kernel 0)
   line_request_fresh_control_reset (intent): ERROR cycle 42064: write of 1 to CTRL, reset 0 cycles on at phase 0: 0x001 read 00000001, expected 00000000
   line_request_write_unqualified (intent): ERROR cycle 42064: write of 1 to CTRL, reset 0 cycles on at phase 0: 0x001 read 00000001, expected 00000000
   eco2-line-mutants: every mutant of the changed lines was caught
