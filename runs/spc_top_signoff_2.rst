Top runs 9 and 10: the top signs off once the slice does
=========================================================

The top's database is that of run top-08. Run top-08 was OPEN on ``levels`` alone, because the slice's own
whole run said OPEN. After the slice signed off in run slice-12, the top was run again in full (top-09). Every
check passed, ``levels`` included, but the run failed on its pending row, which no longer covered a failure:

.. code-block:: text

   FAIL  levels       1 of 2 items passed, 0 s
           fail pending/*: nothing fails under the pending row spc_top:levels: remove the row

With the row removed, run top-10 on the same database:

.. code-block:: text

   PASS  levels       ...
   SIGNOFF PASS spc_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   figures: setup_slack_ns=0.50672 hold_slack_ns=0.001297 power_mw=200.64 synth_cells=13702

Our own checks on the outputs of top-09 and slice-12 (``make layout-checks``) all passed: flat setup +0.099 ns
at slow and hold +0.002 ns at fast, skew 0.646 ns at slow over 22,564 core-clock sinks, clock pin slew at most
0.319 ns, IR drop of both levels together 0.191% on VDD and 0.128% on VSS, current density at most 0.38 of the
grade's share, no TopMetal2 line over 5 um wide, and every trunk net of both levels on Metal4 and Metal5 at double
width and spacing.

Hold at the fast corner is thin: +0.001 ns into ``A_DIN[63]`` of noise bank 1. The flow repairs hold at the slow
corner only, and a larger memory hold margin there made the fast corner worse (top-08's record), so this is left
as it is and watched.

.. list-table::
   :header-rows: 1

   * - run
     - levels
     - verdict
   * - top-08
     - slice OPEN
     - SIGNOFF OPEN
   * - top-09
     - pass, stale pending row
     - SIGNOFF FAIL
   * - top-10
     - pass
     - SIGNOFF PASS
