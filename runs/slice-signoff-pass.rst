Slice run 12: gate simulation mended in the bench, first SIGNOFF PASS
=====================================================================

Run slice-11 was OPEN on gate simulation alone. The workload stopped at the first clock edge (4 ns) on the
assertion "lag buffer overflow" in the top's return arbiter, from every random start, while the RTL bench passed.

Two causes, both in the bench and both from the random start state that gate simulation gives:

- The resets were low from time zero, so their nets never had a falling edge. A simulated asynchronous clear
  acts on that edge, and the registers kept their random values until the first clock edge, where the assertion
  sampled them. The resets now fall 50 ps after time zero.
- With that mended, two runs in five failed on the bench's own port checks at the first clock edge: reg_ack
  read as rising in reset, and frame_ready as high, both from the random start. The port checks now begin at the
  first clock edge in reset, and a rise of reg_ack needs a low seen first.

The design was not changed. The RTL bench with random starts passed 20 of 20 runs (four cases, five seeds)
before the sign-off run.

.. code-block:: text

   PASS  gatesim      2 of 2 items passed, 366 s
   SIGNOFF PASS spc_slice: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   figures: setup_slack_ns=0.098155 hold_slack_ns=0.054289 power_mw=42.606 synth_cells=27993

.. list-table::
   :header-rows: 1

   * - run
     - gatesim
     - verdict
   * - slice-11
     - 0 of 2, stops at 4 ns
     - SIGNOFF OPEN
   * - slice-12
     - 2 of 2
     - SIGNOFF PASS
