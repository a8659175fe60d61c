Current density of the slice, release 1.3 against 1.4
=====================================================

Release 1.3's grade report gave the slice's worst current density as 0.403 of the grade's limit and release 1.4's
as 0.205, both on Metal1, although the grid is the same and the slice's power moved by 1% (29.16 against
29.51 mW). We compared the two worst shapes and every input of the check, and ran ``scripts/current_density.tcl``
again on both releases' sign-off runs, as it stood and after the fix below. No stage and no sign-off run was
repeated.

The inputs agree. Both runs of sign-off's ir check feed each net from the same 27 TopMetal1 straps, with the same
layer resistances, at 1.2 V. Both current files give amperes between node coordinates in um, and the check read
every row of both (201,310 and 197,160 segments in release 1.3, 202,079 and 198,124 in release 1.4). It judged the
same nets and layers in both. The current that leaves the rails through Via1 is 12.73 mA in release 1.3 and
13.02 mA in release 1.4, of 24.30 and 24.59 mA on each net. The check script, the grid script and the grid settings
did not change between the two commits. What did change is the placement, and with it the clock tree, because
release 1.4 adds the spare groups.

Cause
-----

Both worst shapes are cells' supply pin fingers (0.26 um wide), not the grid's rail (0.44 um). The solver joins
each cell's supply pin to the rail at nodes on its fingers, and the rail's current from one cell to the next
passes through those nodes. The cells at the worst places draw a small part of what their fingers carried:

.. list-table::
   :header-rows: 1

   * - release
     - worst segment (VSS, Metal1, um)
     - current
     - metal the check took
     - cell at the finger and its own current
   * - 1.3
     - (1584.510, 385.855) to (1584.670, 385.235)
     - 62.90 uA
     - 0.26 um, the narrower of two fingers, of ``u_return.g_slot[1].lanes[3][34]`` and ``rebuffer844``, that
       no one shape holds
     - ``rebuffer844`` (``sg13g2_buf_8``), under 0.001 uA
   * - 1.4
     - (1401.755, 475.907) to (1401.905, 476.280)
     - 32.00 uA
     - 0.26 um, the finger of ``clkbuf_leaf_7__00306_``
     - ``clkbuf_leaf_7__00306_`` (``sg13g2_buf_2``), 5.5 uA

In release 1.3 the 62.90 uA is the clock port buffer's current. ``clock_port10965`` (``sg13g2_buf_16``, 75.1 uW,
62.6 uA) sits at the slice's east edge, 22 um east of the last via stack (x = 1580.28 um), so its current runs west
along one VSS rail to that stack. Where two cells meet at x = 1585.44 um the solver's rail path runs through the
fingers, and the instance voltages step from 428 and 419 uV east of it to 342 uV west of it. In release 1.4 the port
buffer (``clock_port10656``) drives three tree buffers instead of six and draws 49.6 uW. Its current (41.3 uA)
divides between the same stack (20.7 uA) and the rail further west (20.9 uA), and the segments that carry it lie
on the rail. The largest rail
current of release 1.4 is 51.45 uA on VDD at (651.42, 419.58) um, beside ``clkbuf_5_11_0_clock_port10648``
(32.1 uW) and a via stack. It lies on the rail, so the check took 0.44 um and ranked it below the 32 uA finger.
Spare group 15 is placed in the row above it, on another rail, and its cells draw leakage only.

So the halving came from which junction happened to put its current through a finger: 62.90 uA at 0.26 um in
release 1.3, 32.00 uA at 0.26 um in release 1.4. It is not a change in the grid's load.

Fix
---

The check keeps the pins of cells and macros as shapes in which segments are found, but it now marks each box as
the grid's own or an instance's pin. A same-layer segment that only pins hold, and whose span overlaps a grid wire
of its layer, is judged at that wire's narrow side where this is wider than the pin. A cell's own pin metal is the
library's, and the grade's rule is for the grid. Segments that grid shapes hold, vias and pins away from the grid
are judged as before. The segments line now counts the segments that took a grid width:

.. code-block:: text

   PASS spc_slice/segments/VSS 197160 of 197160 segments found in the layout, 28976 of them on pins across the grid
   PASS spc_slice/density/Metal1 worst 0.238 of the limit, 0.143 mA/um against 0.6, at VSS (1584.5100, 385.8550)
   PASS spc_slice/segments/VDD 202079 of 202079 segments found in the layout, 33384 of them on pins across the grid
   PASS spc_slice/density/Metal1 worst 0.195 of the limit, 0.1169 mA/um against 0.6, at VDD (651.4200, 419.5800)

We ran the check on each release's sign-off runs with the settings of ``current_env`` and one thread. Every other
layer's line is the same as before:

.. list-table::
   :header-rows: 1

   * - level, release
     - before (share of the grade's limit)
     - after
     - worst shape after
   * - slice 1.3
     - 0.403 (0.2419 mA/um)
     - 0.238 (0.1430 mA/um)
     - VSS, the same fingers at (1584.51, 385.86), 62.90 uA
   * - slice 1.4
     - 0.205 (0.1231 mA/um)
     - 0.195 (0.1169 mA/um)
     - VDD rail at (651.42, 419.58), 51.45 uA
   * - top 1.3
     - 0.369 (0.2211 mA/um)
     - 0.369 (0.2211 mA/um)
     - VDD rail at (2158.41, 313.74), 97.29 uA
   * - top 1.4
     - 0.347 (0.2081 mA/um)
     - 0.299 (0.1794 mA/um)
     - VSS at (2091.47, 302.40)

The top's release 1.4 figure was also a finger (54.10 uA at (2065.135, 313.740) um). What is left between the
slice's two releases (0.238 against 0.195) is the port buffer's current at the east edge.

``make current-density-fails``, with ``SLICE_SIGNED`` pointed at each release, still fails on twenty times the slice's currents of either release, at 3.898
(release 1.4) and 4.765 (release 1.3) of the limit on Metal1.

Not checked
-----------

- How the solver joins a pin to the rail is read from its currents and the instance voltages. We did not read it in
  the solver's documentation.
- The figures in the README and the integration notes are still release 1.4's report (0.205 and 0.347).
- The fingers' own current density, as cell metal, is not judged by any of our checks.
