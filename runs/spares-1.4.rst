Spare cells and the metal revision
==================================

Release 1.4 adds groups of spare cells at both levels and the ``REVISION`` register at the top. These runs took
the new stage (``5_spares``) and the register through the flow to GDS. Each was judged at global route and then
through the final stage, the flow check and the spare check. Runs spares-01 to spares-04 had release 1.3's spare
flop, a plain sg13g2_dfrbp_1, which the review of the plan replaced by the chains' scan twin.

spares-01: the tie walk
-----------------------

The slice's stage placed 33 groups in under a second. The clock tree stage then stopped in the removal of buffer
trees behind tie cells:

.. code-block:: text

   Error: cts.tcl, 9 invalid command name "NULL": a call before this one found nothing

The walk started from every tie cell, the groups' spare tiehi among them, whose output is open, and it would have
taken the spare inverters and buffer, whose inputs sit on their group's tie, for a buffer tree and removed them.
The walk now passes over kept (don't-touch) cells and never starts from a kept tie. The tie script was also
missing from the inputs of the three stages that source it, so a change to it had not rerun them.

spares-02: the clock figures
----------------------------

The clock tree stage stopped again, in the slice's clock figures:

.. code-block:: text

   Error: cts.tcl, 109 no arrival of clk_core at spare_0_dfrbp_1_0/CLK

The figures took every register's clock pin, and a spare flop's clock is tied low. They now take the registers of
``clk_core``.

spares-03: both levels to GDS
-----------------------------

Both levels ran through the final stage. The slice kept 33 groups, the top placed 67 (33 in T, 12 in the leg beside
the notch, 11 in each channel between slices). Every spare survived repair with its master. The landing checks
failed on one line at each level:

.. code-block:: text

   Warning: There are 33 unclocked register/latch pins.
     spare_0_dfrbp_1_0/CLK

The landing checks now pass an unclocked pin only where it is a spare flop's clock and a tie cell drives it.
T's utilization after placement was 0.689 and the slice's 0.680, over the band's 0.68, so the bounds took the
spares' share (see the plan's section on release 1.4).

The base-layer digest of the top's GDS showed that 194 of its 300 cells held their shapes two or three times: each
cell read again from the slice's or a memory's file had its shapes added to the earlier copy. The GDS merge now
lets a later copy take the earlier one's place, which brought the top's Activ from 29,477,344 shapes to
10,221,583, with the slice inside the top equal to the slice's own GDS on every base layer.

spares-04: the slice's output constraints
-----------------------------------------

With the slice's output budgets given as numbers against the clock edge (record of the output budgets), the whole
slice ran again. A sign-off run of the slice passed every check but the record, whose wire length was 4.6% over
release 1.3's (2.34 against 2.24 m), which a recording run renews:

.. code-block:: text

   SIGNOFF FAIL spc_slice (not signed off): 29 passed; failed: record
   fail wire_length_um: 2.34e+06, recorded as 2.2362e+06 (within 4.47e+04)

spares-05: the revision register
--------------------------------

With ``REVISION`` in the RTL the top's synthesis kept all 16 tie cells, and the spare stage fixes them side by side
in T's row nearest the register port's pins, at (1,657.44, 7.56). The equivalence of the top's final netlist and
the scan flush passed. The top's floorplan, which derives T's width from its cells, gave one site more:

.. code-block:: text

   top_region_um 1042.08 x 854.28
   die_um 4291.68 x 2653.56

T now keeps release 1.3's width of 1,041.60 um as a setting, and the stage stops if a kept width would leave T
under 60%. T is at 0.601.

spares-06: the kept layouts
---------------------------

After the review the spare flop is an sg13g2_sdfrbpq_1 with its scan pins tied, and the chain stitching passes
over kept flops. The scan flush counted the netlist's scan flops with the spares and failed until it left them
out:

.. code-block:: text

   spc_slice: the chains hold 2147 flops, the netlists 2180

.. list-table::
   :header-rows: 1

   * - figure
     - slice
     - top
   * - groups
     - 33
     - 67
   * - greatest distance from a cell to a group
     - 118.41 um (bound 150)
     - 119.13 um (bound 150)
   * - placed utilization
     - 0.681 (bound 0.689)
     - T 0.690 (bound 0.696)
   * - global route: edges over the reduced share, short of tracks
     - 632, 0
     - 1, 0
   * - flow's final slack, setup and hold
     - 0.012 ns, 0.073 ns
     - 0.657 ns, 0.049 ns
   * - chains
     - 268 to 269, 2,147 flops
     - 2,300 flops at the top
   * - equivalence of the final netlist, scan flush
     - pass, pass
     - pass, pass

The slice's setup slack in the flow moved between 0.012 and 0.179 ns over spares-03 to spares-06 with the
placement, never negative. Sign-off's judgement of the kept layouts is in the record of release 1.4.

Not checked here
----------------

- A metal fix itself. No spare was wired into the logic in these runs.
- The leaves within reach of each placed group. The plan's leaf figures were taken on release 1.3's layout from
  lattice points.
