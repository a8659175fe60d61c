Hold at the fast corner: runs hold-01 to hold-06
=================================================

Sign-off judges hold at the slow and the fast corner, but both levels repaired hold at the slow corner alone, with
larger margins at the memories to cover the fast corner. Run top-10 signed off with +0.001 ns into ``A_DIN[63]``
of noise bank 1 at fast, and flat timing had +0.002 ns. We found why a larger memory margin had made the fast
corner worse in run top-08, and changed both flows to repair hold at both corners. All figures below are at the
1.1235 late derate of the current grade, including those of slice-12 and top-10, which we timed again.

Why a larger memory margin made fast worse
------------------------------------------

Runs hold-01 and hold-02 rerun top-10's flow from the clock tree, with the memories' hold margin at 0.1 and
0.2 ns. With 0.2 ns the flow ended at -0.156 ns of its own hold, and sign-off failed at fast into the detector
state's data pins:

.. code-block:: text

   hold-01  pass  hold/func/fast_1p32V_m40C  0.034596 ns, u_reg_core.wdata[13] to u_kernel_store.u_store.u_macro/A_DIN[45]
   hold-02  fail  hold/func/fast_1p32V_m40C  -0.010981 ns, u_detector.s3_state[15] to u_detector.u_state.u_macro/A_DIN[15]

In hold-01 the path to ``A_DIN[15]`` has three ``buf_1`` hold cells and +0.299 ns at slow, +0.110 ns at fast.
In hold-02 it has none. With the larger margin, hold repair at the tree met these pins by sizing the pin buffer
(``load_slew7124``) up to a ``dlygate4sd3_1`` instead of adding cells. At global route, setup repair sized it
back, hold repair sized it up again, and the second design repair, which ran after hold repair and sharpens the
edges into the memories, took it back to a ``buf_1`` for good. A trace of the global route stage, flow slack at
``A_DIN[15]`` and ``A_DIN[11]`` at slow with the margin in the uncertainty:

.. code-block:: text

   start                        load_slew7124 sg13g2_dlygate4sd3_1 +0.341   load_slew7123 sg13g2_dlygate4sd3_1 +0.332
   after setup repair           load_slew7124 sg13g2_buf_1        -0.152   load_slew7123 sg13g2_buf_1        -0.184
   after hold repair            load_slew7124 sg13g2_dlygate4sd3_1 +0.334   load_slew7123 sg13g2_dlygate4sd3_1 +0.302
   after second design repair   load_slew7124 sg13g2_buf_1        -0.154   load_slew7123 sg13g2_buf_1        -0.185

Nothing repairs hold after that stage. The pins kept +0.0005 ns at slow, where the memories' clock leads the
registers by about 0.3 ns, and missed at fast, where the lead is about 0.1 ns and the memory asks 0.38 ns. So
the margin did not make the fast corner worse by itself: it changed the kind of repair, and the design repair
that followed undid that kind.

Fix
---

- Both flows load the fast corner (cells at -40 C, memories at -55 C, the slice's own fast view at the top) from
  the clock tree on, in one session with the slow corner, and repair hold against both. The slice scales wire
  estimates and extracted capacitance by corner as sign-off does. Neither design has generated or forwarded
  clocks, so no clock latency mixes the corners. The tree is still balanced at the slow corner.
- The fast corner's late derate in the flow is the slow corner's 1.1235, which makes hold at fast a little
  more pessimistic than sign-off's 1.05.
- At the top's global route, hold repair now comes after the second design repair.
- The slice's views are each written in a session of their own, as before (fast clock-to-output 0.76 ns against
  1.87 ns at slow at ``ret_valid``). The view script now refuses a session with two corners.
- The shift mode needs no session of its own. At fast, on slice-12 and hold-01, every hold endpoint of shift is
  also one of func with the same slack in both levels, apart from the top's scan outputs and reset
  synchronizers, which have 0.385 ns and more.
- Margins, kept in the settings: 0.05 ns at registers and 0.1 ns at the memories at both corners, in place of
  0.03 and 0.25 ns (slice) and 0.08 and 0.1 ns (top) at slow alone.

Run hold-03 then failed sign-off's electrical check on one slew in the slice, 1.039 ns at ``rebuffer4797/A``
behind an ``o21ai_1``, which the global route had estimated under the limit. Global-route repair in the slice now
keeps 10% of the slew limit (hold-04).

Run hold-05 put the top on hold-04's views. It met hold at global route, but routing took 0.15 ns off the
kernel store's data pins at fast and left +0.009 ns at sign-off. The launching register's clock arrived 0.108 ns
earlier once extracted, on the upper nets of the top's ungated tree, while the memory's branch of trim buffers
moved by 0.005 ns:

.. code-block:: text

   global route   0.188  1.188 ^ clkbuf_0_clock_top_root6130/X    ...  1.440 ^ u_reg_core.wdata[14]/CLK   slack +0.149
   extracted      0.116  1.126 ^ clkbuf_0_clock_top_root6130/X    ...  1.332 ^ u_reg_core.wdata[14]/CLK   slack -0.002

The top's route stage now repairs hold once more on the extracted wires, which routes the cells that it adds
(hold-06, 284 hold cells).

Results
-------

Sign-off's slack and electrical checks (``--only slack,electrical``), worst of func and shift, and our flat
timing in func. Both checks pass at both levels after the change.

.. list-table::
   :header-rows: 1

   * - figure (ns)
     - before (slice-12, top-10)
     - after (hold-04, hold-06)
   * - slice setup, slow / typical / fast
     - 0.073 / 0.695 / 0.893
     - 0.106 / 0.654 / 0.874
   * - slice hold, slow / typical / fast
     - 0.164 / 0.135 / 0.054
     - 0.134 / 0.158 / 0.091
   * - top setup, slow / typical / fast
     - 0.482 / 2.070 / 2.620
     - 0.729 / 2.096 / 2.613
   * - top hold, slow / typical / fast
     - 0.132 / 0.081 / 0.001
     - 0.257 / 0.192 / 0.100
   * - flat setup, slow / fast
     - 0.074 / 2.608
     - 0.127 / 2.660
   * - flat hold, slow / fast
     - 0.096 / 0.002
     - 0.101 / 0.083
   * - flat skew at slow (at most 0.7)
     - 0.648
     - **0.799**
   * - cell area, slice / top (um2)
     - 672,591 / 405,758
     - 675,795 / 358,175

From the tree to the finished database the slice took under a minute (tree 14 s, global route 18 s, routing
8 s, finish 5 s, each view 3 s) and the top about 45 s. Sign-off's two checks took 92 s and 53 s.

Open and unchecked
------------------

- Flat skew at slow is 0.799 ns against 0.7 (registers 0.499 ns against their 0.4). The top's gated trees
  (equalizer, detector, kernel store) come out 0.15 to 0.18 ns later than its ungated tree once extracted,
  although the tree stage balanced them within 0.06 ns on placement wires, and the slices' trees are 0.37 ns
  longer than in slice-12. Run hold-01, top-10's flow on slice-12 with only the grade changed, already gave
  0.708 ns, so the tree is not reproduced by the present flow. The balance needs routed wires.
- With two corners loaded, the top's design repair at global route added 148 buffers on hold-01's tree, where
  one corner had added 4,948 on the same database (its own sharpening of nets over the blocks found 41 nets
  instead of 6,473). We have not found why. Sign-off's electrical check passes at every corner, and the top has
  4,100 fewer cells.
- Hold at slow rose at the top (0.257 ns), since the fast corner now sets the delay cells.
- No whole sign-off run was made on these databases, and the README's figures remain those of slice-12 and
  top-10.
