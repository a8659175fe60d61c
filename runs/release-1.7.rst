Release 1.7
===========

Release 1.7 is commit 2fb3de1: metal revision 3 of release 1.4, made on release 1.6's metal and on release 1.4's
base layers. Every edge of ``CTRL.ENABLE`` written while beats wait at the frame port takes effect in order, a
register write raised after the first rising ``clk_ctrl`` edge at which ``rst_core_n`` is high is performed, and
``REVISION`` reads 3. ``make release`` ran on a clean clone of 2fb3de1 placed beside the locked files, with an empty
build folder and an empty HOME. The lock check compared (LOCK PASS, 0 of 141 locked files missing or changed), and
the run took 75 minutes and exited 0:

.. code-block:: text

   SIGNOFF PASS spc_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS spc_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS spc_top_eco3: 32 passed; not applicable: rebuilt, faults

All three ran under the release bars and compared their figures with ``runs/signoff.csv``, release 1.7's from its
recording run of the same sources. Every check of ours passed (391 PASS lines, no FAIL). ``signoff/pending`` holds
one row of our own (``eco3_mutants``, below), which sign-off's bars do not read. The commit after 2fb3de1 adds this
record and the documents' release figures; nothing that the release run builds or checks changed.

Earlier releases as make rebuilds them
--------------------------------------

.. code-block:: text

   591972868b08010e9070887649f83e8492493ba00469c912c5cafd9803911949  build/spc_slice/10_finish.def  (release 1.4)
   2a93e55a5a67cd42e392a7c7b4e8fdf2b59dc219aa85265eb2284c53ed9b3615  build/spc_top/10_finish.def    (release 1.4)
   7598c9bad8d7b97947956cb4f346d7858e67f9bd142d185ad28f64ab577a8a95  build/eco/1_metal.def          (release 1.5)
   f376e178af9b9afbeaa4e62d57b92ebb08f771234c13d02c07479e5facfa11ea  build/eco2/1_metal2.def        (release 1.6)
   98ce51578c3cad7002bb21db1ff7829e9442ac4e201d06eb5c4d05a3d1022349  build/eco3/1_metal3.def        (release 1.7)
   PASS eco2/start build/eco/1_metal.def is release 1.5's (7598c9bad8d7b979)
   PASS eco3/start build/eco2/1_metal2.def is release 1.6's (f376e178af9b9afb)

The release 1.7 DEF is the same as that of the working build in which the ECO was made.

The ECO's sign-off
------------------

.. code-block:: text

   PASS  frozen       12 of 12 items passed, every item 0 changes; frozen.except allows 1 change to the clock tree
   PASS  goals        cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0; nets_rerouted 23 (at most 30)
   PASS  equiv        3343 of 3343 registers' next states proved equal to the synthesised netlist
   PASS  crossings    rst_core_n's clear of request_fresh listed as other with its reason
   PASS  mutants      29 of 30 and 19 of 20 caught
   PASS  coverage     lines 99.71%, branches 99.27%
   PASS  slack        hold 0.1105 / 0.1035 / 0.0495 ns at slow / typical / fast; setup 0 past the borrowing latches
   PASS  drc, lvs, electrical, clocks, ir, power (133.15 mW, 198,972 nJ), levels, record

Our own equivalence check proves the final netlist equal to the release 1.7 copy's RTL, and CI holds the same proof
failing on release 1.6's routed top (``make eco3-equiv``, ``make eco3-equiv-fails``).

Spares taken and masks
----------------------

Group 16: ``sg13g2_sdfrbpq_1``, two ``sg13g2_nor2_1``, ``sg13g2_a21oi_1``; group 23: ``sg13g2_inv_2``,
``sg13g2_nor2_1`` (the pending rise of ``CTRL.ENABLE``); group 10: ``sg13g2_buf_4`` (the request's age from the
pin). With releases 1.5's and 1.6's eleven, eighteen spares carry logic, and the spare check holds the other 920 to
the plan.

.. code-block:: text

   PASS base/spc_slice 5 base layers as recorded in runs/base-layers-1.4/base_layers_spc_slice.txt
   PASS base/spc_top 5 base layers as recorded in runs/base-layers-1.4/base_layers_spc_top.txt
   PASS masks/spc_top 31 of 40 layers as recorded in build/eco3/checks/layers_release_1.6.txt, the others among
        Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5

The masks made again against release 1.6 are Metal1 to Metal5 and Via1 to Via4.

Our checks on the changed top
-----------------------------

.. code-block:: text

   PASS setup/func/slow_1p08V_125C worst -0.000 ns, 0.012 ns past borrowing latches
   PASS hold/func/slow_1p08V_125C worst 0.091 ns
   PASS hold/func/fast_1p32V_m40C worst 0.049 ns
   PASS skew/func/slow_1p08V_125C 0.554 ns over 20041 sinks of clk_core (at most 0.7)
   PASS slew/func/slow_1p08V_125C 0 of 30655 clock pins over 0.5 ns, worst 0.405 ns at clock_memory5436/A
   PASS ir/VDD 0.132 % (spc_slice 0.038 + spc_top_eco3 0.094), at most 2.0 %
   PASS ir/VSS 0.116 % (spc_slice 0.041 + spc_top_eco3 0.075), at most 2.0 %
   PASS capacitance/spc_top/slow_1p08V_125C worst u_reg_core.u_revision.g_bit[6].u_low/L_LO 209.47 fF of 300.00 fF (69.8%)
   PASS capacitance/spc_top/fast_1p32V_m40C worst u_kernel_store.u_store.u_macro/A_DOUT[1] 35.48 fF of 64.00 fF (55.4%)

Open
----

``eco3_mutants``: of three held mutant draws over the two changed units, 4 of 14 mutants in the changed logic
survive: two kinds without effect on an output by reading, and the pending rise never reset, which the bench
cannot judge, since the model leaves the detector state undefined after a core reset (``runs/eco-1.7.rst``). CI draws seed 1, in which none of the
changed logic's mutants survives.

CI
--

``.ci/run`` on a clean clone of 2fb3de1, with an empty HOME and an empty build folder, beside the release run:
60 passed, 0 failed, exit 0, 23 minutes.
