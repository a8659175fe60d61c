Top routing: the memory column and the channel beside S1
========================================================

The first global route of the top overflowed, and the repair that followed it added 35,606 buffers before we
stopped it. Its worst path had a 0.32 pF net from a ``nand2`` at (2598, 730) to its load at (2596, 378):

::

    0.320    1.566    1.258    6.347 v _11945_/Y (sg13g2_nand2_2)
    0.631    1.737    1.015    7.880 ^ _11947_/X (sg13g2_and2_2)
    first_route_wns -3.205

Both ends lay in T, above and below the noise bank and the kernel store, 350 um apart. The memories block Metal1
to Metal4, and Metal5 runs across, so no upright wire crosses a memory. The placement put the four memories flush
against S1, and the only upright way between T's north and south halves was the strip west of them, some 800 um
away. The same wall stood in front of S1's pins, which face T on Metal3 and Metal5 over 360 um of height.

We moved the memory column west and left a channel of rows between it and S1. Global placement sees only
wire length, so it still spreads cones over both halves; the channel gives their upright wires a way through.
The channel's width was then set at global route, each try from placement on (overflow is the count of tracks
over the adjusted capacity after the last global route; none of them lacked real tracks):

.. list-table::
   :header-rows: 1

   * - channel beside S1 (um)
     - layer adjustments (Metal2 to Metal5)
     - overflow (tracks)
     - where
   * - 0
     - 0.5 0.4 0.15 0.15
     - 23,844 at the first route
     - everywhere between T's halves
   * - 60
     - 0.3 0.2 0.1 0.1
     - 828
     - channel beside S1
   * - 100
     - 0.2 0.1 0.05 0.05
     - 55
     - kernel store's south-east corner
   * - 140
     - 0.2 0.1 0.05 0.05
     - 289
     - the narrower west channel
   * - 110 / 120 / 130
     - 0.1 0.1 0.05 0.05
     - 5 / 2 / 0
     - kernel store's south-east corner
   * - 130
     - 0.05 on every layer
     - 0, both routes
     - nowhere

We kept 130 um, and 0.05 on every layer, since one track stayed over at 0.1 after a later change to the tree.
Repair on the global routes leaves a few edges over capacity where it adds cells, which a last global route from
scratch clears, so the stage now ends with one.

Detailed routing then left four shorts, each a Metal1 rail of the channel rows between two slices lying half on a
slice's north or south edge. The rows that touch a slice's edge are now cut, and detailed routing ends with no
violation.

Sign-off's electrical check then failed on slews of up to 3.2 ns at scan enables, reset pins of registers without
a reset, and the test-mode muxes. scan_en and test_mode are held by case analysis, which the repair skipped, and
shared tie cells were buffered across the memories with small cells. Repair now takes the case-held ports, each
tie load gets its own tie cell, and repair on the global routes keeps 30% of each slew limit in hand.

.. list-table::
   :header-rows: 1

   * - run
     - global route overflow
     - router violations
     - antenna violations
     - WNS / hold at slow, extracted (ns)
     - sign-off slew misses
   * - memories flush against S1
     - 23,844 tracks, stopped
     - not reached
     - not reached
     - -3.205 / -0.332 at the first route
     - not reached
   * - channel 100 um, rows cut at slices
     - 275
     - 0
     - 0
     - 0.802 / -0.013
     - 71 (test_mode, scan_en)
   * - final flow, channel 130 um
     - 0
     - 0
     - 0
     - 0.568 / 0.096
     - 0

The notch-side channel, reviewed as finding B1, carries 264 global routes across its mouth against 400 upright
tracks on Metal2 and Metal4 (133 of 200 and 131 of 200), a congestion of 0.66. The runs above gave between 0.50 and 0.67 as
the flow changed, so the channel stays at about two thirds of its tracks.

Not checked here: the antenna ratios behind the slices' pins, which their views do not carry; diodes stand
beside each of them instead (614 in the final run).
