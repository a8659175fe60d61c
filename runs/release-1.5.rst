Release 1.5
===========

Release 1.5 is commit ae726a2: metal revision 1 of release 1.4, on release 1.4's base layers. A restart after a
framing error clears every beam's seeded flag, and ``REVISION`` reads 1. ``make release`` ran on a clean clone of
ae726a2 placed beside the locked files, with an empty build folder and an empty HOME. The lock check compared
(LOCK PASS), and the run took 77 minutes and exited 0:

.. code-block:: text

   SIGNOFF PASS spc_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS spc_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS spc_top_eco: 32 passed; not applicable: rebuilt, faults

All three ran under the release bars and compared their figures with ``runs/signoff.csv``, the ECO's from its
recording run of the same commit's sources. Every check of ours passed (341 PASS lines, no FAIL), and
``signoff/pending`` is empty.

Release 1.4 as make rebuilds it
-------------------------------

The release build's routed DEFs of release 1.4 have the SHA-256 of release 1.4's record, and its GDS give release
1.4's base-layer digests (``runs/base-layers-1.4``):

.. code-block:: text

   591972868b08010e9070887649f83e8492493ba00469c912c5cafd9803911949  build/spc_slice/10_finish.def
   2a93e55a5a67cd42e392a7c7b4e8fdf2b59dc219aa85265eb2284c53ed9b3615  build/spc_top/10_finish.def
   release 1.4, build/spc_top/spc_top.gds:
   PASS base/spc_slice 5 base layers as recorded in runs/base-layers-1.4/base_layers_spc_slice.txt
   PASS base/spc_top 5 base layers as recorded in runs/base-layers-1.4/base_layers_spc_top.txt

The ECO's routed DEF is ``7598c9bad8d7b97947956cb4f346d7858e67f9bd142d185ad28f64ab577a8a95``
(``build/eco/1_metal.def``).

The ECO's sign-off
------------------

