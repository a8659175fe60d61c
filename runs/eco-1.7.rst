Release 1.7 ECO: runs eco3-01 and eco3-02
=========================================

Release 1.7's change is made by ``eco/metal3.tcl`` on release 1.6's routed top as make rebuilds it (routed DEF
digest ``f376e178af9b9afb...``, as in release 1.6's record, checked by ``make eco3-start``), with the stage's opening
and closing of releases 1.5 and 1.6 (``eco/begin.tcl``, ``eco/end.tcl``). Each run of the stage takes about a
minute.

The two faults on release 1.6's sources
---------------------------------------

Both new cases fail on release 1.6's RTL with release 1.7's benches and cases, and pass on release 1.7's:

.. code-block:: text

   enable  (CTRL written 0, 1 and 0 behind full buffers)
           ERROR 5032925052 ns: read 0x009 gave 00000040, expected 00000000 (mask ffffffff)
           ERROR 5033175804 ns: read 0x002 gave 00000006, expected 00000004 (mask ffffffff)
           ERROR 5033457900 ns: read 0x802 gave 00417006, expected 00000000 (mask ffffffff)
   spc_top_intent_tb (write raised just after the first clk_ctrl edge after a core release)
           seed 1: ERROR cycle 134718: 10 of 64 judged writes raised soon after a core release not performed
           seed 2: ERROR cycle 134830: 12 of 64 judged writes raised soon after a core release not performed

Every lost write was raised in the first ``clk_ctrl`` cycle, with ``rst_core_n`` released 19 to 31 ns into the
``clk_ctrl`` period, that is, less than about two ``clk_core`` periods before the edge. On release 1.7 the intent
bench judges 64 trials in each seed, skips none, and all 64 writes are performed. The bench stops the run at ten
errors, so release 1.6's ``enable`` run ends in the first of the new sequences.

The case for a rise behind a waiting abandon marker
---------------------------------------------------

The first form of the new ``enable`` sequences wrote 0, 1 and 0 while a beat waited at the frame port. The hand-made
mutant ``line_rise_after_abandon_lost`` (the pending rise kept only behind a pending fall) survived it: in those
sequences the fall always waits as a pending fall, and an abandon marker never waits in the token register. A
probe of the token register in the bench's ``enable``, ``restart`` and ``backpressure`` runs found no cycle in which
an abandon marker was held. The equalizer holds a marker only while its pipeline has no room, and at full rate the
stream stops at the start of each set with five beats of the set in the equalizer and the sixth in the token
register:

.. code-block:: text

   frame_ready fell at ... position 262 token_valid 1 token_beat 1 room 0 out_count 3

Two more sequences therefore stop the stream after beat 260 of a hop with the event sink low, so that the
equalizer is full and the token register empty. The write of 0 then sends the abandon marker at once, and it waited
2,183 and 2,929 core cycles in the two sequences, while the writes of 1 and 0 came. The mutant fails there
(``read 0x009 gave 00000040, expected 00000000``), and release 1.7 passes. Sign-off's bench check gave 117 s for all runs,
against 114 s in release 1.6.

eco3-01
-------

The pending rise takes group 16's flop and two NORs, and group 23's inverter, NOR, OAI21 and tiehi, the OAI21 with
B1 on the tiehi serving as a NOR. The request's age moves group 0's flop's reset from the core reset's ``net3555``
to the pin's ``net3753`` through group 10's buffer, and ``_10846_``'s A2 moves to its pair's tiehi. The stage routed
21 nets again with 0 router and 0 antenna violations, moved three neighbours and put back five redrawn nets.
Equivalence with the patched RTL passed, as did the spare check.

Sign-off's crossing check first failed:

.. code-block:: text

   fail reset/rst_core_n: rst_core_n to spare_0_sdfrbpq_1_0: stage 1 of 2 (spare_0_sdfrbpq_1_0) must feed one
        flip-flop of its own clock and nothing else, and feeds spare_0_sdfrbpq_1_0, u_reg_ctrl.hold_write

The top's entry for the raw resets, in the configuration that the ECO includes, takes every crossing from the pins
before the ECO's own entry is read. It now names the synchronizers that the resets reach (``to``), which leaves
release 1.4's top as it was (crossings pass there too), and the ECO's ``other`` entry takes the clear of
``request_fresh`` with its reason.

A sign-off run without the function group then passed every check but three. LVS and DRC looked inside the slice,
whose own sign-off was not in that build folder (the memories' kit cells have Metal1 pin shapes off the 5 nm grid,
and LVS asked for the slice's sign-off first), and the goals failed:

.. code-block:: text

   fail cells_added: 1 (at most 0)

The added cell is group 23's tiehi. Its output was open in release 1.6, so the start netlist holds it with no
connection, and sign-off counts it as added once the edit connects it. Placement, clock tree and base layers were
unchanged.

eco3-02
-------

Group 16's AOI21, with both AND inputs on the held-after-abandon NOR and the pending fall on B1, serves as the NOR,
and the tiehi and OAI21 stay spares. The stage routed 20 nets again, moved three neighbours (``_02497_``,
``reg_wdata[17]``, ``u_reg_core.u_event_count.total[18]``) and put back five, with 0 router and 0 antenna
violations. Sign-off's frozen check gives 0 cells added, removed, moved or resized and 23 nets rerouted, against the
bound of 30. Equivalence with the patched RTL and the spare check pass.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.6
     - eco3-01
     - eco3-02
   * - nets routed again by the stage
     - 24
     - 21
     - 20
   * - nets rerouted (sign-off)
     - 25
     - 24
     - 23
   * - cells added (sign-off)
     - 0
     - 1
     - 0
   * - top hold at fast, ns (stage)
     - 0.049
     - 0.049
     - 0.049
   * - slow setup into ``enable_rise``, ns
     - none
     - 3.156
     - 2.932

Line mutants
------------

``make eco3-line-mutants`` builds each hand-made mutant of the lines that the three patches add on the release 1.7
copy, and runs the bench that judges it. The clean copy passes all three judges, and all 20 mutants fail, among them:

.. code-block:: text

   line_rise_after_abandon_lost (enable): ERROR 6678108924 ns: read 0x009 gave 00000040, expected 00000000 (mask ffffffff)
   line_rise_kept_without_fall (enable): ERROR 5032925052 ns: read 0x009 gave 00000040, expected 00000000 (mask ffffffff)
   line_request_fresh_synchronized (intent): ERROR cycle 134718: 10 of 64 judged writes raised soon after a core release not performed
   eco3-line-mutants: every mutant of the changed lines was caught

Mutant draws in the changed logic
---------------------------------

``make eco3-mutants`` draws three times in the two changed units, every other module kept (the memory wrapper is no
longer named among the kept modules, since the flattened draw holds no instance of it, which sign-off's mutant check
reported as a failed item in release 1.6's draws as well). Of 14 mutants in the changed logic, 10 are caught and 4
survive (``signoff/pending``, ``eco3_mutants``):

.. code-block:: text

   eco3_mutants_2 16 survived: spc_frame_input.sv:162: u_frame_input.enable_rise is never reset
   eco3_mutants_3 90 survived: spc_frame_input.sv:180: u_frame_input.token_free stuck at 0 in '!token_free', in the logic of u_frame_input.enable_rise
   eco3_mutants_3 92 survived: spc_frame_input.sv:191: u_frame_input.enable_level stuck at 1 in '!enable_level', in the logic of u_frame_input.token_abandon
   eco3_mutants_3 99 survived: spc_frame_input.sv:162: u_frame_input.enable_rise is never reset

For the unreset flag a sequence was tried in a scratch copy of the ``enable`` case: a core reset behind a pending
rise, a read of ``STATUS`` at once after the release, then two hops of beats and reads of ``CTRL``, ``HOP`` and
``STATUS``. Release 1.7 and the mutant both passed it, since the start marker that the unreset flag gives is followed
at once by the abandon marker of ``CTRL.ENABLE`` at 0, with no beat between. A write and read of the detector state
after the release, which might show the start's sweep, cannot be judged: the model holds every word undefined after a
core reset and does not define one from the writes of its two halves. The interface notes allow a sweep to
overwrite a write made during it, so such a write just after the release is where the unreset flag would show, and
the mutant stands as a gap of the tests rather than as one without effect. The sequence was not kept. The other two
kinds change no output by reading: the ``token_free`` mutant sets the flag also in the cycle in which a start
marker loads and clears it in the next, while ``CTRL.ENABLE`` is 1 and cannot fall before another register write,
and the abandon flag stuck at 0 is release 1.6's survivor of that kind.
