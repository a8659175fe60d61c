Output budgets as a number
==========================

On release 1.3's slice ``make timing-compare-slice`` failed on four output ports at the fast corner
(``scan_out[4]``, ``scan_out[5]``, ``ret_kernel[0]``, ``ret_value[3]``), 0.060 ns apart, the flow the more
pessimistic. Every one of the slice's 54 output ports was 0.060 ns apart on hold at the fast corner and 0.210 ns
on setup at the slow one, while the other 96 pairs of the comparison were within 0.001 ns. We restated the output
budgets in the slice's functional SDC and timed release 1.3's finished database again with both tools. No stage
ran.

Cause
-----

The output delays counted from a reference register that the SDC helper picks near the registers' mean clock
arrival. ``scan_out[5]`` on hold at the fast corner, as each timer reports it:

.. code-block:: text

   layout tool   0.0052    0.6396 ^ g_pipe[0].u_pipe.g_kernel[1].u_window.window[106]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                 0.0500    0.6896   clock uncertainty
                -0.0061    0.6836   clock reconvergence pessimism
                           0.7483   data arrival time
                           0.0648   slack (MET)
   sign-off      0.0007    0.5732 ^ u_frame.g_half[0].g_word[12].word[19]$_DLATCH_P_/GATE (sg13g2_dlhq_1)
                 0.0500    0.6232   clock uncertainty
                 0.0000    0.6232   clock reconvergence pessimism
                           0.7482   data arrival time
                           0.1250   slack (MET)

The layout tool times the reference pin as a capture clock. For hold it takes the pin's late arrival and credits
the clock path that the pin shares with the launching register. Sign-off's timer takes the early arrival and gives
no credit. The 0.060 ns is made up as follows:

.. list-table::
   :header-rows: 1

   * - term
     - ns
   * - early to late arrival at ``word[19]``, the 5% early and late derates on its 0.603 ns of clock path
     - +0.0604
   * - the layout tool's reference register, ``window[106]``, late at 0.6396 against 0.6340 at ``word[19]``
     - +0.0056
   * - clock arrival at ``word[19]``, early, layout tool against sign-off (0.5736 and 0.5732)
     - +0.0004
   * - shared path credit, up to ``clock_port10965/X``, in the layout tool only
     - -0.0061
   * - data arrival, layout tool against sign-off (0.7483 and 0.7482)
     - -0.0001
   * - slack, sign-off less layout tool
     - 0.0602

The register differs because the helper counts edge-triggered registers only in the layout tool (2,147 pins,
mean 0.6091 ns) and the frame buffer's latches too in sign-off (4,195 pins, mean 0.6034 ns). For setup the layout
tool takes the early arrival and the credit, and sign-off the late arrival, which with the slow corner's aging
derate gives 0.210 ns there.
No option of ``set_output_delay`` changes which arrival either tool takes. With other pins of the tree as the
reference, ``scan_out[5]`` read as follows at the fast corner (budgets as written, so only the two readings count):

.. list-table::
   :header-rows: 1

   * - reference pin
     - layout tool
     - sign-off's timer
   * - ``clkbuf_leaf_3__00321_/X``, the leaf buffer ahead of ``word[19]``
     - 0.0711
     - 0.1257
   * - ``clock_port10965/X``, the root buffer, shared by every register
     - 0.6407
     - 0.6407

Only at the root does the credit cancel the spread. A budget against the mean would then need the mean less the
root's arrival as a number at each corner, on a buffer that the tree builder names anew in each layout.

Change
------

The slice's functional SDC gives the output delays against the clock edge, less the mean arrival that
``mean_clock_arrival`` returns: ``-max 6.25`` becomes ``6.25 - mean`` and ``-min 0.0`` becomes ``0.0 - mean``. No
clock path is then on the capture side, so both timers read the same required time. A session with both corners
takes the slow corner's mean for setup and the fast corner's for hold. Before the tree the mean is 0, as the
reference was the bare clock before. Inputs keep their reference register, on which both timers agree (within
0.012 ns on setup and 0.006 ns on hold over every input path). The shift mode's SDC is unchanged.

Sign-off's sdc check restates a delay against the mean arrival in either form, and the budgets are the same as
before at every corner:

.. list-table::
   :header-rows: 1

   * - corner
     - mean arrival
     - ``-max`` as written
     - ``-min`` as written
     - budget against the mean
   * - slow
     - 1.4283
     - 4.8217
     - -1.4283
     - [0.0, 6.25]
   * - typical
     - 0.8913
     - 5.3587
     - -0.8913
     - [0.0, 6.25]
   * - fast
     - 0.6034
     - 5.6466
     - -0.6034
     - [0.0, 6.25]

Results
-------

.. list-table::
   :header-rows: 1

   * - port
     - hold at fast, before, flow / sign-off
     - after
     - setup at slow, before, flow / sign-off
     - after
   * - ``scan_out[4]``
     - 0.0659 / 0.1262
     - 0.0904 / 0.0960
     - 0.5669 / 0.7771
     - 0.6535 / 0.6629
   * - ``scan_out[5]``
     - 0.0648 / 0.1250
     - 0.0892 / 0.0948
     - 0.5683 / 0.7785
     - 0.6549 / 0.6643
   * - ``ret_kernel[0]``
     - 0.0674 / 0.1276
     - 0.0918 / 0.0975
     - 0.5887 / 0.7987
     - 0.6753 / 0.6845
   * - ``ret_value[3]``
     - 0.0686 / 0.1289
     - 0.0931 / 0.0987
     - 0.5832 / 0.7933
     - 0.6698 / 0.6791

.. code-block:: text

   hold: largest difference -0.006 ns scan_out[6]
   timing-compare: PASS

Over all 54 output ports the pairs are now 0.0056 to 0.0058 ns apart on hold and 0.0091 to 0.0095 ns on setup.
That is the difference between the two helpers' means, fast 0.6091 against 0.6034 ns and slow 1.4190 against
1.4283 ns. In a session with both corners the layout tool reads the four ports as in the sessions of one corner
each (``scan_out[5]`` 0.0892 on hold at fast and 0.6549 on setup at slow). Hold at slow and setup at fast then read
about 0.81 ns better than with one corner (``scan_out[5]`` on hold at slow 1.1034 against 0.2935 ns). These are not
the binding checks: sign-off's worst output slack is 0.268 ns on hold at slow and 1.023 ns on setup at fast.

Sign-off's hold slack of the outputs fell by 0.030 ns at the fast corner (``scan_out[5]`` 0.1250 to 0.0948 ns) and
its setup slack by 0.114 ns at the slow one (``scan_out[7]`` 0.6257 to 0.5115 ns). Its worst hold slack is still
0.0869 ns at ``u_frame.write_held[1]``. On the same database and the changed SDC, ``signoff run --only
slack,sdc,clocks,constrained,exceptions`` passed every check, and so did the early run on ``6_place.def``.
Synthesis reads the SDC without warning (mean 0 before the tree), and the fast timing view written with the new
SDC is identical to one written with the old. ``make timing-compare-fails`` still fails on both of its cases.

Not checked
-----------

The slice was not laid out again with the new SDC, so the repairs that now see the outputs' own budgets were not
run. The typical corner and the shift mode were not compared. The flow check, the full sign-off and the top's flat
timing did not run.
