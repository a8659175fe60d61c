Output ports in the timing comparison
=====================================

On release 1.2.1's databases ``make timing-compare-slice`` fails on four output ports at the fast corner
(``scan_out[4]``, ``scan_out[5]``, ``ret_kernel[0]``, ``ret_value[3]``), each 0.067 ns more pessimistic in the
flow than in sign-off. We had put this down to the SDC helper, which picks the port budgets' reference register
once for both corners in the flow's two-corner sessions and once for each corner in sign-off's. We wrote the
flow's side of the comparison from one session a corner and timed the ports again in both tools. The reference
register accounts for 0.007 ns of the 0.067. The rest lies in how the two timers read an output delay with a
reference pin.

Reference registers
-------------------

.. list-table::
   :header-rows: 1

   * - level and session
     - slow corner
     - fast corner
   * - slice, flow, both corners
     - ``g_pipe[0].u_pipe.u_sum_low.quad[3][13]``
     - the same
   * - slice, flow, one corner
     - ``g_pipe[0].u_loop.bank_wdata[16]``
     - ``g_pipe[0].u_pipe.g_kernel[1].u_window.window[106]``
   * - slice, sign-off
     - ``u_frame.g_half[1].g_word[3].word[24]`` (latch)
     - ``u_frame.g_half[0].g_word[12].word[19]`` (latch)
   * - top ``clk_core``, flow, both corners
     - ``u_event_fifo.count[3]``
     - the same
   * - top ``clk_core``, flow, one corner
     - ``u_event_fifo.count[0]``
     - ``u_equalizer.g_out[4].word[2]``
   * - top ``clk_core``, sign-off
     - ``u_equalizer.g_out[1].word[32]``
     - ``u_event_fifo.read_pointer[0]``

In the layout tool the helper counts edge-triggered registers only, so even with one corner loaded it never picks
the frame buffer's latches that sign-off picks. The latencies are close, so the choice moves the slack by a few
picoseconds.

Cause
-----

``scan_out[5]`` hold at the fast corner, data arrival 0.748 ns in every session:

.. list-table::
   :header-rows: 1

   * - timer and session
     - reference
     - reference arrival taken
     - shared path credit
     - slack
   * - layout tool, both corners (finish stage)
     - ``quad[3][13]``
     - 0.646 (late)
     - 0.006
     - 0.058
   * - layout tool, fast corner alone
     - ``window[106]``
     - 0.640 (late)
     - 0.006
     - 0.065
   * - layout tool, fast alone, sign-off's latch set by hand
     - ``word[19]``
     - 0.634 (late)
     - 0.006
     - 0.070
   * - OpenROAD's timer, fast alone, the flow's SPEF
     - ``word[19]``
     - 0.573 (early)
     - none
     - 0.125
   * - sign-off
     - ``word[19]``
     - 0.573 (early)
     - none
     - 0.125

The layout tool times the reference pin as a capture clock. For hold it takes the pin's late arrival and credits
the clock path that it shares with the launching register, and for setup the early arrival. Sign-off's timer takes
the arrival on the data path's side (early for hold, late for setup) with no credit. The difference is the OCV
spread of the reference register's latency less the credit, 0.061 - 0.006 ns here:

.. code-block:: text

   layout tool   0.0008    0.6340 ^ u_frame.g_half[0].g_word[12].word[19]$_DLATCH_P_/GATE (sg13g2_dlhq_1)
                 0.0500    0.6840   clock uncertainty
                -0.0061    0.6780   clock reconvergence pessimism
                           0.0704   slack (MET)
   sign-off      0.0007    0.5732 ^ u_frame.g_half[0].g_word[12].word[19]$_DLATCH_P_/GATE (sg13g2_dlhq_1)
                 0.0500    0.6232   clock uncertainty
                 0.0000    0.6232   clock reconvergence pessimism
                           0.1250   slack (MET)

All 54 output ports of the slice carry the same offset, 0.060 ns on hold at fast and 0.210 ns on setup at slow
(``ret_value[15]``: 0.548 against 0.758 ns), where none is among the 50 worst. The top's event outputs agreed in
the finish report only because ``u_event_fifo.count[3]`` shares most of its clock path with the event FIFO's
registers, so the credit made up for the spread. With the fast corner's own reference, which shares less, they
read 0.036 ns apart, outside the 50 worst.

Change
------

``make timing-compare-slice``, ``timing-compare-top`` and ``timing-compare-fails`` now take the flow's side from
``reports/corner_endpoints.rpt``: setup lines from ``reports/endpoints_slow_1p08V_125C.rpt`` and hold lines from
``reports/endpoints_fast_1p32V_m40C.rpt``. Each is written by ``flow/common/endpoints.tcl`` in a session with one
corner's Liberty (and the slice's view of that corner at the top) on ``10_finish.odb``, with the finish stage's
SPEF copy at that corner's capacitance scale. The finish stage, its reports and its databases are unchanged. Each
report takes about 1.5 s.

This removes the effects of the two-corner session from the comparison: the one reference register, the fast
corner's derate set by library, and at the top the memories' extra hold margin from ``flow/top/hold.tcl``, which
had put 69 memory pins 0.063 ns apart from sign-off.

Results
-------

Release 1.2.1's databases. Largest difference, flow less sign-off, over each table of 50 pairs, and over every
endpoint that both report:

.. list-table::
   :header-rows: 1

   * - table
     - finish report
     - one session a corner
   * - slice setup (slow), 50 worst
     - -0.001 ns, none over
     - -0.001 ns, none over
   * - slice hold (fast), 50 worst
     - -0.067 ns, 4 over
     - -0.060 ns, 4 over
   * - top setup (slow), 50 worst
     - +0.019 ns, none over
     - +0.020 ns, none over
   * - top hold (fast), 50 worst
     - -0.000 ns, none over
     - -0.000 ns, none over
   * - slice, every register pin, setup / hold
     - -0.028 / -0.040 ns
     - -0.028 / -0.040 ns
   * - slice, every output port, setup / hold
     - -0.217 / -0.067 ns
     - -0.210 / -0.060 ns
   * - top, every register and memory pin, hold
     - -0.063 ns, 69 over
     - -0.023 ns, none over
   * - top, every port, hold
     - -0.050 ns, 1 over (``frame_ready``)
     - -0.050 ns, 1 over (``frame_ready``)

The comparison of the slice still fails on the same four pairs, and ``timing_compare_slice`` stays in
``signoff/pending``. The comparison of the top passes. ``make timing-compare-fails`` fails on both of its cases as
expected. The slice's ``9_route`` and ``10_finish`` databases, its GDS and the top's are byte for byte release
1.2.1's, since no stage ran.

Open
----

No choice of sessions closes the four pairs. Sign-off's own timer on the flow's SPEF gives sign-off's figure to
0.0001 ns, but a report from it would compare sign-off's timer with itself and no longer check how the layout tool
reads the ports. Budgets that both timers read alike would need a change to the port constraints. The flow's
repairs judge the ports by the layout tool's reading, so the slice's outputs carry about 0.06 ns of hold padding
and 0.21 ns of setup pessimism that sign-off does not see. We changed neither.

Not checked: the typical corner, the shift mode and CI as a whole. The slack checks ran with 4 jobs, the
comparison of the slice in 101 s and of the top in 40 s, nearly all of it in sign-off.
