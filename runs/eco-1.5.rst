Release 1.5 ECO: runs eco-01 to eco-05
======================================

Release 1.5's change is made by ``eco/metal.tcl`` on release 1.4's routed and filled top as make rebuilds it
(routed DEF SHA-256 ``2a93e55a5a67cd42e392a7c7b4e8fdf2b59dc219aa85265eb2284c53ed9b3615``, the same as release 1.4's
record). Every run makes the same three edits of the plan (group 23's XOR and AOI, and ``METAL`` bit 0 on its tiehi)
and differs only in how the touched nets are routed. Each run takes under a minute.

First route (eco-01)
--------------------

The 11 touched nets were routed again from scratch on the top's signal layers. The router's first pass left 5
violations, the second none, and there was no antenna violation. Sign-off's frozen check counted 15 nets rerouted:
the 11 and four that no edit touches.

.. code-block:: text

   fail layer/Metal2: 13 changes: _00867_ (Via1_YY new at 2585.76 504.84), _00876_ (Via2_YX new at 2586.72 502.32) ...
   pass clock_tree: 0 changes
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=15

The failures above came from our first [frozen] table, which listed Metal1 to Metal5 under ``layers``. That key
names the layers that must not change, so the table now lists TopVia1, TopMetal1, TopVia2 and TopMetal2, and the
plan names Metal1 to Metal5 and Via1 to Via4 as the layers that may change. With it, frozen passed 11 of 11 items.
A sign-off run of eco-01 without the function group passed every check that it ran, DRC and LVS included, with
setup slack 0 past the borrowing latches and hold slack 0.054 ns.

Of the four other nets, ``reg_wdata[23]`` (its Metal2 wire crosses the tiehi's pin) and ``u_equalizer.s2_bank``
(beside group 23) were moved to make way. ``reg_wdata[17]`` and a jog of the clock trunk net
``clock_top_common5295`` on Metal4, 750 um from the nearest edit, were redrawn although nothing needed their
place:

.. code-block:: text

   1.4:  NEW Metal4 ( 1733760 696495 ) ( * 799260 )      NEW Metal4 ( 1733760 696360 ) ( 1734120 * )
   eco:  NEW Metal4 ( 1734240 696360 ) ( * 698460 )      NEW Metal4 ( 1733760 698460 ) ( 1734240 * )

Every layer of the GDS was digested against release 1.4's: Metal1 to Metal5 and Via1 to Via4 changed, the other
31 layers did not.

Lower layers only (eco-02, eco-03)
----------------------------------

We tried to keep the masks above Metal3. Setting the session's routing layers to Metal2 and Metal3 (eco-02) made
the router's check count every wire above Metal3 as a fault (90,171) and the extraction read them wrong
(-1.135 ns), so that is not a way. Holding only the touched nets to Metal2 and Metal3 by their own layer range
(eco-03) routed cleanly, with 17 nets rerouted, but Metal4, Metal5, Via3 and Via4 still changed, since the old
wires of ``net5103`` (Metal4) and of the bit's net (Metal4 and Metal5) go with the nets. A run that also kept the
wire of each net that only gains a pin gained nothing: the router routed those nets anew as a whole (``net5103``
came out on Metal2 and Metal3 under the same layer range, its Metal4 wire gone). Both were dropped, and the touched nets keep the top's signal
layers.

Put back (eco-04, eco-05)
-------------------------

The stage now keeps the wire of every other net before the route, and afterwards gives each net that the router
changed its release 1.4 wire back, one at a time, keeping it wherever the router's check stays clean. Put back
together, the trunk jog and ``reg_wdata[17]`` were clean, and ``reg_wdata[23]`` and ``s2_bank`` gave a short and a
spacing fault with the new wires:

.. code-block:: text

   eco: redrawn nets put back 2: reg_wdata[17] clock_top_common5295
   eco: nets moved to make way 2: reg_wdata[23] u_equalizer.s2_bank
   nets_routed_again 11   router_violations 0   antenna_violations 0

So 13 nets change and no clock net does. eco-05 is eco-04 with the read mux's gate added to the report of changed
paths; its DEF is byte-identical. The changed paths, on the flow's extraction with the grade's derate:

.. code-block:: text

   path                     corner    setup     hold
   seed_clear_next          slow      2.615    1.035      (release 1.4: 3.445, 0.775)
   seed_clear_next          fast      5.784    0.368
   seeded_to_datapath       slow      1.153    0.931      (release 1.4: 1.383, 1.135)
   seeded_to_datapath       fast      5.218    0.347
   seed_clear_to_datapath   slow      2.308    0.931
   revision_read_mux        slow      3.357    1.041      (unchanged)

Our layout checks on eco-05's layout with eco-01's sign-off parasitics passed: flat setup 0.012 ns past the
borrowing latches, flat hold 0.137 ns at slow and 0.054 ns at fast, skew 0.554 ns, clock pin slew 0.405 ns, IR
0.132% and 0.116%, TopMetal2 spacing, trunks (143 top nets, 786 shapes, none under double width or spacing) and
the L's area. The release run gives them on the final sign-off.
