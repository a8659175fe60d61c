Release 1.6
===========

Release 1.6 is commit b6e9b2c: metal revision 2 of release 1.4, made on release 1.5's metal and on release 1.4's
base layers. A write of 0 and then 1 to ``CTRL`` starts also while beats wait at the frame port, a register write
whose request is high while ``rst_core_n`` is low is not performed after the release, and ``REVISION`` reads 2.
``make release`` ran on a clean clone of b6e9b2c placed beside the locked files, with an empty build folder and an
empty HOME. The lock check compared (LOCK PASS), and the run took 75 minutes and exited 0:

.. code-block:: text

   SIGNOFF PASS spc_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS spc_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS spc_top_eco2: 32 passed; not applicable: rebuilt, faults

All three ran under the release bars and compared their figures with ``runs/signoff.csv``, release 1.6's from its
recording run of the same sources. Every check of ours passed (383 PASS lines, no FAIL), and ``signoff/pending``
was empty. The commits after b6e9b2c add the records, the documents, the top's picture and one open item of our
own (``eco2_mutants``, below); nothing that the release run builds or checks changed.

Earlier releases as make rebuilds them
--------------------------------------

.. code-block:: text

   591972868b08010e9070887649f83e8492493ba00469c912c5cafd9803911949  build/spc_slice/10_finish.def  (release 1.4)
   2a93e55a5a67cd42e392a7c7b4e8fdf2b59dc219aa85265eb2284c53ed9b3615  build/spc_top/10_finish.def    (release 1.4)
   7598c9bad8d7b97947956cb4f346d7858e67f9bd142d185ad28f64ab577a8a95  build/eco/1_metal.def          (release 1.5)
   f376e178af9b9afbeaa4e62d57b92ebb08f771234c13d02c07479e5facfa11ea  build/eco2/1_metal2.def        (release 1.6)
   PASS eco2/start build/eco/1_metal.def is release 1.5's (7598c9bad8d7b979)

Release 1.4's DEFs and base-layer digests are those of its record, and its top signs off as before.

The ECO's sign-off
------------------

.. code-block:: text

   PASS  frozen       12 of 12 items passed     every item 0 changes (ports, pins, pin_order, outline, placement,
                                                clock_tree, base_layers, TopVia1, TopMetal1, TopVia2, TopMetal2)
           note: clock_tree: frozen.except allows 2 changes
   PASS  goals        cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0; nets_rerouted 25 (at most 36)
   PASS  equiv        3342 of 3342 registers' next states proved equal to the synthesised netlist
   PASS  crossings    12 of 12 items passed (the core reset's clear of request_fresh listed with its reason)
   PASS  mutants      29 of 30 and 19 of 20 caught
   PASS  coverage     lines 99.71%, branches 99.27%
   PASS  slack        hold 0.1105 / 0.1037 / 0.0496 ns at slow / typical / fast, on the scan link
                      core_alive to record_data[58] at typical and fast; setup 0 past the borrowing latches
   PASS  drc, lvs, electrical, clocks, ir, power (133.14 mW), levels, record

Our own equivalence check proves the final netlist equal to the release 1.6 copy's RTL and fails on release 1.5's
routed top against it (``make eco2-equiv``, ``make eco2-equiv-fails`` in CI).

Spares taken and masks
----------------------

Group 23: ``sg13g2_sdfrbpq_1``, ``sg13g2_mux2_1``, ``sg13g2_nor2_1``, ``sg13g2_nand2_1``, ``sg13g2_inv_2`` (the
pending fall of ``CTRL.ENABLE``); group 0: ``sg13g2_sdfrbpq_1``, ``sg13g2_inv_2``, ``sg13g2_nand2_1``,
``sg13g2_mux2_1`` (the request's age). With release 1.5's two, eleven spares carry logic, and the spare check holds
the other 927 to the plan.

.. code-block:: text

   PASS base/spc_slice 5 base layers as recorded in runs/base-layers-1.4/base_layers_spc_slice.txt
   PASS base/spc_top 5 base layers as recorded in runs/base-layers-1.4/base_layers_spc_top.txt
   PASS masks/spc_top 31 of 40 layers as recorded in build/eco2/checks/layers_release_1.5.txt, the others among
        Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5

The masks made again against release 1.5 are Metal1 to Metal5 and Via1 to Via4.

Our checks on the changed top
-----------------------------

.. code-block:: text

   PASS setup/func/slow_1p08V_125C worst -0.000 ns, 0.012 ns past borrowing latches
   PASS hold/func/slow_1p08V_125C worst 0.090 ns
   PASS hold/func/fast_1p32V_m40C worst 0.049 ns
   PASS skew/func/slow_1p08V_125C 0.554 ns over 20040 sinks of clk_core (at most 0.7)
   PASS slew/func/slow_1p08V_125C 0 of 30654 clock pins over 0.5 ns, worst 0.405 ns at clock_memory5436/A
   PASS ir/VDD 0.132 % (spc_slice 0.038 + spc_top_eco2 0.094), at most 2.0 %
   PASS ir/VSS 0.116 % (spc_slice 0.041 + spc_top_eco2 0.075), at most 2.0 %
   PASS spc_top/density/Metal1 worst 0.299 of the limit, 0.1794 mA/um against 0.6
   PASS spc_top/trunk/nets 143 nets from clk_core to 62 gate and block clock pins
   PASS l_area: 6.790 mm2 within the die plan's 7.000 mm2
   scan: PASS, 8 chains
   xcheck: PASS, control outputs known in 557 core and 139 control cycles after reset

Capacitance at 80% of the Liberty limits
----------------------------------------

The new check judges every driver's load against 80% of its pin's limit in the kit's own Liberty, at each corner,
on the final databases (``make check-capacitance-slice``, ``check-capacitance-top``, ``eco2-capacitance``). No
driver is over 80% at any corner. The worst at each corner:

.. list-table::
   :header-rows: 1

   * - database
     - slow
     - typical
     - fast
   * - slice (release 1.4)
     - 43.3% (``fanout10724/X``)
     - 39.8% (``fanout10724/X``)
     - 38.6% (``spare_3_tie/L_LO``)
   * - top (release 1.4)
     - 68.6% (kernel store ``A_DOUT[1]``)
     - 62.0% (the same)
     - 55.4% (the same)
   * - top (release 1.6)
     - 69.8% (``g_bit[6].u_low/L_LO``, 209.5 of 300 fF)
     - 62.5% (the same)
     - 55.4% (kernel store ``A_DOUT[1]``)

The revision bits' tie cells drive about 1 mm of wire each to the read mux, so they carry the changed top's
highest share of their limit.

Open and noticed
----------------

- ``eco2_mutants`` (``signoff/pending``): of three held draws over the two changed units, 5 of 18 mutants in the
  changed logic survive, each by reading without effect on an output (the enable markers' abandon flag stuck at 0
  or 1, and the hold register's value between launches). The equivalence tool found no proof for the first in 980
  s. The draws ran after the release run, on the same sources.
- Flat hold at fast is 0.049 ns, 5 ps less than release 1.5's, on the same scan link under the revision bits' nets.
- The two spare flops are outside the scan chains.
- The bench's runs take 114 s in all, over sign-off's 40 s note, since the ``enable`` and ``restart`` runs carry the
  new scenarios: the bench allows 12 runs, and release 1.5 already had 12.
