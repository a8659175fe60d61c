Slice runs 10 and 11: first full sign-off of the routed slice
=============================================================

The slice now runs from placement through the clock tree, global route, detailed route and the final stage
(fill, supplies, checks, GDS) in under a minute after synthesis. These runs start from the RTL with the return
FIFO on pointers, whose placement met setup by 0.205 ns, so the ``ret_ready`` path of slice-06 is gone.

Clock tree
----------

The tree is built to 0.2 ns at the registers at the slow corner and to Liberty's fanout limit of 8. The banks'
clock pins are given a negative pin latency of 0.3 ns before the tree, which the tree builder turns into a
shorter branch. The nets from ``clk_core`` to the 68 clock gates (30 nets) carry the grade's trunk rule on
Metal4 and Metal5. In the routed DEF they hold 5,973 um of wire on those layers and 24 um of pin access on
Metal2 and Metal3.

.. list-table::
   :header-rows: 1

   * - figure, routed
     - slow
     - typical
     - fast
   * - register latency, mean (ns)
     - 1.62
     - 0.99
     - 0.65
   * - register skew, midway arrivals (ns)
     - 0.235
     - 0.146
     - 0.093
   * - bank clock lead over the mean (ns)
     - 0.31 to 0.36
     - 0.19 to 0.22
     - 0.12 to 0.14
   * - worst slew in the tree (ns)
     - 0.272
     - 0.164
     - 0.100

Latency is sign-off's. Skew, lead and slew come from the view sessions, one corner each, without a driver on
the clock port. Sign-off's worst register clock pin at typical is 116.8 ps against 150.

Hold
----

In slice-10 hold into the banks was repaired to 0.1 ns past the clock's own uncertainty at the slow corner,
which left 0.047 ns at the fast corner on ``A_DIN[54]`` of bank 2. The banks' margin at slow went to 0.25 ns
in slice-11, which gives 0.12 ns at the fast corner and 0.39 ns at slow. Hold repair added 627 cells in all
(381 in the tree stage, 246 at global route), of which 321 are one-drive buffers and 306 delay cells, and 249
drive bank pins directly. The plan's figure was about one delay cell a bank data pin, some 300 a slice.

Global route
------------

With capacity cut by 0.65 on Metal2, 0.5 on Metal3 and 0.15 on Metal4 and Metal5, the final incremental
route left 388 tracks on 345 gcell edges over the cut capacity and none over the real track count (the first
route of the stage: 975 tracks on 933 edges). The tightest place is in pipe 1's window select, at 104% of
what detailed routing can fill, and 0.1% of the die is over 100%. The placement alone, before the tree, was
at 129 tracks. Detailed routing closed with no violation in 3 s of wall time.

Sign-off
--------

.. code-block:: text

   SIGNOFF OPEN spc_slice (not signed off): 27 passed; open: gatesim
   figures: setup_slack_ns=0.098155 hold_slack_ns=0.054289 cell_area_um2=6.7259e+05

.. list-table::
   :header-rows: 1

   * - run
     - setup at slow (ns)
     - hold at fast (ns)
     - verdict
     - failed
   * - slice-10
     - +0.114
     - +0.047
     - FAIL
     - structure (``test_mode`` unread), power, ir, drc and lvs rows in pending that no longer failed, gatesim, mutants
   * - slice-11
     - +0.098
     - +0.054
     - OPEN
     - gatesim (pending)

The worst setup path is the 512x64 read of bank 2 into its capture register: the bank's clock pin is reached
at 1.356 ns, the read takes 7.257 ns with the grade's derate, and the capture register's clock comes at
1.415 ns, which leaves 0.098 ns. TNS is 0 at every corner and in both modes, and DRC, LVS, antennas, routing,
IR drop (0.04%) and power pass. Mutants passed once the bench was improved (90% and 95%), so their row left
pending. The slice's ``test_mode`` port is read by nothing, and is listed under ``[[allow]]`` with its
reason.

Grade checks
------------

The project's trunk and current density scripts were run by hand on the slice alone. Every one of the 30 trunk
nets is routed, with no segment off Metal4 and Metal5 beyond 2 um of a pin, none under double width and no
place under double spacing. The worst grid current density is 0.215 of the grade's limit, on Metal1 (0.129 mA
a um against 0.6), and every via layer is under 0.021 of its limit.

Not checked
-----------

- The kit's extra DRC rules, left out as the configuration allows over 10,000 cells, and density.
- Gate-level simulation stops at 4 ns on the top's lag buffer assertion, on the synthesized netlist too, so
  no gate-level run of the routed slice has passed yet.
- Skew and clock slew across the hierarchy, which need the top's routed database.
