Design review
=============

The plan was reviewed twice by reviewers who had only the requirements and the plan. Each row gives the failing case they showed, its severity, what we changed, and the test or run that covers it. Rows O1 to B5 are from the first review, rows R1 to R6 from the second, rows V1 to V8 from the review of the second freeze (latch arrays, window selector stage, area budget and the resized floorplan), rows E1 to E10 from the review of release 1.1's event count, whose reviewer had the requirements, the plan and the interface notes, rows P1 to P10 from the review of release 1.2's section on power, whose reviewer had the requirements, the plan and the baseline's power breakdown, rows P11 to P20 from a second review of the measures that changed after it, whose reviewer also had the interface notes, rows T1 to T8 from the review of release 1.3's outline and clocks, whose reviewer had the requirements and the plan, rows U1 to U11 from the review of release 1.4's spare cells, metal revision and slice output constraints, whose reviewer had the requirements and the plan, and rows W1 to W8 from the review of release 1.5's metal-only change, whose reviewer had the requirements, the plan and the interface notes. No requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - O1, L2
     - With a read-to-write distance of 3, a one-cycle gap in the frame stream put a beat's read of a noise bank in the cycle of another beat's write-back, two accesses on a single-port macro.
     - high
     - One rule for every memory updated in place: bank b is read only on cycles of parity b and written back an odd number of cycles later. An operation on the wrong parity waits a cycle.
     - bench run ``gaps`` (gaps of 0 to 4 cycles); RTL assertions on every macro
   * - O2
     - With one pipe, half the kernel pairs had no storage, because the bank address had no pair bit.
     - medium
     - Bank {pair[0], slot[0]}, address {j, pair[2:1], slot[5:1]}. One pipe drives all four banks in 8 passes a set and misses the hop goal, so the release uses two.
     - synthesis and a bench run at ``PIPES`` = 1, figures in the plan
   * - O3
     - For 63 hops after a start, single-column sums came out as finished lags and reached the thresholds.
     - medium
     - Each lag carries a complete flag from slot-valid, and the detector ignores incomplete lags. The first record can come at hop 63.
     - every bench run checks that no record comes before hop 63; runs ``enable``, ``framing`` and ``resets`` restart it
   * - L1
     - A reset of one domain broke a toggle handshake on the register port, giving false or replayed accesses.
     - high
     - A four-phase level handshake inside, hold registers without reset, and the core's reset state synchronized into the control side, which then returns to idle.
     - bench run ``resets``
   * - L3
     - A register write to a noise bank between a read and its write-back was overwritten by the update, yet acknowledged.
     - medium
     - A register access is made only with no update to that memory in flight (see R1 for the wait).
     - bench run ``registers``
   * - L4
     - The detector state had no start-up rule, so random content gave end records for detections that never started, and X on ``event_valid`` in four-state simulation.
     - medium
     - A clearing sweep of the 256 words after every start.
     - sign-off's gate simulation from random starts; ``make xcheck``
   * - L5
     - An early ``frame_first`` left stale sums in the slots of the sets that the cut hop never reached.
     - medium
     - Beats are dropped until the first ``frame_first``. A misplaced or missing one is a framing error that abandons the hop and restarts the correlation.
     - bench run ``framing``
   * - B1
     - The notch-side channel to S2 and S3 would have carried about 275 wires in 80 um.
     - high
     - The flank profile is held in each slice and the slices count columns, so the broadcast carries 8 bits a kernel.
     - 199 wires through the channel's mouth against 400 upright tracks at placement, 264 global routes and no overflow (run top-08)
   * - B2
     - The top's region at 0.92 mm2 left too little area a cell at 60% utilization.
     - high
     - The region is sized from the kit's cell areas and the outline from the synthesized area.
     - T at 60% from the synthesized area with scan flops, 66.6% after placement (runs top-02 to top-08)
   * - B3
     - Useful skew on the capture registers used up the skew target, and without it the 512x64 read had no slack.
     - medium
     - The macros' clock pins are clocked early instead, 0.3 ns of the 0.7 ns skew budget.
     - the routed 512x64 read meets setup by +0.098 ns with the banks' clocks 0.31 to 0.36 ns early (slice-11); flat skew 0.637 ns over every core-clock sink (top-08)
   * - B4
     - The top's macros had no grid layer reaching their Metal4 supply stripes.
     - medium
     - TopMetal1 straps over the stripes with stacked vias.
     - sign-off's grid check of the top passes; drop of slice and top together 0.169% on VDD; layout picture
   * - B5
     - Hold into the macros was understated and needed delay cells on some 1,300 pins.
     - low
     - Figures corrected, the early macro clock reduces the need, and the delay cells are budgeted.
     - hold met at both corners after routing; 627 hold cells in each slice (249 at bank pins, against about 300 estimated) and 262 at the top (slice-11, top-08)
   * - R1
     - Beats spread evenly over the hop keep an update of a noise bank in flight in every cycle, so a register access that waits for a free cycle is never made and the register port hangs.
     - high
     - A waiting register access holds back new updates to that memory until those in flight are written, then is made. The longest waits are in the interface notes.
     - bench run ``gaps`` (beats every 2.25 cycles for 20 hops, 230 noise reads)
   * - R2
     - A framing error cleared slot-valid while the previous good hop was still being processed, losing its results and marking a slot valid one hop early.
     - high
     - On an error, sets already loaded are still correlated and delivered. The restart drains them, then clears slot-valid and the detector state.
     - bench run ``framing`` (error in beam 9 of hop 68)
   * - R3
     - A core reset during a register access left the control side unable to tell whether the access was made, so the outcome was open.
     - medium
     - A request still high after a core reset is made again and acknowledged, so a write can be made twice. The master lowers ``reg_req`` during ``rst_ctrl_n``, and that access is not acknowledged.
     - bench run ``resets`` (each reset in control cycles 0 to 12 of a write)
   * - R4
     - An asynchronous core reset can change a macro's inputs inside its hold window and damage the kernel store, while simulation keeps it intact.
     - medium
     - The kernel store contents are undefined after a core reset and must be written again before enable.
     - bench reloads after each core reset. The bench cannot reach the macro to randomize it; gate simulation starts from random memory contents
   * - R5
     - A framing error in the first hop after enable left a beam marked as seeded although its frame was cut short, so later bins were equalized against power-up content.
     - medium
     - A seeded flag for each beam, set only by beat 31 of a seeding frame.
     - bench run ``framing`` (error in the first hop, then noise reads)
   * - R6
     - The first floorplan cut added up to about 7.6 mm2 against the die plan's 7 mm2, and nothing brought it back.
     - medium
     - The die plan is a budget. The outline follows from the synthesized area and the utilization targets, and the plan records the result against it.
     - closed at the second freeze: the L covers 6.813 mm2, measured by ``make l-area`` on every routed top
   * - V1
     - The plan said hold at a latch is checked at its closing edge half a period after the data's launch. Read that way, every write would show -3 ns of hold, and repair would delay the data past the closing edge.
     - high as read
     - The wording was wrong, not the timing. The timer checks setup at the closing edge with the borrow measured from the opening edge, and hold of the next write, launched a full period later, against that closing edge. The plan now says so.
     - sign-off slack at the latches' data pins, both corners and modes; borrow at most 2 ns in the SDC
   * - V2
     - After a scan shift every word of an array holds the same value, so the selectors' word-level levels and the half select, about 5,000 cells of a slice, and the event buffer's entry select cannot be tested by single-capture patterns. The plan claimed under 1% was lost.
     - medium
     - The plan states the loss as it is. The arrays' read and write selection needs two-cycle patterns, which have not been generated, and is listed as untested by scan.
     - none; open
   * - V3
     - With passes back to back on different halves, a half register that changes at the start of the new pass would send the old pass's last column through the new half.
     - medium as read
     - The register loads at the end of the pass's first cycle, in step with the bin stage, so the last column of the old pass is shifted from the old half. The plan says so.
     - every bench run, ``workload`` among them (90 hops, passes back to back over both halves); assertion ``frame_read_clear``
   * - V4
     - The skew budget of 0.4 ns for registers and 0.3 ns for the early macro clocks adds up to the 0.7 ns limit, with nothing for the macro pins' own spread.
     - medium
     - The limit is measured on the routed layouts over every core-clock sink, the macros' pins included.
     - ``make skew`` on the sign-off runs of both levels
   * - V5
     - The notch-side channel was sized with the trunk taking 3 tracks, but the legs to S2 and S3 both cross the channel's mouth.
     - medium
     - 6 tracks for the two legs, so the channel is 89.76 um. The strip that rows keep clear along the notch is routing space.
     - ``make notch-channel`` (205 wires, 55% of 374 tracks) and the global route's 237 guides (63%)
   * - V6
     - The 6.9 mm2 budget leaves three rows a slice for cells that come after the floorplan, and the plan did not say where the tree, repair and hold cells go.
     - medium
     - They fill the band, not the outline, which the flow fixes at the floorplan. The plan gives the rows in hand.
     - routed slice at 85% of its core with every cell, no router violation
   * - V7
     - The die margins are 5.28 and 7.56 um, not the 5.00 um the plan gave.
     - low
     - Corrected: 5 um rounded up to the site width and the row height.
     - ``make l-area``, floorplan report
   * - V8
     - Figures left from earlier revisions: the L's total, the budget's distance from the flat netlist at the top, the reset fanout.
     - low
     - Corrected.
     - this plan
   * - E1
     - Software cannot tell release 1.0 from 1.1: ``ID`` is the same, and 1.0 reads 0 at 0x00A, which 1.1 also reads after a clear, a reset or before hop 63. A driver would report no records on a 1.0 part.
     - medium
     - None in the block: the change asked for is ``EVENTS`` alone. The integration notes say that the chip's own revision tells the block's release.
     - integration notes
   * - E2
     - A read followed by a clearing write loses the records taken between the two accesses (at least about 20 core cycles, up to the event buffer's 16 records).
     - medium
     - The interface notes tell software to keep ``EVENTS`` free-running, take differences modulo 2\ :sup:`32` and clear it only at start-up.
     - bench run ``events`` (reads in mid-traffic, exact or within the access's window)
   * - E3
     - A core reset clears the count, which a reader of differences takes for a wrap.
     - medium
     - The interface notes tell software to trust a difference only while ``CTRL.ENABLE`` reads 1, since it reads 0 after a core reset.
     - bench run ``events`` (cleared by ``rst_core_n`` alone in mid-traffic, kept over a control reset)
   * - E4
     - The counter's cells raise T's utilization above the 60% that its floorplan was sized for.
     - medium
     - The target sizes the floorplan, which an ECO on the routed top keeps. The ECO adds 5,011 um2 of cells with its clock tree and repair (sign-off's cell area 309,577 to 314,588 um2), 1.2% of the area that T's memories leave free. The release record gives the utilization before and after.
     - ECO sign-off figures, release 1.1 record
   * - E5
     - The plan did not say where the new flops join scan; appended after the ``clk_ctrl`` flops they would need a lockup latch, and left out they would go untested.
     - medium
     - They join chain 3 between two core-clock flops of the register port, ahead of the lockup latch. The chain report and the scan flush take the new length.
     - ``make eco-scan`` at release 1.1's commit (flush through the changed chain)
   * - E6
     - The change loads ``event_ready``, whose budget the plan did not state, with 32 more gates.
     - low
     - ``event_ready`` has the event port's 3.9 ns input budget of the specification. The count holds a take one cycle, so the pin reaches one gate.
     - ECO sign-off slack
   * - E7
     - "``EVENTS`` then reads 1" is wrong whenever records follow the clear before the read.
     - low
     - Reworded: the count after that cycle is 1, and later records add to it. The cycle in which a record counts is defined.
     - bench run ``events`` (clear probes one cycle before, in and after the take)
   * - E8
     - A clearing write in flight at ``rst_ctrl_n`` may or may not be performed.
     - low
     - The interface notes tell software to write it again after that reset.
     - bench run ``events`` (kept over a control reset)
   * - E9
     - The plan did not mention release 1.1, its RTL change or its sign-off.
     - low
     - The plan's section on release 1.1 gives the change, its shape, the ECO stage and its sign-off.
     - this plan
   * - E10
     - Silent on the wrap time, counting while ``CTRL.ENABLE`` is low, odd counts, and reads during unbroken takes.
     - low
     - The interface notes give each. The bench reads during unbroken takes and expects the exact count.
     - bench runs ``events`` and ``event_count``
   * - P1
     - A1 as first written (no write where the slot's flag is clear) drops column 0's write, which is what sets the flag: after a start every slot keeps a stale word under its first column 0, and every complete lag of hops 63 to 126 of the first set's pairs is wrong.
     - high
     - A1 skips only writes of columns other than column 0 into a flagless slot, the condition that already skips the read. An assertion checks that every column 0 writes its bank.
     - every bench run (records from hop 63 on against the model, restarts in ``enable``, ``framing``, ``resets``); RTL assertion
   * - P2
     - One gate on a window selector's bin and window registers cannot hold both: they load one cycle apart, so a column beside a disabled one takes a wrong window or bin.
     - high
     - A4 gates the window register alone, on the column's registered enable; the bin registers and the enable keep loading.
     - bench runs (the kernel set has disabled columns singly and in rows); slice bench
   * - P3
     - A1's saving rests on the 63 hops after a start, 41% of the workload's hops, and without it the slice's goal is missed; a register read of a flagless accumulator word would show the skipped write.
     - medium
     - The accumulator banks have no register window (interface notes, register map), so the skipped write is not seen at any port. The plan gives each level's estimate without A1, and the release record gives A1's measured share.
     - release 1.2 record, power by measure
   * - P4
     - The leaf buffers' share a flop was averaged over 4,275 clock pins, 2,048 of them latches that open in 0.2% of cycles: 0.7 uW where a flop clocked every cycle takes about 1.7 uW, and F2 counted leaves that the gates remove.
     - medium
     - Estimates taken again with 1.7 uW a bit, F2 after the gates.
     - this plan; release 1.2 record
   * - P5
     - A gate whose enable comes from a port's ready or valid moves the port path's end to the gate's early clock pin; the event count's take already had only one gate of room.
     - medium
     - Every new gate takes its enable from registered state.
     - sign-off setup with clock gating checks at both levels; flat timing
   * - P6
     - A gate on the frame half's copy sits on the launch clock of the shift stage, which once missed by 0.25 ns, to save 0.04 mW.
     - medium
     - The half's copy stays ungated.
     - slice sign-off setup
   * - P7
     - The frame write register follows every beat, and the equalizer's output entries are on a gated clock, against the text; the top's idle flops cost up to 5.4 uW.
     - low
     - Corrected.
     - this plan
   * - P8
     - F1 was a third of 2.1 mW given as 0.6, and the top's own F2 share did not follow from its basis.
     - low
     - Corrected to 0.7 mW, and F2 taken again.
     - this plan
   * - P9
     - The plan's column for the top's own cells did not match the baseline's breakdown.
     - low
     - Taken again from run top-16.
     - ``make power-breakdown``
   * - P10
     - The breakdown's memory counts "a hop" are the duty times 1,025 cycles, while the workload averages 1,234 cycles a hop with its idle and warm-up.
     - low
     - The column now says what it counts.
     - ``make power-breakdown``
   * - P11
     - K1 written as a compare with the hop count would skip columns again at every wrap of the 14-bit count, 131 ms apart, and corrupt 63 hops of complete lags.
     - high
     - The RTL already ends K1 with a flag that a start or restart clears and hop 63 sets; the plan now says so.
     - bench runs (complete lags against the model from hop 63 on, restarts in ``enable``, ``framing``, ``resets``); the wrap itself is not simulated
   * - P12
     - The frame pin register's gate takes ``frame_valid`` and the event port register's gate the take, against the plan's rule that enables come from registered state.
     - high
     - Kept: each register loads only with its port's valid or take. The plan states it, and sign-off's port budgets judge the gates' earlier clock pins.
     - sign-off slack and port budgets at the top (release 1.2 record)
   * - P13
     - The exception on ``bc_kernel`` was given for a start only, though a restart clears the flags too, and a slice cannot see starts.
     - medium
     - The interface notes give it for a start or restart, in terms of the slots that had no column 0 since the last ``bc_clear``.
     - interface notes; slice bench
   * - P14
     - The plan left the noise banks' read skip out and also made it, and a beat without a read had no stated parity.
     - medium
     - The skip stays and is stated: such a beat keeps its issue and write-back cycles. The list of measures left out names only the unchanged writes.
     - RTL assertions on both noise banks (one access a cycle); bench runs
   * - P15
     - ``make timing-compare-top`` fails on ``event_ready``, whose pairs read 0.061 ns apart.
     - medium
     - Listed in signoff/pending with the cause (the port budget's reference register, picked among all registers by sign-off's timer and among edge-triggered ones by the layout tool); CI reports it as listed.
     - ``make timing-compare-top``
   * - P16
     - Hold is compared at the fast corner and in functional mode only.
     - medium
     - None: the comparison asked for is hold at fast. Sign-off checks hold at every corner and mode, and flat hold runs at slow and fast.
     - sign-off slack; ``make flat-timing``
   * - P17
     - Mutants of the top's power measures cannot be seen at the ports and would survive.
     - medium
     - Sign-off replaces mutants that a proof shows change no output; the release record gives the mutant figures of both levels.
     - sign-off mutants at both levels
   * - P18
     - The plan gave a reason for opening gates in reset that the interface's asynchronous reset seemed to contradict.
     - low
     - Reworded: the registers reset asynchronously, and the term is for a simulation that starts with the reset low.
     - four-state check (``make xcheck``)
   * - P19
     - ``reg_rdata`` after a kernel store write can mix the halves of two reads, not "the last read word".
     - low
     - Reworded.
     - this plan
   * - P20
     - The summary of savings counted T1 but not K1.
     - low
     - Corrected to about 44 mW at the top total.
     - this plan
   * - T1
     - Release 1.3 moves the die's east edge, S1 and the notch's east end 26.88 um west, so a chip floorplan built on release 1.2.1's abstract no longer fits.
     - high
     - The outline is no target of the specification, which asks for the L within 7 mm2 (6.790 mm2). The plan says so, and the integration notes give the new outline, what the chip must change, and that no pin moved.
     - ``make pin-compare`` against release 1.2.1's LEF, ``make l-area``, ``make notch-free``, integration notes
   * - T2
     - T's width is rounded down (60.05%) and the slice's band up (61.93%), so one check reading 60% and 62% as a bound fails one of them.
     - medium
     - Both levels are judged as bands, stated in the plan: T 60% to 62% at the floorplan, the slice planned at 62%, and both 60% to 68% after placement.
     - ``make check-floorplan-top``, ``make check-floorplan-slice``
   * - T3
     - At 60% T is back at release 1.1's density, and the plan gave no utilization after placement.
     - medium
     - Reported: 0.676 after placement, within the check's 0.68, and the routed top has no router violation.
     - ``make check-floorplan-top``, run outline-06
   * - T4
     - 419 guides at 80% need 125.76 um, but the macro stage stopped only under 125 um.
     - low
     - The stop is at 126 um.
     - macro stage
   * - T5
     - Registers spread 0.48 ns against their 0.4 ns share, and the plan gave no flat skew for release 1.3.
     - medium
     - Reported: 0.528 ns at slow, registers 0.432 ns and memories 0.096 ns. The slice and its banks' lead are release 1.2.1's.
     - ``make skew``, run outline-06
   * - T6
     - With the memories' target against the estimated mean, routed lateness of the register trees would give a lead of 0.15 to 0.25 ns, and no slack into the memories was given.
     - low
     - The routed mean reads within 0.05 ns of the estimate, and the routed leads are 0.05 to 0.12 ns. The memories' inputs keep 1.24 ns of setup and 0.12 ns of hold, both reported.
     - run outline-06, sign-off slack
   * - T7
     - The estimate read one net at half its routed slew, and only the scan and test trees got a fix, so a data net, the broadcast to S3 among them, could route over 1.0 ns.
     - medium
     - No fix beyond the trees: sign-off's electrical check covers every routed net at every corner (worst data transition 0.87 ns), and the broadcast to S3 keeps 1.25 ns of setup.
     - sign-off electrical and slack
   * - T8
     - The area budget still derived T at 1,068.48 um and kept a reserve of 0.09 mm2.
     - low
     - Release 1.3's width, L and reserve (0.110 mm2, four rows a slice) are added.
     - this plan
   * - U1
     - The reach was measured to a group's nearest point, but the spare that a fix takes can stand 46 um further, and at the bound of 150 um a fix with a mux select and an inverter misses a path of 1 ns of slack by 0.14 ns. No transition was given for a x1 spare driving the fix's wire.
     - high
     - The plan now counts the group's length: at the bound a one-spare fix is 0.01 ns short of 1 ns, and from the measured greatest distance (118 and 119 um) it takes 0.96 ns, so one spare fits a path of 1 ns and two in series need 1.06 ns. The transition at 340 um is about 0.5 ns.
     - ``make check-spares-slice``, ``make check-spares-top`` (greatest distance)
   * - U2
     - The fallback for paths under 1 ns, splitting them with the spare flop, cannot serve the accumulator loops (an even read-to-write distance breaks the memories' parity rule) or the 128-bit and 64-bit window and sum buses.
     - high
     - The claim is gone. The plan names the paths that take no metal fix beyond their slack (ingress pin registers, accumulator loops, window and sum registers, output ports) and says that such a fix needs the base layers.
     - this plan
   * - U3
     - A two-corner session reads output hold at slow and output setup at fast 0.8 ns too easy, and CI reads only those sessions, so a loss there would land unseen.
     - medium
     - Stated in the plan: those checks are judged by sign-off's slack check at each corner alone in ``make signoff`` and the release run, where release 1.4 keeps them. The mean's definition (midway between early and late) and the ideal-clock case before the tree are given.
     - sign-off slack in the release run
   * - U4
     - Counted at the floorplan, the spares put the slice at 62.6%, over the specification's 62%, and the placed bounds were rounded up beyond the spares' share.
     - medium
     - The outline is release 1.3's and stays, so the 62% and 60% remain the function's cells' planned utilization, which the plan now says. The bounds are the spares' share exactly: 0.689 (slice) and 0.696 (T).
     - ``make check-floorplan-slice``, ``make check-floorplan-top``
   * - U5
     - The rule for clocking a spare flop took any leaf with fewer than 8 pins, gated ones too, gave distances from lattice points, and named no hold check; groups in the leg and channels lie beside trunk nets only.
     - medium
     - The rule now takes an ungated leaf for a free-running bit and a leaf behind the unit's own gate for a gated one, with hold timed at fast and the group's buffer or an inverter pair as delay where needed. The leaf figures are marked as estimates from lattice points, and the leg's and channels' flops are said to need a leaf of T or a slice edge within reach.
     - this plan
   * - U6
     - Buffering the broadcast to S3 again cannot be done with one sg13g2_buf_4 a group: the broadcast is at least 64 nets.
     - medium
     - The fix table now says a few nets of the broadcast, never the whole bus.
     - this plan
   * - U7
     - The cost of leaving spare flops out of scan was not stated, and a spare flop with no scan twin could never join a chain.
     - low
     - The spare flop is now the chains' scan twin, sg13g2_sdfrbpq_1, with SCD and SCE tied, so a fix can stitch it into the nearest chain in metal. Until then the plan states the loss: the flop and what it alone controls in capture go untested by scan.
     - ``make check-spares-slice``, ``make check-spares-top`` (chains and scan nets), ``make scan-slice``, ``make scan-top``
   * - U8
     - Passing every clock pin tied to a constant in the landing check would also pass a functional flop whose clock is tied by mistake.
     - low
     - The checks pass an unclocked pin only where it is a spare flop's clock and a tie cell drives it.
     - ``make check-flow-slice``, ``make check-flow-top``
   * - U9
     - Every metal revision changes Metal1, Via1 and Metal2 at the revision pair, even a fix that lies only on higher metal.
     - low
     - Accepted and stated: every spare's pins are on Metal1 too, so nearly every fix changes those layers anyway.
     - this plan
   * - U10
     - The base-layer digest was not said to be of geometry, nor on which GDS.
     - low
     - The plan says it digests geometry by layer and datatype, cell by cell with every placement, on the hand-off GDS, which has no fill of its own.
     - ``make base-layers``, ``make base-layers-fails``
   * - U11
     - The slice's endpoints under 1 ns added up to 618 of 672.
     - low
     - The other 54 are the output ports, whose budget leaves them under 1 ns by design; the plan lists them.
     - this plan
   * - W1
     - The router redrew a jog of a clock trunk net on Metal4 that no edit touched, and moved two other nets. A moved jog shifts the clock at every sink below it, where flat setup keeps 0.012 ns, and the table of changed paths leaves the moved nets out.
     - medium
     - The ECO stage keeps every other net's wire aside and puts it back wherever the router redrew it and the layout stays clean: the trunk jog and ``reg_wdata[17]`` get their release 1.4 wires back, and no clock net changes. The two nets moved to make way (``reg_wdata[23]``, ``u_equalizer.s2_bank``) are judged with the whole top.
     - ECO stage report (nets put back and moved), [frozen] clock tree, trunk check, flat timing and skew on the changed top, sign-off slack
   * - W2
     - Moving ``METAL`` bit 0 to 1 opens the address decode's arc through the read mux's gate that takes it, which the constant 0 had closed, and the table did not time it.
     - low
     - The ECO stage times every path through that gate before and after: 3.357 ns setup at slow and 0.386 ns hold at fast, unchanged.
     - ECO stage's changed-path report, sign-off slack
   * - W3
     - Nine masks are made again, where a flip of the bit at its pair and new wires on Metal1 to Metal4 would need seven.
     - low
     - None. The router routes a changed net whole, and ``net5103`` and the bit's net already had wire on Metal4 and Metal5, so those layers change whatever the new wires take. A hand-drawn access at the pair would keep only Metal5 and Via4, and ``reg_wdata[23]`` must move for the tiehi's pin in any case. The plan states it.
     - ``make eco-masks``
   * - W4
     - The plan said the banks see the same reads as in release 1.4, but a beat that issues after the clear, behind a restarting beat, no longer reads.
     - low
     - The plan now says the reads are the same or fewer and the write-backs the same, so the parity rule and hazard check hold.
     - bench run ``restart`` (two restarts in a row, restarts behind beats in each stage), RTL assertions on the banks
   * - W5
     - An estimate written through the register port while its beam is not seeded is overwritten by that beam's next beat, which after a restart software cannot time.
     - low
     - The interface notes say so for every time a beam is not seeded: after a core reset, a start and, from release 1.5, a restart.
     - bench run ``restart`` (an estimate of beam 1 written after a restart reads back as beat 20's sample; release 1.4's RTL returns the written value blended)
   * - W6
     - The XOR in place of the RTL's OR is argued from the two inputs never being high together, not proven, and sign-off's equivalence compares with the patched RTL's synthesis.
     - low
     - Our equivalence check proves the ECO's final netlist against the patched RTL itself, and sign-off's rtl check compares it with the patched RTL too. The same proof fails on release 1.4's routed top.
     - ``make eco-equiv``, ``make eco-equiv-fails``, sign-off equiv and rtl of the ECO's configuration
   * - W7
     - The register map gave ``REVISION``'s value as 0 while the text says release 1.5 reads 1.
     - low
     - The map gives 1 for release 1.5 and 0 for release 1.4.
     - revision bench (reads 1 after both resets and after writes to it, in both seeds)
   * - W8
     - The plan's row for a core reset said beats are dropped until the next ``frame_first``, but ``CTRL.ENABLE`` is reset too.
     - low
     - The row now says that beats are dropped until ``CTRL.ENABLE`` is set again, which is a start, and then until the next ``frame_first``.
     - bench run ``restart`` (three core resets, each followed by a start)
