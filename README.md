# Peipus-SPC

Peipus-SPC is the edge-enhanced spectrogram correlator of a towed-array acoustic monitoring processor. Sixteen beams of 128-bin log-power frames arrive on a 64-bit stream. The block equalizes each bin against a decaying noise estimate, correlates the frames of every beam against sixteen sweep kernels over 64 hops, and reports detections as 64-bit event records. It is built on IHP SG13G2 at 128 MHz as four hardened `spc_slice` partitions and the `spc_top` around them, with 20 SRAMs, closed to a long-life grade.

![Routed top of release 1.3: four slices and T in the L, the notch at the north-east](doc/layout_top.png)

![Routed slice of releases 1.2.1 and 1.3: banks along the north and south edges, the logic band between them](doc/layout_slice.png)

## Status

Release 1.3 is commit b396e74, the signed-off release. It keeps the function, the ports, every pin and the slice of release 1.2.1, and derives the outline again so that T, the top's region between the slices, meets the specification's 60% utilization: T is 1,041.60 um wide instead of 1,068.48 um, so S1, the die's east edge and the notch's east end move 26.88 um west (plan, section on release 1.3; `runs/outline-1.3.rst`). The top was laid out again on it. `make release`, run on a clean checkout in which the lock check compared the locked files, with an empty build folder, gave SIGNOFF PASS for both levels under the release bars, and every one of our checks passed. Its record is `runs/release-1.3.rst`. The commits after it change records, documents, the layout picture, and the event count's own bench and draw, which no part of the release run builds or checks.

- `spc_slice`: **SIGNOFF PASS**, 29.16 mW and 43,570 nJ at the workload against goals of 32.8 mW and 49,020 nJ. Its GDS, LEF and views are release 1.2.1's.
- `spc_top`: **SIGNOFF PASS**, 132.04 mW and 197,315 nJ with the slices against goals of 152.5 mW and 227,840 nJ.
- Every own check passes: T's utilization (0.600 at the floorplan, 0.676 after placement), the trunk rule (36 slice and 188 top trunk nets), flat timing, flat skew (0.528 ns at slow), clock pin slew, summed IR drop, current density, TopMetal2 spacing, the L's area (6.790 mm2), the notch left free, the scan flush through all 8 chains, the four-state check, the equivalence of both levels' final netlists and the benches for release 1.2's surviving mutants. The hierarchy is signed off at the long-life grade, at every target of the specification, with trunks and current density within limit.
- For chip integration the notch, and with it the room for the beamformer's FFT memories, is 26.88 um narrower, and no pin moved (`make pin-compare` against release 1.2.1's LEF; integration notes, section on the outline).
- The top's memories now lead its registers by 0.06 to 0.13 ns at slow. The plan's lead is now 0.1 ns instead of 0.3 ns, since at 0.3 ns flat skew reached 0.674 ns and the routed slack does not need it.
- Open in `signoff/pending`: 4 output port hold pairs of the slice 0.060 ns apart between the flow and sign-off, from how the layout tool times an output delay against its reference register, which only a change to the slice's repairs would close (`runs/timing-compare-corners.rst`).
- The event count's surviving mutant kind, its clear register never reset, is proved to give the count's output in every cycle from reset with `scan_en` low (`make count-proof`, k-induction and PDR), and the count's full draw leaves no other survivor (`runs/count-proof-1.3.rst`). With `scan_en` free the proof fails at the first edge after a reset, which is scan shift, where the count has no function.
- Two of the power measures pay only in the 63 hops after a start or restart, which are 41% of the workload's hops: without them, as in steady operation, the slice would draw about 33.1 mW (estimate), above its goal.
- Weaknesses that we know of: scan does not test the latch arrays' read and write selection without two-cycle patterns; sign-off's equivalence of the slice rests on random cycles for 196 of 9,863 compare points in the return FIFO's gated lanes (our own equivalence check proves the slice's netlist in full); the flow's repairs read the slice's output ports' hold 0.06 ns more pessimistically than sign-off; six of release 1.2's mutants survive the locked benches and are caught only by the benches beside them (`runs/mutant-survivors-1.2.1.rst`).

