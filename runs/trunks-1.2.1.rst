Clock trunks for release 1.2.1
==============================

Release 1.2 signed off at both levels, but our trunk check failed once at each level: in the slice a 0.15 um end
of single-width Metal5 at a jog of the root trunk, at the top a 0.89 um wrong-way Metal5 jog on a gate trunk. The
record of release 1.2's trunk runs shows such segments in a different place with every change of the slice's views
or of the top's tree. This record gives the cause, the method that release 1.2.1 builds its trunks with, and the
runs that show it beyond release 1.2's own layout. Trunk figures are those of ``make trunk-check``; each run below went
through the route stage with the flow of commit 6bcb341 unless it says otherwise.

Cause
-----

The router writes every segment of a net as a path of its own. Reading the trunk nets' wires back path by path
shows that the narrow shapes are whole paths written without the net's rule, which the DEF gives as ``TAPER``.
In release 1.2's slice the root trunk jogs from Metal5 down to Metal4 and up again, and the second Via4 and the
0.15 um of Metal5 beside it are tapered:

.. code-block:: text

   NEW Metal5 ( 1552470 367500 ) ( 1604160 * )
   NEW Metal5 TAPER ( 1552320 367500 ) ( 1552470 * )
   NEW Metal4 TAPER ( 1552320 367500 ) ( * 367510 )
   NEW Metal4 TAPER ( 1552320 367500 ) Via4_YX

The VDD via stack at (1550.28, 366.66) has a Metal5 landing pad 0.47 um away, and the flow covers each such pad
with an obstruction one spacing wider while it routes, so that the trunk keeps double spacing from it. At the top
the 0.89 um jog on ``clock_gate_root5296`` is a tapered wrong-way Metal5 path beside a VSS pad. The router tapers a
trunk where the full width would come within its spacing of such a cover, or of another wire, at the moment it
routes that place, and its own setting against tapering is documented as one that routing does not keep to. The
repairs after the route reroute some trunk nets (one to three nets in the runs below), which is why the places
move from run to run. Widening the tapered path to the rule's width afterwards mostly fits: in release 1.2's two
places the full-width metal keeps more than double spacing from everything on its layer.

A second kind of fault showed once the top's tree changed: off-layer wire at a pin. The top's trims stand in
chains, and after legalizing, three trims' pins sat within about 1.5 um of each other, with two other trunk nets'
wide wires over one of them. The router reached that pin on Metal2 and Metal3 for 2.4 um, past the check's 2 um
of pin access (an earlier form of the stage, with widening only, on release 1.2.1's first slice views):

.. code-block:: text

   FAIL spc_top/trunk/layers 2 segments off Metal4 Metal5, 1179 within 2.0 um of a pin left out
       clock_gate_group5299: 0.960 um on Metal3 at (2671.580, 280.460)
       clock_gate_group5299: 1.560 um on Metal2 at (2672.540, 278.900)

Method
------

- **Widening in the route stage** (``flow/common/trunks.tcl``). After the detailed route, each narrow trunk shape
  away from the pins is matched to its tapered path, and the path is written again with the net's rule where the
  metal at the rule's width and end extension keeps double spacing from every shape of other nets, the supply,
  pins and obstructions on its layer. The router's DRC check follows at the end of the stage, and sign-off's DRC
  on the GDS.
- **Blocked reroute** where there is no room. A net with a narrow shape left, or with wire off the trunk layers, is
  routed again with the trunk nets beside it, and each place that had no room is blocked on its layer, a rule's
  width around it, so that the router takes the net elsewhere. Blocks stay until the end of the stage, and the
  widening runs again, for at most three rounds.
- **Twice a stage.** This runs on the detailed route, where there is most room, and again after the repairs. The
  report ``reports/route_trunks.rpt`` lists every segment widened or left and every net routed again, and the route
  summary counts them (``trunk_widened``, ``trunk_left``, ``trunk_nets_moved_by_repairs``).
- **Room at the top's trims.** Every cell of the top's hand-built trunk keeps two free sites (0.96 um) on both sides
  when the tree's stage legalizes it, so that the trunk rule's wires reach each trim's pin on Metal4 and Metal5.
- **One written rule of pin access.** Which shapes are pin access is now a procedure of the grade script, which the
  trunk check and the route stage both read. The check's verdicts and report on release 1.2's databases are line
  for line those of before.

The check itself, its rule, scope and faulty inputs are as they were. A new faulty input,
``tests/cases/layout/trunk_taper.tcl``, tapers two long Metal5 trunk segments of the routed slice and puts an
obstruction 0.3 um beside the second. The stage's widening must widen the first and find no room for the second,
and the trunk check must then fail on the second alone (``make trunk-widen-fails``).

What did not work
-----------------

- Routing the trunk nets first (``-first_nets``) in the detailed route gave a byte-identical slice, with the same
  tapered end.
- Holding the trunk nets under ``set_dont_touch`` through the repairs: the repairs still routed three of them
  again. A route of the trunk nets alone, with every other net under ``set_dont_touch``, routed every net.
- Metal of the rule's width shifted off the centre line as a patch, where the centred metal had no room: the
  router's check reported a loose patch on one of two. The blocked reroute replaced it.
- A reroute of the net alone, or with the trunk nets beside it (within 3 um), gave the same wire three times over
  at the top's trims, which the cells' padding cured, and moved the taper between two places beside supply vias
  in the slice until the blocks were kept from round to round.

Runs on changed layouts
-----------------------

Each layout below is one that the flow produces for a reason other than release 1.2.1 itself. The top's runs take
the slices' views as given (``TOP_SLICE_LEF``, ``TOP_SLICE_LIB``, ``TOP_SLICE_FAST_LIB``).

.. list-table::
   :header-rows: 1

   * - run
     - layout
     - trunk stage
     - trunk check
   * - trunk-01
     - top placed against release 1.1's slice views
     - 2 segments widened (1 after the repairs, which routed 1 trunk net again), none left
     - PASS, 158 nets, 710 shapes
   * - trunk-02
     - top placed against release 1.2's slice views, the layout that failed in release 1.2
     - 1 widened, none left
     - PASS, 171 nets, 765 shapes
   * - trunk-03
     - slice placed at a target density of 0.72 in place of 0.80
     - 2 places beside supply vias with no room, blocked and routed again twice; 15 widened, none left
     - PASS, 31 nets, 780 shapes
   * - trunk-04
     - top placed against trunk-03's slice views
     - 2 places with no room, blocked and routed again once; 6 widened, none left
     - PASS, 189 nets, 814 shapes

Before the padding of the trims, the same top against release 1.2.1's first slice views left the 2.4 um of Metal2
and Metal3 above, after three reroutes. Before the blocks were kept, trunk-03 ended with two narrow places left.
trunk-03's slice missed setup by 0.002 ns at slow in the flow's own report, a figure of its lower density and not
of the trunks; it is not a release layout. The others met setup and hold in the flow.

Release 1.2.1's own layouts are in the release record.
