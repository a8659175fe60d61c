# Peipus-SPC

Peipus-SPC is the edge-enhanced spectrogram correlator of a towed-array acoustic monitoring processor. Sixteen beams of 128-bin log-power frames arrive on a 64-bit stream. The block equalizes each bin against a decaying noise estimate, correlates the frames of every beam against sixteen sweep kernels over 64 hops, and reports detections as 64-bit event records. It is built on IHP SG13G2 at 128 MHz as four hardened `spc_slice` partitions and the `spc_top` around them, with 20 SRAMs, closed to a long-life grade.

![Routed top of release 1.1: four slices and T in the L, the notch at the north-east](doc/layout_eco.png)

![Routed slice: banks along the north and south edges, the logic band between them](doc/layout_slice.png)

## Status

Release 1.1 is commit eb3f781. It adds the register `EVENTS` (0x00A), the number of records taken at the event port since it was last cleared, as an ECO on release 1.0's routed top: the change is a patch in `eco/` that make applies to a copy of the sources, and a stage on the routed top brings it in (plan, section on release 1.1; `runs/eco-1.1.rst`). Release 1.0 (commit aeec81f) is unchanged and still builds: `make` rebuilds its databases of both levels bit for bit, then the ECO. `make release`, run on a clean checkout in which the lock check compared the locked files, gave SIGNOFF PASS under the release bars for all three configurations, in 61 minutes. Its record is `runs/release-1.1.rst`.