.. code-block:: text

   PASS  frozen       11 of 11 items passed
           pass placement: 0 changes      pass clock_tree: 0 changes      pass base_layers: 0 changes
           pass layer/TopVia1, layer/TopMetal1, layer/TopVia2, layer/TopMetal2: 0 changes
   PASS  goals        9 of 9 items passed
           cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0 (each at most 0)
           nets_rerouted 13 (at most 17)
   PASS  equiv        6 of 6 items passed     (against the patched RTL's synthesis)
   PASS  rtl          6 of 6 items passed     (against the patched RTL)
   PASS  mutants      2 of 2 items passed     29 of 30 and 19 of 20 caught
   PASS  coverage     3 of 3 items passed     lines 99.71%, branches 99.26%
   PASS  drc, lvs, slack (48 items), electrical, clocks, ir, power, levels, record

Our own equivalence check proves the ECO's final netlist equal to the patched RTL, and fails on release 1.4's
routed top against the same RTL (``make eco-equiv``, ``make eco-equiv-fails`` in CI):

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace ...

Spares taken
------------

.. code-block:: text

   PASS taken/spare_23_xor2_1_0 group 23, B net5103, A _06717_, X eco_seed_clear_next
   PASS taken/spare_23_a21oi_1_0 group 23, A1 _00867_, A2 _00876_, Y eco_beam_seeded, B1 u_equalizer.s2_seed_clear
   PASS tie 1804 spare inputs on their own group's tie
   PASS load 869 spare outputs drive nothing
   PASS reach 119.13 um from u_event_fifo.entry[6][17]$_DLATCH_P_ to group 1, bound 150.0 um, 0 cells beyond it

The XOR lies 56.4 um from ``token_seed_clear`` and the AOI 16.7 to 41 um from the gates it joins. Every other
spare is as in release 1.4, and the slice's are untouched.

Masks
-----

The base layers of the changed top's GDS, with the four slices merged, and of the slice's equal release 1.4's
record. Every layer of release 1.4's top GDS, rebuilt in the same run, was digested against the changed one; nine
differ, all among the layers that the ECO may change, and they are the masks to be made again:

.. code-block:: text

   release 1.5, build/eco/spc_top.gds:
   PASS base/spc_top 5 base layers as recorded in runs/base-layers-1.4/base_layers_spc_top.txt
   total  43161643 fb4509488483e6dc1efba6ae298296ff5d18658665965b4f9d6f00bfb930109c (spc_top, slices merged)
   total   9480387 ec2c012e406b75a78c623362b029266b7b976a00cb59477033e3a19e9f6aa0af (spc_slice)

   9 of 40 layers changed, each among those that may change:
       Metal1.drawing 8/0: 17338019 shapes, recorded 17338017
       Metal2.drawing 10/0: 8626094 shapes, recorded 8626057
       Via1.drawing 19/0: 6685408 shapes, recorded 6685406
       Via2.drawing 29/0: 3310309 shapes, recorded 3310300
       Metal3.drawing 30/0: 3695275 shapes, recorded 3695249
       Via3.drawing 49/0: 1684640 shapes, recorded 1684629
       Metal4.drawing 50/0: 671734 shapes, recorded 671719
       Via4.drawing 66/0: 1427507 shapes, recorded 1427507
       Metal5.drawing 67/0: 253450 shapes, recorded 253449
   PASS masks/spc_top 31 of 40 layers as recorded in build/eco/checks/layers_release_1.4.txt, the others among
        Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5

Via4 keeps its count and moves: the bit's net leaves Metal5 at other places than the low net did.

Release 1.4 against release 1.5
-------------------------------

Release 1.4's figures are from this run's sign-off of release 1.4's top and our checks on it, which equal release
1.4's record, and its current density from the corrected check (``runs/current-density-1.4.rst``; the record gave
0.347 and 0.205).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.5
   * - setup slack, slice, slow / typical / fast (sign-off)
     - 0 / 0 / 0, the frame buffer's latches borrowing
     - the same slice
   * - hold slack, slice, slow / typical / fast (sign-off)
     - 0.172 / 0.124 / 0.073 ns
     - the same slice
   * - setup slack, top, slow / typical / fast (sign-off)
     - 0 / 0 / 0, the event buffer's latches borrowing
     - 0 / 0 / 0
   * - hold slack, top, slow / typical / fast (sign-off)
     - 0.111 / 0.104 / 0.050 ns
     - 0.111 / 0.112 / 0.054 ns
   * - flat setup past the borrowing latches, slow / fast
     - 0.012 / 2.594 ns
     - 0.012 / 2.594 ns
   * - flat hold, slow / fast
     - 0.090 / 0.049 ns
     - 0.090 / 0.054 ns
   * - flat skew of clk_core, slow / typical / fast
     - 0.554 / 0.311 / 0.196 ns
     - 0.554 / 0.311 / 0.196 ns
   * - clock pin slew, worst of both modes, slow / typical / fast
     - 0.405 / 0.339 / 0.290 ns
     - 0.405 / 0.339 / 0.290 ns
   * - static IR drop, slice plus top, VDD / VSS
     - 0.132 / 0.116%
     - 0.132 / 0.116%
   * - grid current density, share of the grade's limit, top / slice
     - 0.299 / 0.195 (Metal1)
     - 0.299 / 0.195 (Metal1)
   * - power at the workload, typical, top with slices
     - 133.13 mW, 198,946 nJ
     - 133.13 mW, 198,947 nJ
   * - nets rerouted against release 1.4
     - -
     - 13 (11 touched, 2 moved to make way)
   * - top wire length
     - 1,645,351 um
     - 1,645,564 um (+213 um)
   * - trunk nets, top, all within the rule
     - 143, 786 shapes
     - 143, 786 shapes

Hold at fast rose 4 ps at the top, on the same path in both: the scan link from ``u_reg_core.core_alive`` to the
scan input of ``u_detector.record_data[58]`` at (1,854, 136) um. The revision bit's net, routed again, passes over
it on Metal4 and Metal5 as the old one did, at other places, and the path's coupling changed with it. The flat
figure at fast moved by the same amount.

The patch's tests
-----------------

