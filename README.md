# Peipus-SPC

Peipus-SPC is the edge-enhanced spectrogram correlator of a towed-array acoustic monitoring processor. Sixteen beams of 128-bin log-power frames arrive on a 64-bit stream. The block equalizes each bin against a decaying noise estimate, correlates the frames of every beam against sixteen sweep kernels over 64 hops, and reports detections as 64-bit event records. It is built on IHP SG13G2 at 128 MHz as four hardened `spc_slice` partitions and the `spc_top` around them, with 20 SRAMs, closed to a long-life grade.

![Routed top of release 1.4: four slices and T in the L, the notch at the north-east](doc/layout_top.png)

![Routed slice of release 1.4: banks along the north and south edges, the logic band between them](doc/layout_slice.png)

## Status

Release 1.4 is commit 871a67a, the signed-off release. It puts spare cells and a metal revision register into the base layers of both levels, so that a fault found after the chip's tape-out can be fixed in the metal and via layers alone and software can tell a fixed chip from one without. The function at the ports, release 1.3's outline (the L, T's width of 1,041.60 um, the slice's outline) and every pin are unchanged. The plan's section on release 1.4 derives the spares, and `runs/spares-1.4.rst` records the runs that placed them. `make release`, run on a clean checkout in which the lock check compared the locked files, with an empty build folder, gave SIGNOFF PASS for both levels under the release bars, and every one of our checks passed. Its record is `runs/release-1.4.rst`, with the base-layer digests that a later metal-only change is held to.

