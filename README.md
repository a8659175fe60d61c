# Peipus-SPC

Peipus-SPC is the edge-enhanced spectrogram correlator of a towed-array acoustic monitoring processor. Sixteen beams of 128-bin log-power frames arrive on a 64-bit stream. The block equalizes each bin against a decaying noise estimate, correlates the frames of every beam against sixteen sweep kernels over 64 hops, and reports detections as 64-bit event records. It is built on IHP SG13G2 at 128 MHz as four hardened `spc_slice` partitions and the `spc_top` around them, with 20 SRAMs, closed to a long-life grade.

![Routed top: four slices and T in the L, the notch at the north-east](doc/layout_top.png)

![Routed slice: banks along the north and south edges, the logic band between them](doc/layout_slice.png)

## Status

Release 1.0 is commit aeec81f, built by `make release` from a clean checkout: the whole flow, a recording sign-off run of each level, our own checks, the grade reports and the hand-off views, then each level under sign-off's release bars. Both levels gave SIGNOFF PASS under the release bars. Its record is `runs/release-1.0.rst`.

- `spc_slice`: **SIGNOFF PASS** (runs slice-15 and release 1.0).
- `spc_top`: **SIGNOFF PASS** (runs top-15 and release 1.0), the hardened slices' level check included.
- Our own checks pass on the same databases: flat timing, skew, clock pin slew, summed IR drop, current density, TopMetal2 spacing, the trunk rule, the L's area against the die plan, the notch channel, equivalence, the scan flush and the four-state reset check.
- Since the first release candidate the RTL has changed once, for the die plan: the frame buffer and the event buffer are latch arrays and the window selectors shift in one stage. The plan's RTL freeze section gives the reason and the review table its second review.
- Weaknesses that we know of: flat skew has 10 ps in hand (0.690 ns against 0.7); scan does not test the latch arrays' read and write selection (about 17% of a slice's cells) without two-cycle patterns, which we have not generated.

## Targets and results

Figures come from the sign-off runs slice-15 and top-15 (`runs/signoff.csv`, `runs/runs.csv`) and from our own checks on the same databases. Their design sources are those of commit aeec81f (release 1.0), whose own run gave the same figures.

| target | specification | measured |
|---|---|---|
| core clock at slow, 1.08 V, 125 C, derate 1.05 x 1.07 | 7.8125 ns | no negative slack at either level; flop-to-flop worst +0.057 ns flat, the latch arrays borrowing at most 2 ns |
| hold at every corner | 50 ps uncertainty | slice +0.169 slow, +0.109 fast; top +0.285 slow, +0.123 fast; flat +0.261 slow, +0.101 fast |
| throughput | at most 1,152 cycles a hop | 1,025 (bench workload) |
| skew over every core-clock sink | 0.7 ns | 0.690 ns at slow, 0.395 typical, 0.260 fast (flat, 20,017 sinks) |
| clock pin transition, both modes, every corner | 0.5 ns | 0.370 ns worst over 28,696 pins |
| data transition, capacitance at 80% | 1.0 ns, 80% of Liberty | met at every corner (sign-off electrical) |
| static IR drop, slice plus top | 2% a rail | VDD 0.147%, VSS 0.132% |
| grid current density | 60% of the LEF's limit | at most 0.328 of that share (top Metal1) |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | no TopMetal2 line over 5 um wide |
| clock trunks | Metal4 and Metal5, double width and spacing | met on 32 slice and 107 top trunk nets |
| utilization | 62% slice, 60% top | 61.6% and 60% at the floorplan, 67% at both after placement |
| channels between slices | at most 40 um | 37.80 um |
| die plan | 7 mm2 | L of 6.813 mm2 (bounding box 4,318.08 x 2,653.56 um, notch 2,603.52 x 1,784.16 um) |
| slice outline | | 1,619.52 x 854.28 um, 1.384 mm2 |
| cells | about 121,000 | 4 x 28,149 + 11,468 = 124,064 at synthesis |
| mutants caught | 85% and 70% | slice 30/30 and 20/20 with its own bench, 28/30 and 19/20 by the top-level bench alone at the release; top 30/30 and 20/20 (runs/mutants.rst, runs/release-1.0.rst) |
| coverage | 90% of lines and branches | top 99.7% and 99.2%, slice 98.6% and 99.0% |
| equivalence of the last netlists | proved | both levels proved |
| scan | 8 chains, flushed | slice chains of 268 to 269, top chains of 1,354 to 1,361 |
| power at the workload | | slice 38.6 mW, top 178.9 mW with the slices (typical corner) |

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
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with versions |

## Building and testing

The project needs the sign-off command `signoff`, which is the project's sign-off, the IHP SG13G2 kit (`PDK_ROOT`), OpenROAD-flow-scripts' IHP platform (`FLOW_HOME`), KLayout, Verilator, and the four tools listed in `tools/README.rst`, which also says which tool runs each step.

The test command is

    make ci

which runs the bench, coverage and mutants at both levels, the flow of both levels at full size through detailed routing with its checks, the early sign-off, and our own netlist checks, in about 10 minutes on 15 cores. `make signoff` rebuilds every level and runs the whole sign-off, our checks, the grade reports and the hand-off views; `make release` does the same with sign-off's release bars and records its figures. Results go to `build/`, which is never committed.

## Hand-off

The views and reports for chip integration are built from the routed databases that the flow leaves (`make top-gds`, or `make signoff`), and never rebuild them. The integration notes (`doc/integration.rst`) say what the views hold and give the figures of the current databases.

| target | builds | on runs slice-15 and top-15 |
|---|---|---|
| `make views` | `build/views/LEVEL/`: DEF, database, GDS, LEF, Liberty and SPEF at the slow, typical and fast corners, netlists with and without supply pins, the SDC of each mode, and the notch check | 34 s; notch free in the top's GDS and LEF |
| `make grade-reports` | `build/reports/trunk_LEVEL.rpt` and `current_density_LEVEL.rpt`, one line a trunk net or grid layer | 11 s, or 9 minutes with the sign-off ir runs that it needs; 32 and 107 trunk nets comply, worst current density 0.257 and 0.328 of the grade's limit |
| `make integration-figures` | outline, notch, pins, supply pins and clock latencies of both levels, for the integration notes | under 1 s after `make views` |
| `make notch-free-fails`, `trunk-check-fails`, `current-density-fails` | each check on a faulty input from `tests/cases/layout/`, which must fail | each fails as expected |