Earlier releases are built from their own commits: release 1.0 from aeec81f, release 1.1 (its ECO on release 1.0's routed top) from eb3f781, release 1.2 from f41c69b and release 1.2.1 from 1ba71ea. `make` on a clean checkout of such a commit rebuilds that release's databases, and `make signoff` its sign-off; its `make release` compared the locked files of its day. A chip that keeps the outline of releases 1.1 to 1.2.1 takes release 1.2.1: `git checkout 1ba71ea`, link `build` to an empty folder, and `make signoff` rebuilds its databases, views and sign-off, signed off in `runs/release-1.2.1.rst` (T at 56.8% utilization there).

## Targets and results

Release 1.3's figures come from its release run of commit b396e74 (`runs/release-1.3.rst`); release 1.2.1's from its own (`runs/release-1.2.1.rst`).

| target | specification | release 1.2.1 | release 1.3 |
|---|---|---|---|
| core clock at slow, 1.08 V, 125 C, derate 1.05 x 1.07 | 7.8125 ns | no negative slack at either level; flop-to-flop worst +0.094 ns flat, the latch arrays borrowing at most 2 ns | the same |
| hold at every corner | 50 ps uncertainty | slice +0.195, +0.156, +0.087; top +0.116, +0.158, +0.057; flat +0.088 slow, +0.057 fast | slice the same; top +0.105, +0.131, +0.056; flat +0.048 slow, +0.035 fast |
| throughput | at most 1,152 cycles a hop | 1,025 (bench workload) | the same |
| skew over every core-clock sink | 0.7 ns | 0.568 ns at slow, 0.362 typical, 0.262 fast (flat, 20,041 sinks) | 0.528 ns at slow, 0.330 typical, 0.238 fast |
| clock pin transition, both modes, every corner | 0.5 ns | 0.325 ns worst over 29,132 pins | 0.325 ns worst over 29,252 pins |
| data transition, capacitance at 80% | 1.0 ns, 80% of Liberty | met at every corner (sign-off electrical) | the same |
| static IR drop, slice plus top | 2% a rail | VDD 0.136%, VSS 0.105% | VDD 0.123%, VSS 0.104% |
| grid current density | 60% of the LEF's limit | at most 0.435 (top Metal1) | at most 0.403 (slice Metal1), 0.369 at the top |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | no TopMetal2 line over 5 um wide | the same |
| clock trunks | Metal4 and Metal5, double width and spacing | met on 36 slice and 140 top trunk nets (820 and 781 shapes) | met on 36 slice and 188 top trunk nets (820 and 845 shapes) |
| utilization | 62% slice, 60% top | slice 62% at the floorplan, 67.5% after placement; T 56.8% at the floorplan (open), 63.8% after placement | slice the same; T 60.0% at the floorplan, 67.6% after placement |
| channels between slices | at most 40 um | 37.80 um | the same |
| die plan | 7 mm2 | L of 6.813 mm2 (4,318.08 x 2,653.56 um) | L of 6.790 mm2 (4,291.20 x 2,653.56 um), notch 2,576.64 x 1,784.16 um, the same 236 pins |
| slice outline | | 1,619.52 x 854.28 um, 1.384 mm2 | the same |
| cells | about 121,000 | 4 x 28,823 + 9,555 = 124,847 at synthesis | the same |
| power at the workload, typical corner | release 1.2: slice 32.8 mW, top with slices 152.5 mW | slice 29.16 mW, top 131.72 mW | slice 29.16 mW, top 132.04 mW |
| workload energy | release 1.2: 49,020 nJ and 227,840 nJ | 43,570 nJ and 196,841 nJ | 43,570 nJ and 197,315 nJ |
| flow's timing against sign-off's, 50 worst endpoints | within 0.05 ns (own) | top within 0.019 ns; slice 4 output port hold pairs 0.067 ns apart (open) | top within 0.017 ns setup and 0.000 ns hold; slice 4 output port hold pairs 0.060 ns apart (**open**) |
| mutants caught | 85% and 70% | top 29/30 and 19/20, slice 28/30 and 17/20 | the same (release run); the count's surviving kind proved equivalent |
| coverage | 90% of lines and branches | top 99.7% and 99.3%, slice 96.6% and 96.6% | the same |
| equivalence of the last netlists | proved | both levels' final netlists proved | the same |
| scan | 8 chains, flushed | slice chains 268 to 269, top chains 1,358 to 1,364 | slice the same, top chains 1,358 to 1,365, all flushed |

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the plan (specification, floorplan, clocking, the releases' changes), interface notes, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file |
| `model/`, `tests/` | reference model, case generator, generated cases and faulty inputs for our own checks |
| `tb/` | the self-checking testbench, the slice's own bench, the event count's own bench, the scan flush and the four-state bench |
| `constraints/` | SDC by level and mode, and the long-life grade script |
| `flow/` | one script a stage for each level, with its settings |
| `eco/` | the ECO stage's scripts (an edit on a routed top and its repair), kept for a later ECO |
| `scripts/` | our own checks on the layouts, the power breakdown, the timing comparison and the landing script |
| `signoff/` | sign-off configurations, locked limits and the open items |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with versions |

## Building and testing

The project needs the sign-off command `signoff`, which is the project's sign-off, the IHP SG13G2 kit (`PDK_ROOT`), OpenROAD-flow-scripts' IHP platform (`FLOW_HOME`), OpenROAD, KLayout, Verilator, and the four tools listed in `tools/README.rst`, which also says which tool runs each step.

The test command is

    make ci

which runs the bench, coverage and mutants at both levels, the event count's own bench with one draw of its mutants and the proof of its surviving mutant kind, the benches beside the locked ones for release 1.2's surviving mutants, the flow of both levels at full size through detailed routing with its checks, the trunk check on both routed levels and on its faulty inputs, the comparison of the flow's routed timing with sign-off's at both levels, the early sign-off, both levels' floorplan checks, equivalence and our own netlist checks, in about 18 minutes on 15 cores. `make` builds the databases and GDS of both levels and the slice's timing views. `make signoff` rebuilds every level and runs the whole sign-off of both configurations, our checks, the grade reports and the hand-off views; `make release` does the same under sign-off's release bars, against the figures that a recording run (`make signoff SIGNOFF_FLAGS=--record`) left in `runs/signoff.csv`. `make power-breakdown` tables each level's sign-off power by group, unit and kind of cell, and `make count-mutants` runs the event count's bench past 2^32 records and draws mutants in the count alone, three times (about three hours). `make count-proof` proves that the count's unreset clear mutant gives the count's output in every cycle from reset with `scan_en` low (8 s), and `make count-proof-fails` shows the same proof failing on a mutant that the bench catches. Results go to `build/`, which is never committed.

## Hand-off

The views and reports for chip integration are built from the routed databases that the flow leaves (`make top-gds`, or `make signoff`), and never rebuild them. The integration notes (`doc/integration.rst`) say what the views hold and give the figures of release 1.3's databases.

| target | builds | result |
|---|---|---|
| `make views` | the views in `build/views/LEVEL/`: DEF, database, GDS, LEF, Liberty and SPEF at the slow, typical and fast corners, netlists with and without supply pins, the SDC of each mode, and the notch check | notch free in the top's GDS and LEF |
| `make grade-reports` | `build/reports/trunk_LEVEL.rpt` and `current_density_LEVEL.rpt`, one line a trunk net or grid layer | 36 slice and 188 top trunk nets, all within the rule; worst current density 0.403 and 0.369 of the grade's limit |
| `make integration-figures` | outline, notch, pins, supply pins and clock latencies of both levels, for the integration notes | under 1 s after `make views` |
| `make pin-compare OLD_LEF=FILE` | every pin of an earlier release's top LEF against this one's: edge, layers, order along the edge, and the pins that moved | against release 1.2.1: 234 signal pins, none moved |
| `make notch-free-fails`, `trunk-check-fails`, `trunk-widen-fails`, `current-density-fails`, `pin-compare-fails` | each check, and the route stage's trunk widening, on a faulty input from `tests/cases/layout/`, which must fail | each fails as expected |
