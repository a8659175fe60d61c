Slice runs 01 and 02: return ready budget
=========================================

The first placement of the slice at full size missed setup by 0.91 ns, with 222.7 ns of total negative slack.
Every failing endpoint was a return FIFO entry, and every path started at ``ret_ready``:

.. code-block:: text

   Startpoint: ret_ready (input port clocked by clk_core)
   Endpoint: u_return.entry[7][18]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk_core)
       6.250    6.250 v input external delay
       ...      8.116 ^ u_return.entry[7][18]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
      -0.914   slack (VIOLATED)

The FIFO builds the next value of each entry with and without a pop ahead of the ready input, so ``ret_ready``
only selects between them, but it does so in all 8 entries of 45 bits. The first SDC gave it the broadcast's
budget, 1.5625 ns inside the slice, which a select tree over 360 flops (14 cells on the worst path) cannot meet.

We gave ``ret_ready`` its own budget: the slice keeps 2.8125 ns for it (input delay 5.0 ns), and the top must
drive it from a register at its return arbiter. The RTL was left as it is.

.. list-table::
   :header-rows: 1

   * - run
     - ret_ready input delay
     - WNS (ns)
     - TNS (ns)
   * - slice-01
     - 6.25
     - -0.914
     - -222.69
   * - slice-02
     - 5.0
     - -0.206
     - -0.998

The worst path is still ``ret_ready`` to a FIFO entry. Timing is with ideal clocks, the banks' clock 0.3 ns early,
and placement parasitics only. The top's side of the budget is unchecked until the top is placed with the slice's
views.
