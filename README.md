# Peipus-SPC

Peipus-SPC is the edge-enhanced spectrogram correlator of a towed-array acoustic monitoring processor. Sixteen beams of 128-bin log-power frames arrive on a 64-bit stream. The block equalizes each bin against a decaying noise estimate, correlates the frames of every beam against sixteen sweep kernels over 64 hops, and reports detections as 64-bit event records. It is built on IHP SG13G2 at 128 MHz as four hardened `spc_slice` partitions and the `spc_top` around them, with 20 SRAMs, closed to a long-life grade.

![Routed top of release 1.7 (release 1.4 with metal revision 3): four slices and T in the L, the notch at the north-east](doc/layout_top.png)

![Routed slice of release 1.4: banks along the north and south edges, the logic band between them](doc/layout_slice.png)

## Status

Release 1.7 is commit 2fb3de1, the signed-off release: metal revision 3 of release 1.4, made on release 1.6's metal and on release 1.4's base layers. Every edge of `CTRL.ENABLE` written while beats wait at the frame port now takes effect in order when they move on (a write of 0, 1 and 0 is a start followed by a discard, as with the stream idle), a register write raised after the first rising `clk_ctrl` edge at which `rst_core_n` is high is performed wherever the release falls in the `clk_ctrl` period, a request high while `rst_core_n` is low is still taken as a read, and `REVISION` reads 3 (interface notes). The change is an ECO in the metal and via layers alone: `eco/metal3.tcl` rewires seven spare cells of groups 16, 23 and 10 and one gate input of the revision register on release 1.6's routed top as make rebuilds it, and `eco/release_edges.patch`, applied after release 1.5's `eco/restart.patch` and release 1.6's `eco/enable_replay.patch`, carries the change of RTL, model, case generator, cases and benches. The plan's section on release 1.7 maps the change onto release 1.6's gates, and `runs/eco-1.7.rst` records the ECO's runs. `make release`, run on a clean checkout in which the lock check compared the locked files, with an empty build folder, gave SIGNOFF PASS for all three configurations under the release bars, and every one of our checks passed. Its record is `runs/release-1.7.rst`.