- `spc_slice`: **SIGNOFF PASS**, 29.51 mW and 44,100 nJ at the workload against goals of 32.8 mW and 49,020 nJ.
- `spc_top`: **SIGNOFF PASS**, 133.13 mW and 198,946 nJ with the slices against goals of 152.5 mW and 227,840 nJ.
- Spares: 33 groups in each slice and 67 at the top, each of 13 spares (inverters, NAND, NOR, XOR, AOI, OAI, a mux, a buffer, a scan flop and a tie-high) with every input on the group's tie cell and every output open. Every cell lies within 118.41 um (slice) and 119.13 um (top) of a group, against the plan's reach of 150 um. They take 1.1% of the slice's cell area and 4.0% of the top's, and leak about 0.45 uW at the typical corner in all (`make check-spares-slice`, `make check-spares-top`).
- `REVISION` at 0x00B reads the metal revision, 0 in release 1.4. Each of its 8 bits is driven by one of a pair of tie cells placed side by side, so that a change of Metal1, Via1 and Metal2 at the pair flips it (interface notes).
- `make base-layers` digests every layer below Metal1 of both levels' GDS, the top's with the slices in it. The top's GDS now holds each cell once: before, the merge had added the shapes of most kit and memory cells two or three times over, with the same geometry.
- The slice's output budgets are given as numbers against the registers' mean clock arrival, so the layout tool and sign-off time them alike: `make timing-compare-slice` now passes (setup within 0.001 ns, hold within 0.001 ns), and nothing stands open in `signoff/pending`.
- Every own check passes: utilization (slice 0.681 and T 0.690 after placement, against bounds that take the spares' share, 0.689 and 0.696), the trunk rule (67 slice and 143 top trunk nets), flat timing, flat skew (0.554 ns at slow), clock pin slew (0.405 ns), summed IR drop, current density, TopMetal2 spacing, the L's area (6.790 mm2), the notch left free, the scan flush through all 8 chains, the four-state check, the equivalence of both levels' final netlists, the spare check and the benches beside the locked ones, the new one for `REVISION` among them.
- Weaknesses that we know of: flat setup keeps only 0.012 ns past the borrowing latches at slow (0.094 ns in release 1.3); a metal fix that needs more delay than its path's slack cannot be made in the accumulator loops, the window and sum registers or the ingress pin registers (plan, section on release 1.4); scan does not test the latch arrays' read and write selection; sign-off's equivalence of the slice rests on random cycles for 196 of its compare points; six of release 1.2's mutants survive the locked benches and are caught only by the benches beside them.

Earlier releases are built from their own commits: release 1.0 from aeec81f, release 1.1 from eb3f781, release 1.2 from f41c69b, release 1.2.1 from 1ba71ea and release 1.3 from b396e74. `make` on a clean checkout of such a commit rebuilds that release's databases, and `make signoff` its sign-off; its `make release` compared the locked files of its day. Release 1.3 is rebuilt with `git checkout b396e74`, `build` linked to an empty folder and `make signoff`, signed off in `runs/release-1.3.rst`; it has no spares and no `REVISION` register, and the same outline and pins.

## Targets and results

Release 1.4's figures come from its release run of commit 871a67a (`runs/release-1.4.rst`); release 1.3's from its own (`runs/release-1.3.rst`).

| target | specification | release 1.3 | release 1.4 |
|---|---|---|---|
| core clock at slow, 1.08 V, 125 C, derate 1.05 x 1.07 | 7.8125 ns | no negative slack at either level; flop-to-flop worst +0.094 ns flat, the latch arrays borrowing at most 2 ns | no negative slack at either level; +0.012 ns flat past the borrowing latches |
| hold at every corner | 50 ps uncertainty | slice +0.195, +0.156, +0.087; top +0.105, +0.131, +0.056; flat +0.048 slow, +0.035 fast | slice +0.172, +0.124, +0.073; top +0.111, +0.104, +0.050; flat +0.090 slow, +0.049 fast |
| throughput | at most 1,152 cycles a hop | 1,025 (bench workload) | the same |
| skew over every core-clock sink | 0.7 ns | 0.528 ns at slow, 0.330 typical, 0.238 fast (flat) | 0.554 ns at slow, 0.311 typical, 0.196 fast (flat, 20,039 sinks) |
| clock pin transition, both modes, every corner | 0.5 ns | 0.325 ns worst over 29,252 pins | 0.405 ns worst over 30,652 pins |
| data transition, capacitance at 80% | 1.0 ns, 80% of Liberty | met at every corner (sign-off electrical) | the same |
| static IR drop, slice plus top | 2% a rail | VDD 0.123%, VSS 0.104% | VDD 0.132%, VSS 0.116% |
| grid current density | 60% of the LEF's limit | at most 0.403 (slice Metal1), 0.369 at the top | at most 0.347 (top Metal1), 0.205 in the slice |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | no TopMetal2 line over 5 um wide | the same |
| clock trunks | Metal4 and Metal5, double width and spacing | met on 36 slice and 188 top trunk nets (820 and 845 shapes) | met on 67 slice and 143 top trunk nets (781 and 786 shapes) |
| utilization | 62% slice, 60% top | slice 62% at the floorplan, 67.5% after placement; T 60.0% and 67.6% | the function's cells as before (T 60.1% at the floorplan); after placement with the spares slice 68.1%, T 69.0% |
| channels between slices | at most 40 um | 37.80 um | the same |
| die plan | 7 mm2 | L of 6.790 mm2 (4,291.20 x 2,653.56 um), notch 2,576.64 x 1,784.16 um, 236 pins | the same outline and pins |
| cells | about 121,000 | 4 x 28,823 + 9,555 = 124,847 at synthesis | 4 x 28,823 + 9,571 = 124,863 at synthesis; spares 4 x 462 + 938 placed |
| power at the workload, typical corner | release 1.2: slice 32.8 mW, top with slices 152.5 mW | slice 29.16 mW, top 132.04 mW | slice 29.51 mW, top 133.13 mW |
| workload energy | release 1.2: 49,020 nJ and 227,840 nJ | 43,570 nJ and 197,315 nJ | 44,100 nJ and 198,946 nJ |
| flow's timing against sign-off's, 50 worst endpoints | within 0.05 ns (own) | top within 0.017 ns; slice 4 output port hold pairs 0.060 ns apart (open) | slice within 0.001 ns, top within 0.014 ns |
| mutants caught | 85% and 70% | top 29/30 and 19/20, slice 28/30 and 17/20 | the same (release run) |
| coverage | 90% of lines and branches | top 99.7% and 99.3%, slice 96.6% and 96.6% | the same |
| equivalence of the last netlists | proved | both levels' final netlists proved | the same |
| scan | 8 chains, flushed | slice chains 268 to 269, top chains 1,358 to 1,365 | slice the same, top chains 1,359 to 1,363, all flushed; spares out of the chains |

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the plan (specification, floorplan, clocking, the releases' changes), interface notes, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file |
| `model/`, `tests/` | reference model, case generator, generated cases and faulty inputs for our own checks |
| `tb/` | the self-checking testbench, the slice's own bench, the event count's own bench, the scan flush and the four-state bench |
| `constraints/` | SDC by level and mode, and the long-life grade script |
| `flow/` | one script a stage for each level, with its settings |
| `eco/` | release 1.5's ECO: the patch of RTL, model, case generator, cases and benches, the metal-only stage on release 1.4's routed top, and their make targets |
| `scripts/` | our own checks on the layouts, the power breakdown, the timing comparison and the landing script |
| `signoff/` | sign-off configurations, locked limits and the open items |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with versions |

## Building and testing

The project needs the sign-off command `signoff`, which is the project's sign-off, the IHP SG13G2 kit (`PDK_ROOT`), OpenROAD-flow-scripts' IHP platform (`FLOW_HOME`), OpenROAD, KLayout, Verilator, and the four tools listed in `tools/README.rst`, which also says which tool runs each step.

The test command is

    make ci

which runs the bench, coverage and mutants at both levels, the event count's own bench with one draw of its mutants and the proof of its surviving mutant kind, the benches beside the locked ones for release 1.2's surviving mutants, the flow of both levels at full size through detailed routing with its checks, the trunk check on both routed levels and on its faulty inputs, the spare check of both levels and on a faulty copy, both levels' GDS with their base-layer digests and the digest compare on a changed copy, the comparison of the flow's routed timing with sign-off's at both levels, the early sign-off, both levels' floorplan checks, equivalence and our own netlist checks, and for release 1.5's ECO the patched copy's bench, coverage and a mutant draw held to the changed units, the ECO stage through detailed routing on release 1.4's routed top, its equivalence with the patched RTL, its spares, base layers and changed masks, in about 25 minutes on 15 cores. `make` builds the databases and GDS of both levels and the slice's timing views. `make signoff` rebuilds every level and release 1.5's ECO on release 1.4's top, and runs the whole sign-off of the three configurations (`spc_slice`, `spc_top`, `spc_top_eco`), our checks on both tops, the grade reports and the hand-off views, which are release 1.5's; `make release` does the same under sign-off's release bars, against the figures that a recording run (`make signoff SIGNOFF_FLAGS=--record`) left in `runs/signoff.csv`. `make power-breakdown` tables each level's sign-off power by group, unit and kind of cell, and `make count-mutants` runs the event count's bench past 2^32 records and draws mutants in the count alone, three times (about three hours). `make count-proof` proves that the count's unreset clear mutant gives the count's output in every cycle from reset with `scan_en` low (8 s), and `make count-proof-fails` shows the same proof failing on a mutant that the bench catches. `make check-spares-slice` and `make check-spares-top` report each level's spares and hold them to the plan, and `make base-layers` writes the digests of both levels' base layers, which `make base-layers-compare BASE=DIR` holds a later GDS to. Results go to `build/`, which is never committed.

## Hand-off

The views and reports for chip integration are built from the routed databases that the flow leaves (`make top-gds`, or `make signoff`), and never rebuild them. The integration notes (`doc/integration.rst`) say what the views hold and give the figures of release 1.4's databases.

| target | builds | result |
|---|---|---|
| `make views` | the views in `build/views/LEVEL/`: DEF, database, GDS, LEF, Liberty and SPEF at the slow, typical and fast corners, netlists with and without supply pins, the SDC of each mode, and the notch check | notch free in the top's GDS and LEF |
| `make grade-reports` | `build/reports/trunk_LEVEL.rpt` and `current_density_LEVEL.rpt`, one line a trunk net or grid layer | 67 slice and 143 top trunk nets, all within the rule; worst current density 0.205 and 0.347 of the grade's limit |
| `make integration-figures` | outline, notch, pins, supply pins and clock latencies of both levels, for the integration notes | under 1 s after `make views` |
| `make pin-compare OLD_LEF=FILE OLD_SLICE_LEF=FILE` | every pin of an earlier release's top and slice LEFs against this one's: edge, layers, direction, order along the edge, and the pins that moved; a slice pin must also keep its shapes exactly, supply straps included | release 1.4 against release 1.3: top 234 signal pins, slice 153 signal and 2 supply pins, none moved |
| `make notch-free-fails`, `trunk-check-fails`, `trunk-widen-fails`, `current-density-fails`, `pin-compare-fails` | each check, and the route stage's trunk widening, on a faulty input from `tests/cases/layout/`, which must fail | each fails as expected |