On the patched copy the top's bench passes in all 12 runs, the new ``restart`` among them (about 169,000 core
cycles, 6 s), the benches beside the locked ones pass with the revision bench reading 1, and each of them fails on
its own fault cases (``make eco-intent-benches-fails``, in CI). The four-state check passes on the patched RTL. The same model, cases and benches were run
once on release 1.4's RTL, where the new expectations fail:

.. code-block:: text

   fail run/test=restart: BENCH FAIL: 10 errors
   ERROR 155077740 ns: read 0x400 gave 087b0867, expected 08140878 (mask ffffffff)
   ERROR 155359836 ns: read 0x43e gave 087d0912, expected 08e1087f (mask ffffffff)
   fail run/test=framing: BENCH FAIL: 10 errors
   fail run/test=events: BENCH FAIL: 1 errors
   spc_revision_tb: ERROR cycle 58: first read after the resets: 0x00b read 00000000, expected 00000001

A shortened restart case that ends with the estimate written while beam 1 is not seeded also fails there on that
read (``read 0x468 gave 55509be4, expected 09ba0997``): release 1.4 blends the written value, release 1.5 takes
the sample.

Held mutant draws
-----------------

``make eco-mutants`` on the release commit's patch, in the working build after the release run, keeps every module but the frame input and the equalizer free of mutants
and draws three times. The verdict is whether every mutant in the changed logic is caught:

.. code-block:: text

   seed 1: PASS  mutants      14 of 14 items passed
   seed 2: FAIL  mutants      13 of 14 items passed   (all: 24 of 30 caught, at least 26)
   seed 3: PASS  mutants      14 of 14 items passed
   PASS mutants/changed 2 mutants in the changed logic over 3 draws, none survived

The two are conditions in the logic of ``token_seed_clear`` (the token load, the early first beat), both caught.
No draw landed on a line that the patch adds, so each of those lines, and the clear that they feed, is also
mutated by hand (``make eco-line-mutants``, added after the release commit, in CI), and the bench's restart run
fails on all seven:

.. code-block:: text

   clean: BENCH PASS
   line_beam_seeded_unguarded: ERROR ... read 0x400 gave 087b0867, expected 08140878 ... BENCH FAIL: 10 errors
   line_clear_leaves_flag: ERROR ... read 0x5de gave 08af088d, expected 107d0fe5 ... BENCH FAIL: 10 errors
   line_clear_on_beats_only: ERROR ... read 0x400 gave 0994092c, expected 09d50933 ... BENCH FAIL: 7 errors
   line_clear_one_stage_early: ERROR ... read 0x48a gave 0a550ab6, expected 0adf0a89 ... BENCH FAIL: 2 errors
   line_early_restart_no_clear: ERROR ... read 0x400 gave 087b0867, expected 08140878 ... BENCH FAIL: 10 errors
   line_missing_restart_as_beat: ERROR ... read 0x7fe gave 09180980, expected 188e17f5 ... BENCH FAIL: 2 errors
   line_missing_restart_no_clear: ERROR ... read 0x400 gave 0994092c, expected 09d50933 ... BENCH FAIL: 7 errors

Seed 2's survivors, none in the changed logic: three terms of the equalizer's beat-31 read bypass
(``estimate_used``), ``s1_read`` stuck at 1, ``!token_beat`` stuck at 0 in the issue condition, the abandon bit of
output entry 2 stuck at 0, ``token_free`` stuck at 1 where an enable change makes a marker, ``out_count != 0``
stuck at 1 in the unit's clock enable, and ``test_mode`` stuck at 0 at the control reset synchronizer.

Sign-off's bars are not the verdict of a draw held to two units. In such draws the equalizer's beat-31 read bypass
and its hazard stall show survivors: in release 1.5 only a restarting beat can follow its own beam's beat 31 or its
own word within two cycles, and that beat is taken as unseeded, so the two no longer change any output. No test
can catch them; a change of the base layers could remove them.

What was not run
----------------

- ``make count-mutants`` (three hours), which release 1.5 does not touch.
- ``make pin-compare``: the ECO keeps every pin, and sign-off's frozen check compares pins and pin order with
  release 1.4's routed top.