- `spc_slice`: **SIGNOFF PASS**, release 1.4's slice, unchanged in every layer.
- `spc_top`: **SIGNOFF PASS**, release 1.4's top, which make still builds exactly (routed DEF SHA-256 as in release 1.4's record) and whose GDS gives release 1.4's base-layer digests.
- `spc_top_eco3`: **SIGNOFF PASS**, release 1.7's top. Its [frozen] table holds ports, pins, pin order, outline, placement, clock tree, base layers and the top metals to release 1.6's routed top (whose DEF make rebuilds with the digest of release 1.6's record), with the spare flop that joins a clock leaf listed: 0 cells added, removed, resized or moved, 23 nets rerouted against the bound of 30 set from the plan. Equivalence with the patched RTL is proved, by sign-off and by our own check, which also fails on release 1.6's top.
- Spares taken: group 16's flop, two NORs and AOI21 and group 23's inverter and NOR for the pending rise of `CTRL.ENABLE`, and group 10's buffer for the request's age, beside the eleven of releases 1.5 and 1.6. Every other spare is as in release 1.4 (`make eco3-spares`).
- Masks made again against release 1.6: Metal1 to Metal5 and Via1 to Via4 (9 masks). Every base layer, TopVia1, TopMetal1, TopVia2 and TopMetal2 stay, and the base-layer digests of the changed top (slices merged) and of the slice equal release 1.4's record (`runs/base-layers-1.4`, `make eco3-base-layers eco3-masks`).
- The patched bench passes. Its `enable` run now writes 0, 1 and 0 to `CTRL` behind a held beat and while the abandon marker waits inside the stalled block, and the top's intent bench judges writes raised just after the first and second `clk_ctrl` edges after a core release at 64 places of the release; each fails on release 1.6's sources (`runs/eco-1.7.rst`). Twenty hand-made mutants of the three revisions' changed lines are all caught (`make eco3-line-mutants`).
- Every own check passes on both tops: flat timing (0.012 ns past the borrowing latches at slow, hold 0.090 ns and 0.049 ns), flat skew (0.554 ns), clock pin slew (0.405 ns), summed IR drop (0.132% and 0.116%), current density (0.299 of the limit), capacitance (no driver over 80% of its Liberty limit at any corner, worst 69.8%), TopMetal2 spacing, the trunk rule (143 top nets), the L's area (6.790 mm2), the notch left free, the top's floorplan targets (pin sides and layers, macro orientations, halos), the lockup latches at every clock-domain hand-over of the chains, the scan flush through all 8 chains, the four-state check on the patched RTL, the spare check and the benches beside the locked ones on the patched copy (the revision bench reads 3).
- Open: `eco3_mutants` in `signoff/pending`. Of three held mutant draws over the two changed units (`make eco3-mutants`), 4 of 14 mutants in the changed logic survive. Two kinds change no output by reading (the pending rise's `token_free` term stuck at 0, and the enable markers' abandon flag stuck at 0). The third, the pending rise never reset (two mutants), is a gap of the tests: a rise pending at a core reset would then give a start whose sweep can overwrite a detector state word written just after the release, and the model cannot define a detector state word after a core reset, so the bench does not judge such a write. CI draws seed 1, in which none survives.
- Weaknesses that we know of: flat setup keeps only 0.012 ns past the borrowing latches at slow; the three spare flops that releases 1.6 and 1.7 use are outside the scan chains, so production test must cover the pending edges and the request's age with a functional pattern; in silicon a `clk_ctrl` edge finds `rst_core_n` high only once the pin has been high for 4 ns (the path to the request flag and its recovery time at slow), so a release closer to an edge may count as after it; the bench's runs take 117 s in all, over sign-off's 40 s note; the top's intent bench fails with seed 5 on a core reset that falls exactly on a falling `clk_core` edge, where its `frame_ready` check samples in the same time step (seeds 1 and 2, which make runs, are clear of it); the equalizer's beat-31 read bypass and hazard stall change no output since release 1.5; scan does not test the latch arrays' read and write selection; sign-off's equivalence of the slice rests on random cycles for 196 of its compare points; six of release 1.2's mutants survive the locked benches and are caught only by the benches beside them.

Release 1.6 is commit b6e9b2c, and main still builds its routed top as release 1.7's start. Its own sign-off configuration (`signoff/spc_top_eco2.toml`) and the checks of `eco/eco2.mk` other than its stage and `eco2-start` stay in the tree, outside `make signoff` and CI, and run at commit 9c8b19f. Release 1.6's record is `runs/release-1.6.rst`. Release 1.5 is commit ae726a2, and main still builds its routed top as release 1.6's start. Its own sign-off configuration (`signoff/spc_top_eco.toml`) and the checks of `eco/eco.mk` other than its stage stay in the tree, outside `make signoff` and CI, and run at ae726a2, whose record is `runs/release-1.5.rst`. Release 1.4 is commit 871a67a, and main still builds it: `make` on a clean checkout builds release 1.4's databases of both levels, and `make signoff` signs them off beside release 1.7's top. Release 1.4's own record is `runs/release-1.4.rst`. Earlier releases are built from their own commits: release 1.0 from aeec81f, release 1.1 from eb3f781, release 1.2 from f41c69b, release 1.2.1 from 1ba71ea and release 1.3 from b396e74. `make` on a clean checkout of such a commit rebuilds that release's databases, and `make signoff` its sign-off; its `make release` compared the locked files of its day.

## Targets and results

Release 1.7's figures come from release 1.7's release run of commit 2fb3de1 (`runs/release-1.7.rst`), in which release 1.4's databases were rebuilt and signed off beside it; release 1.4's capacitance from release 1.6's release run of commit b6e9b2c (`runs/release-1.6.rst`), and the rest of release 1.4's from its own release run of commit 871a67a (`runs/release-1.4.rst`). Current density is given for both by the corrected check (`runs/current-density-1.4.rst`). Release 1.5's and release 1.6's figures are in their records.

| target | specification | release 1.4 | release 1.7 |
|---|---|---|---|
| core clock at slow, 1.08 V, 125 C, derate 1.05 x 1.07 | 7.8125 ns | no negative slack at either level; +0.012 ns flat past the borrowing latches | the same; the changed paths keep 1.748 ns at slow |
| hold at every corner | 50 ps uncertainty | slice +0.172, +0.124, +0.073; top +0.111, +0.104, +0.050; flat +0.090 slow, +0.049 fast | slice the same; top +0.111, +0.103, +0.049; flat +0.090 slow, +0.049 fast |
| throughput | at most 1,152 cycles a hop | 1,025 (bench workload) | the same |
| skew over every core-clock sink | 0.7 ns | 0.554 ns at slow, 0.311 typical, 0.196 fast (flat, 20,039 sinks) | the same (20,041 sinks) |
| clock pin transition, both modes, every corner | 0.5 ns | 0.405 ns worst over 30,652 pins | the same over 30,655 pins |
| data transition | 1.0 ns | met at every corner (sign-off electrical) | the same |
| capacitance at 80% of the Liberty limit | every driver, every corner | no driver over 80% (own check); worst slice 43.3%, 39.8%, 38.6% and top 68.6%, 62.0%, 55.4% at slow, typical, fast | no driver over 80%; worst 69.8%, 62.5%, 55.4% (a revision bit's tie cell at slow and typical) |
| static IR drop, slice plus top | 2% a rail | VDD 0.132%, VSS 0.116% | the same |
| grid current density | 60% of the LEF's limit | at most 0.299 (top Metal1), 0.195 in the slice | the same |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | no TopMetal2 line over 5 um wide | the same, TopMetal2 unchanged |
| clock trunks | Metal4 and Metal5, double width and spacing | met on 67 slice and 143 top trunk nets (781 and 786 shapes) | the same; three clock leaf nets have gained a spare flop since release 1.4, no trunk changes |
| floorplan targets | utilization, keep-outs, pin sides, orientation, chains, layers | slice and top held to their targets (own check); T 60.1% at the floorplan, slice 68.1% and T 69.0% after placement | the same cells in the same places |
| channels between slices | at most 40 um | 37.80 um | the same |
| die plan | 7 mm2 | L of 6.790 mm2 (4,291.20 x 2,653.56 um), notch 2,576.64 x 1,784.16 um, 236 pins | the same outline and pins |
| cells | about 121,000 | 4 x 28,823 + 9,571 = 124,863 at synthesis; spares 4 x 462 + 938 placed | the same cells; 18 spares of the top carry logic |
| power at the workload, typical corner | release 1.2: slice 32.8 mW, top with slices 152.5 mW | slice 29.51 mW, top 133.13 mW | slice the same, top 133.15 mW |
| workload energy | release 1.2: 49,020 nJ and 227,840 nJ | 44,100 nJ and 198,946 nJ | 44,100 nJ and 198,972 nJ |
| flow's timing against sign-off's, 50 worst endpoints | within 0.05 ns (own) | slice within 0.001 ns, top within 0.014 ns | compared on release 1.4's databases only |
| mutants caught | 85% and 70% | top 29/30 and 19/20, slice 28/30 and 17/20 | the patched top 29/30 and 19/20; of three held draws over the changed units 10 of 14 in the changed logic caught (open item) and 20 of 20 hand-made line mutants |
| coverage | 90% of lines and branches | top 99.7% and 99.3%, slice 96.6% and 96.6% | patched top 99.7% and 99.3% |
| equivalence of the last netlists | proved | both levels' final netlists proved | the changed top's final netlist proved against the patched RTL |
| scan | 8 chains, flushed | slice chains 268 to 269, top chains 1,359 to 1,363, all flushed | the same chains, flushed on the changed netlist; lockup latches at both clock-domain hand-overs |
| metal-only change | base layers kept | - | 0 cells added, removed, resized or moved; 23 nets rerouted (bound 30); base-layer digests equal release 1.4's; Metal1 to Metal5 and Via1 to Via4 (9 masks) changed against release 1.6 |

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the plan (specification, floorplan, clocking, the releases' changes), interface notes, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file |
| `model/`, `tests/` | reference model, case generator, generated cases and faulty inputs for our own checks |
| `tb/` | the self-checking testbench, the slice's own bench, the event count's own bench, the scan flush and the four-state bench |
| `constraints/` | SDC by level and mode, and the long-life grade script |
| `flow/` | one script a stage for each level, with its settings |
| `eco/` | the metal revisions: release 1.5's, 1.6's and 1.7's patches of RTL, model, case generator, cases and benches, their metal-only stages (release 1.5's on release 1.4's routed top, release 1.6's on release 1.5's, release 1.7's on release 1.6's) and their make targets |
| `scripts/` | our own checks on the layouts, the power breakdown, the timing comparison and the landing script |
| `signoff/` | sign-off configurations, locked limits and the open items |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with versions |

## Building and testing

The project needs the sign-off command `signoff`, which is the project's sign-off, the IHP SG13G2 kit (`PDK_ROOT`), OpenROAD-flow-scripts' IHP platform (`FLOW_HOME`), OpenROAD, KLayout, Verilator, and the four tools listed in `tools/README.rst`, which also says which tool runs each step.

The test command is

    make ci

which runs the bench, coverage and mutants at both levels, the event count's own bench with one draw of its mutants and the proof of its surviving mutant kind, the benches beside the locked ones for release 1.2's surviving mutants, the flow of both levels at full size through detailed routing with its checks, the trunk check on both routed levels and on its faulty inputs, the spare check of both levels and on a faulty copy, both levels' GDS with their base-layer digests and the digest compare on a changed copy, the comparison of the flow's routed timing with sign-off's at both levels, the early sign-off, both levels' floorplan checks, equivalence and our own netlist checks, the capacitance check of both levels and the changed top at 80% of the Liberty limits at every corner, the top's floorplan targets (pin sides, macro orientations, halos) and the chains' lockup latches with their fault cases, and for release 1.7's ECO the patched copy's bench, coverage and a mutant draw held to the changed units, release 1.5's and release 1.6's stages on release 1.4's routed top and release 1.7's on them through detailed routing, its equivalence with the patched RTL, its spares, base layers and changed masks, and the hand-made mutants of the three revisions' changed lines, in about 23 minutes on 15 cores. `make` builds the databases and GDS of both levels and the slice's timing views. `make signoff` rebuilds every level, release 1.5's ECO on release 1.4's top, release 1.6's on that and release 1.7's on release 1.6's, and runs the whole sign-off of the three configurations (`spc_slice`, `spc_top`, `spc_top_eco3`), our checks on both tops, the grade reports and the hand-off views, which are release 1.7's; `make release` does the same under sign-off's release bars, against the figures that a recording run (`make signoff SIGNOFF_FLAGS=--record`) left in `runs/signoff.csv`. `make eco3-mutants` draws mutants three times in the two units that release 1.7 changes and lists every one in the changed logic (about 40 minutes), and `make eco3-line-mutants` runs the hand-made mutants of the three revisions' changed lines. `make power-breakdown` tables each level's sign-off power by group, unit and kind of cell, and `make count-mutants` runs the event count's bench past 2^32 records and draws mutants in the count alone, three times (about three hours). `make count-proof` proves that the count's unreset clear mutant gives the count's output in every cycle from reset with `scan_en` low (8 s), and `make count-proof-fails` shows the same proof failing on a mutant that the bench catches. `make check-spares-slice` and `make check-spares-top` report each level's spares and hold them to the plan, and `make base-layers` writes the digests of both levels' base layers, which `make base-layers-compare BASE=DIR` holds a later GDS to. Results go to `build/`, which is never committed.

## Hand-off

The views and reports for chip integration are built from the routed databases that the flow leaves, and never rebuild them. They are release 1.7's: `make signoff` builds them with `make eco3-views` from the changed top beside the unchanged slice, and writes the grade reports of both into `build/reports` (release 1.4's into `build/reports/release-1.4`). `make views` alone builds release 1.4's. The integration notes (`doc/integration.rst`) say what the views hold and give the figures of release 1.7's databases.

| target | builds | result |
|---|---|---|
| `make eco3-views`, `make views` | release 1.7's or release 1.4's views in `build/views/LEVEL/`: DEF, database, GDS, LEF, Liberty and SPEF at the slow, typical and fast corners, netlists with and without supply pins, the SDC of each mode, and the notch check | notch free in the top's GDS and LEF |
| `make grade-reports` | `build/reports/trunk_LEVEL.rpt` and `current_density_LEVEL.rpt`, one line a trunk net or grid layer | 67 slice and 143 top trunk nets, all within the rule; worst current density 0.195 (slice) and 0.299 (top) of the grade's limit, release 1.7 |
| `make integration-figures` | outline, notch, pins, supply pins and clock latencies of both levels, for the integration notes | under 1 s after `make views` |
| `make pin-compare OLD_LEF=FILE OLD_SLICE_LEF=FILE` | every pin of an earlier release's top and slice LEFs against this one's: edge, layers, direction, order along the edge, and the pins that moved; a slice pin must also keep its shapes exactly, supply straps included | release 1.4 against release 1.3: top 234 signal pins, slice 153 signal and 2 supply pins, none moved |
| `make notch-free-fails`, `trunk-check-fails`, `trunk-widen-fails`, `current-density-fails`, `pin-compare-fails` | each check, and the route stage's trunk widening, on a faulty input from `tests/cases/layout/`, which must fail | each fails as expected |