- `spc_slice`: **SIGNOFF PASS** (release 1.0's database, untouched).
- `spc_top`: **SIGNOFF PASS** (release 1.0's top).
- `spc_top_eco`: **SIGNOFF PASS** (release 1.1's top), with a frozen table against release 1.0's routed top: 300 cells added, none removed, moved or resized, 774 nets rerouted. Sign-off judged the hand-off GDS itself, with its boundary cut to the L.
- Our own checks pass on release 1.1's top: flat timing, skew, clock pin slew, summed IR drop, current density, TopMetal2 spacing, the trunk rule, the L's area, the notch left free, equivalence of the ECO's netlist with the patched RTL, the scan flush through the changed chain and the four-state reset check.
- Weaknesses that we know of: 5 of the 36 mutants drawn in the count's logic over three draws survive (all in the stepping of its fourth byte, which needs 2^24 records, far past what a bench run reaches; listed in `signoff/pending`); scan does not test the latch arrays' read and write selection without two-cycle patterns; a read path of release 1.0 that the ECO lengthened is held by the repair's margin on those paths, which the flow reads about 0.35 ns more optimistically than sign-off.

## Targets and results

Release 1.0's figures come from runs slice-15 and top-15, which its release rebuilt identically; release 1.1's from run eco-07 (`runs/signoff.csv`, `runs/runs.csv`), which the release 1.1 run rebuilt identically, and from our own checks on it. Only the top changed.

| target | specification | release 1.0 | release 1.1 |
|---|---|---|---|
| core clock at slow, 1.08 V, 125 C, derate 1.05 x 1.07 | 7.8125 ns | no negative slack at either level; flop-to-flop worst +0.057 ns flat, the latch arrays borrowing at most 2 ns | no negative slack; flop-to-flop worst +0.075 ns flat |
| hold at every corner | 50 ps uncertainty | slice +0.169 slow, +0.109 fast; top +0.285 slow, +0.211 typical, +0.115 fast; flat +0.261 slow, +0.101 fast | top +0.291 slow, +0.190 typical, +0.100 fast; flat +0.218 slow, +0.101 fast |
| throughput | at most 1,152 cycles a hop | 1,025 (bench workload) | 1,025 |
| skew over every core-clock sink | 0.7 ns | 0.690 ns at slow, 0.395 typical, 0.260 fast (flat, 20,017 sinks) | 0.681 ns at slow, 0.392 typical, 0.268 fast (flat, 20,054 sinks) |
| clock pin transition, both modes, every corner | 0.5 ns | 0.370 ns worst over 28,696 pins | 0.382 ns worst over 28,761 pins |
| data transition, capacitance at 80% | 1.0 ns, 80% of Liberty | met at every corner (sign-off electrical) | met |
| static IR drop, slice plus top | 2% a rail | VDD 0.147%, VSS 0.132% | VDD 0.147%, VSS 0.132% |
| grid current density | 60% of the LEF's limit | at most 0.328 of that share (top Metal1) | at most 0.436 (top Metal1, beside the new cells) |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | no TopMetal2 line over 5 um wide | same |
| clock trunks | Metal4 and Metal5, double width and spacing | met on 32 slice and 107 top trunk nets | same |
| utilization | 62% slice, 60% top | 61.6% and 60% at the floorplan, 67% at both after placement; top cells 309,577 um2 (sign-off's 87.35% of its rows) | floorplan unchanged; top cells 314,588 um2 (87.42%) |
| channels between slices | at most 40 um | 37.80 um | same |
| die plan | 7 mm2 | L of 6.813 mm2 (bounding box 4,318.08 x 2,653.56 um, notch 2,603.52 x 1,784.16 um) | same outline |
| slice outline | | 1,619.52 x 854.28 um, 1.384 mm2 | same |
| cells | about 121,000 | 4 x 28,149 + 11,468 = 124,064 at synthesis | top 11,553 at synthesis; 18,343 placed at the top (18,043 before) |
| mutants caught | 85% and 70% | slice 30/30 and 20/20 with its own bench, 28/30 and 19/20 by the top-level bench alone; top 30/30 and 20/20 | 30/30 and 20/20; in the count's own logic 31 of 36 over three draws |
| coverage | 90% of lines and branches | top 99.7% and 99.2%, slice 98.6% and 99.0% | 99.7% and 99.3% |
| equivalence of the last netlists | proved | both levels proved | the ECO's netlist against the patched RTL proved; against release 1.0's RTL it fails, as it must |
| scan | 8 chains, flushed | slice chains of 268 to 269, top chains of 1,354 to 1,361 | chain 3 1,396 (the top's segment 283 to 320), the others unchanged |
| power at the workload | | slice 38.6 mW, top 178.9 mW with the slices (typical corner) | top 179.4 mW |
| ECO size | own goals | | 300 cells added (at most 1,000), 0 removed (700), 0 moved (0), 774 nets rerouted (2,850) |

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the plan (specification, floorplan, clocking), interface notes, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file |
| `model/`, `tests/` | reference model, case generator, generated cases and faulty inputs for our own checks |
| `tb/` | the self-checking testbench, the slice's own bench, the scan flush and the four-state bench |
| `constraints/` | SDC by level and mode, and the long-life grade script |
| `flow/` | one script a stage for each level, with its settings |
| `scripts/` | our own checks on the layouts and the landing script |
| `signoff/` | sign-off configurations, locked limits and the open items |
| `eco/` | release 1.1's change: the patch on a copy of the sources, the ECO stage's scripts and its make include |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with versions |

## Building and testing

The project needs the sign-off command `signoff`, which is the project's sign-off, the IHP SG13G2 kit (`PDK_ROOT`), OpenROAD-flow-scripts' IHP platform (`FLOW_HOME`), KLayout, Verilator, and the four tools listed in `tools/README.rst`, which also says which tool runs each step.

The test command is

    make ci

which runs the bench, coverage and mutants at both levels and on release 1.1's patched copy, the flow of both levels at full size through detailed routing with its checks, the ECO stage with the equivalence of its netlist, the early sign-off, and our own netlist checks, in about 17 minutes on 15 cores. `make` builds release 1.0's databases of both levels and release 1.1's top. `make signoff` rebuilds every level and the ECO, and runs the whole sign-off of the three configurations, our checks on both tops, the grade reports and the hand-off views; `make release` does the same under sign-off's release bars, against the figures that a recording run (`make signoff SIGNOFF_FLAGS=--record`) left in `runs/signoff.csv`. `make eco-mutants` draws mutants in the count's logic alone, three times. Results go to `build/`, which is never committed.

## Hand-off

The views and reports for chip integration are built from the routed databases that the flow leaves (`make top-gds`, or `make signoff`), and never rebuild them. Release 1.1's views are those of `make eco-views` (`build/eco/views/LEVEL/`) and its grade reports those of `make eco-grade-reports` (`build/eco/grade_reports/`), from the changed top beside the unchanged slice. The integration notes (`doc/integration.rst`) say what the views hold and give the figures of release 1.1's databases.

| target | builds | result |
|---|---|---|
| `make views` | release 1.0's views in `build/views/LEVEL/`: DEF, database, GDS, LEF, Liberty and SPEF at the slow, typical and fast corners, netlists with and without supply pins, the SDC of each mode, and the notch check | 34 s; notch free in the top's GDS and LEF |
| `make grade-reports` | `build/reports/trunk_LEVEL.rpt` and `current_density_LEVEL.rpt`, one line a trunk net or grid layer | 11 s, or 9 minutes with the sign-off ir runs that it needs; 32 and 107 trunk nets comply, worst current density 0.257 and 0.328 of the grade's limit |
| `make eco-views` | release 1.1's views in `build/eco/views/LEVEL/`, the same kinds of file; the top's GDS with the L-cut boundary is the one that sign-off judged | notch free in the top's GDS and LEF (release 1.1 run) |
| `make eco-grade-reports` | `build/eco/grade_reports/`, the same reports for release 1.1 | 32 and 107 trunk nets comply, worst current density 0.257 and 0.436 of the grade's limit |
| `make integration-figures` | outline, notch, pins, supply pins and clock latencies of both levels, for the integration notes | under 1 s after `make views` |
| `make notch-free-fails`, `trunk-check-fails`, `current-density-fails` | each check on a faulty input from `tests/cases/layout/`, which must fail | each fails as expected |

