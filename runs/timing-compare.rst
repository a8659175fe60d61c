Flow timing against sign-off
============================

In release 1.1 the flow read the setup paths into ``u_reg_core.read_data`` at the top about 0.35 ns better than
sign-off did, and a repair margin held them. We traced the difference on release 1.1's routed databases, mended
the flow, rebuilt both levels from the current sources with 4 threads (runs timing-slice-01 and timing-top-01) and
compared the flow's routed slack with sign-off's. The tables hold sign-off's 50 worst setup endpoints at the slow
corner and its 50 worst hold endpoints at the fast corner, in the functional mode. Latches that borrow are left
out, since both tools put them at zero slack.

Cause
-----

Both tools read the same layout, SDC, grade script and Liberty. With sign-off's own SPEF read into the flow's
session, the release top's 50 worst setup slacks agreed to 0.001 ns, so the difference lay in the flow's wires.
We found three faults there:

- Cut resistance. The platform's RC script sets every cut to a tenth of the technology LEF's resistance
  (``set_layer_rc -via Via1 -resistance 2.0E-3``, 2 ohm against the LEF's 20), and the database keeps that value
  for every later estimate and extraction. Sign-off takes the LEF's. The flow's resistance per net was 0.26 of
  sign-off's (median over 8,665 nets of the release top), and the wire delays about half.
- Capacitance scale at the top. Sign-off scales the extracted capacitance by 1.12 at the slow corner and 0.88 at
  the fast one. The slice's flow did the same, but the top's extracted at the nominal value for both corners.
- Extractor. With the two above mended, the layout tool's extraction still read short nets heavier than
  OpenROAD's extractor, which sign-off runs on the same rules: by 12% (median) on nets under 3 fF and 4% under
  10 fF. That took 0.05 to 0.11 ns from the equalizer's 25-stage paths.

The release top's worst read path, ``u_reg_core.addr[0]`` to ``read_data[25]``, in the flow's finish timing and
in sign-off's:

.. code-block:: text

   flow      1  0.1632  0.2707  0.4143   7.7906 ^ rebuffer3286/X (sg13g2_buf_4)
                        0.2778  0.0364   7.8270 ^ _13706_/A (sg13g2_nand3_1)
   sign-off  1  0.1854  0.3073  0.4204   8.0262 ^ rebuffer3286/X (sg13g2_buf_4)
                        0.3312  0.0695   8.0957 ^ _13706_/A (sg13g2_nand3_1)
   flow      10.0595 data arrival time   0.4045 slack (MET)
   sign-off  10.4918 data arrival time   0.0562 slack (MET)

The capacitance differs by the missing 1.12, and the wire delay by the missing cut resistance. On the same
release top, the mended flow reads this path at 0.057 ns, and sign-off's 50 worst setup endpoints within
0.007 ns of sign-off's.

Fix
---

- ``flow/common/open.tcl`` puts the technology LEF's cut resistances back after the platform's RC script.
- ``flow/common/wires.tcl`` (moved from ``flow/slice``) extracts the routed wires with OpenROAD's extractor from
  the stage's DEF (``flow/common/extract.tcl``: the kit's rules, their first model, the LEF's cut resistances) and
  scales a copy for each corner as before. The layout tool's extraction stands in only where OpenROAD's stops at a
  short, as on the flow check's fault case.
- The top takes the corner scale from the tree on (``TOP_WIRES``) and the shared extraction in its route and
  finish stages and in its flow check.
- The finish stage of each level writes every endpoint's slack to ``reports/finish_endpoints.rpt``.
  ``make timing-compare-slice`` and ``make timing-compare-top`` run sign-off's slack check into
  ``build/signoff/LEVEL.compare``, print the two tables and fail on a pair more than 0.05 ns apart or on a report
  that can't be read. ``make timing-compare-fails`` shows the check failing on a pair moved by 0.1 ns and on a
  sign-off report cut short.

Results
-------

Largest difference (flow less sign-off) over each table of 50 pairs:

.. list-table::
   :header-rows: 1

   * - table
     - release 1.1, old flow
     - rebuilt, mended flow
   * - slice setup (slow)
     - -0.031 ns, none over
     - -0.000 ns, none over
   * - slice hold (fast)
     - -0.028 ns, none over
     - -0.034 ns, none over
   * - top setup (slow)
     - +0.599 ns, 37 over
     - +0.062 ns, 34 over (all from ``event_ready``); 0.015 ns for the other 16
   * - top hold (fast)
     - +0.019 ns, none over
     - -0.039 ns, none over
   * - ``read_data[25]`` setup, flow / sign-off
     - 0.405 / 0.056 ns
     - 1.002 / 1.003 ns

The slice's old figures were close only because two faults cancelled: the cut resistance made the flow
optimistic and its extractor made it pessimistic. Sign-off's slack check passed on both rebuilt levels (slice hold
0.108 ns, top hold 0.096 ns). The rebuilt slice's worst flop reads +0.195 ns in sign-off (+0.075 in release 1.1),
and the top's paths into ``read_data`` +0.823 ns and more, since the repairs now see the real wires.

Pairs left apart
----------------

All 34 pairs over the limit at the top start at ``event_ready``, and the flow reads each 0.061 ns better. The
input's budget counts from a reference register that sign-off's SDC helper picks near the mean clock arrival. In
the layout tool the helper counts only edge-triggered registers, and in sign-off the event buffer's latches too,
so the two pick different registers. The layout tool picks the same one with one corner loaded.

.. code-block:: text

   flow      0.0997  0.0016   3.3532 ^ u_reg_core.state_request$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
                     3.9000   7.2532 ^ input external delay
   sign-off  0.0580  0.0025   3.4141 ^ u_event_fifo.entry[10][1]$_DLATCH_P_/GATE (sg13g2_dlhq_1)
                     3.9000   7.3141 ^ input external delay

The same choice makes the slice's outputs 0.19 ns pessimistic in the flow (``ret_value[15]`` +0.167 ns against
+0.356 ns), outside the 50 worst. It sets the slice flow's reported WNS. The top's pairs stand in
``signoff/pending`` as ``timing_compare_top``.

The flow is 0.02 to 0.04 ns pessimistic on hold at both levels. It times both corners in one session, so the
grade's late cell derate of the slow corner (1.05 x 1.07) also reaches the fast corner's capture clock, where
sign-off takes 1.05 (``clock_trunk5545/X`` 0.0557 ns launching, 0.0658 ns capturing at the fast corner). This is
within the limit and on the safe side, and we left it.

Not checked
-----------

The typical corner and the shift mode were not compared. The route stage's repair still extracts with the layout
tool's own engine at nominal capacitance. Only sign-off's slack check ran on the rebuilt databases, and no GDS was
made. The comparison is not part of CI. A level's flow took 2.5 to 3 minutes from synthesis to finish with
4 threads, and each comparison 1 to 2 minutes, most of it sign-off's slack check.
