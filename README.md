# Peipus-SPC

Peipus-SPC is the edge-enhanced spectrogram correlator of a towed-array acoustic monitoring processor. Sixteen beams of 128-bin log-power frames arrive on a 64-bit stream. The block equalizes each bin against a decaying noise estimate, correlates the frames of every beam against sixteen sweep kernels over 64 hops, and reports detections as 64-bit event records. It is built on IHP SG13G2 at 128 MHz as four hardened `spc_slice` partitions and the `spc_top` around them, with 20 SRAMs, closed to a long-life grade.

![Routed top](doc/layout_top.png)

## Status

Both levels are placed, routed and streamed to GDS at full size from the RTL, and RTL freeze is declared in the plan.

- `spc_slice`: **SIGNOFF PASS** in run slice-12 (28 checks passed).
- `spc_top`: **SIGNOFF PASS** in run top-10 (30 checks passed, the hardened slices' level check included).
- Our own checks pass on these databases: flat timing, skew, clock slew, summed IR drop, current density, TopMetal2 spacing, the trunk rule, equivalence, the scan flush and the four-state reset check.
- **Open:** the L covers 7.689 mm2 against the die plan's 7 mm2 (`die_area` in `signoff/pending`). So although both levels give SIGNOFF PASS and our checks pass, the design misses one of its targets.

## Targets and results

Figures come from the sign-off runs slice-12 and top-10 (`runs/runs.csv`, `runs/signoff.csv`) and from our own checks on the same databases (`runs/spc_top_signoff_2.rst`). The design sources of those runs are those of commit 8015761.

| target | specification | measured |
|---|---|---|
| core clock at slow, 1.08 V, 125 C, long-life derates | 7.8125 ns | slice setup +0.098 ns, top +0.507 ns |
| hold at fast | 50 ps uncertainty | slice +0.054 ns, top +0.001 ns |
| flat timing across the hierarchy | no negative slack | setup +0.099 ns at slow, hold +0.002 ns at fast |
| throughput | at most 1,152 cycles a hop | 1,025 (bench workload) |
| skew over every core-clock sink | 0.7 ns | 0.646 ns at slow, 0.404 typical, 0.285 fast |
| clock pin transition, both modes, every corner | 0.5 ns | 0.319 ns worst over 32,551 pins |
| data transition, capacitance at 80% | 1.0 ns, 80% of Liberty | met at every corner (sign-off electrical) |
| static IR drop, slice plus top | 2% a rail | VDD 0.191%, VSS 0.128% |
| grid current density | 60% of the LEF's limit | at most 0.38 of that share (top Metal1) |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | no TopMetal2 line over 5 um wide |
| clock trunks | Metal4 and Metal5, double width and spacing | met on 30 slice and 43 top trunk nets |
| utilization | 62% slice, 60% top | 61.5% and 60% at the floorplan, 65.8% and 66.6% after placement |
| channels between slices | at most 40 um | 37.80 um |
| die plan | 7 mm2 | **L of 7.689 mm2** (bounding box 4,289.76 x 2,989.98 um) |
| cells | about 121,000 | 4 x 27,993 + 13,702 = 125,674 at synthesis |
| mutants caught | 85% and 70% | top 30/30 and 20/20, slice 27/30 and 19/20 |
| coverage | 90% of lines and branches | top 99.7% and 99.2%, slice 98.6% and 98.8% |
| equivalence of the last netlists | proved | both levels proved |
| scan | 8 chains a level, flushed | slice chains of 606 to 607, top chains of 2,826 to 2,831 |
| power at the workload | | slice 42.6 mW, top 200.6 mW (typical corner) |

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

which runs the bench, coverage and mutants at both levels, the flow of both levels at full size through detailed routing with its checks, the early sign-off, and our own netlist checks, in about 10 minutes on 15 cores. `make signoff` rebuilds every level and runs the whole sign-off and our checks. Results go to `build/`, which is never committed.

## Hand-off

The views and reports for chip integration are built from the routed databases that the flow leaves (`make top-gds`, or `make signoff`), and never rebuild them. The integration notes (`doc/integration.rst`) say what the views hold and give the figures of the current databases.

| target | builds | on runs slice-12 and top-10 |
|---|---|---|
| `make views` | `build/views/LEVEL/`: DEF, database, GDS, LEF, Liberty and SPEF at the slow, typical and fast corners, netlists with and without supply pins, the SDC of each mode, and the notch check | 34 s; notch free in the top's GDS and LEF |
| `make grade-reports` | `build/reports/trunk_LEVEL.rpt` and `current_density_LEVEL.rpt`, one line a trunk net or grid layer | 11 s, or 9 minutes with the sign-off ir runs that it needs; 30 and 43 trunk nets comply, worst current density 0.219 and 0.380 of the grade's limit |
| `make integration-figures` | outline, notch, pins, supply pins and clock latencies of both levels, for the integration notes | under 1 s after `make views` |
| `make notch-free-fails`, `trunk-check-fails`, `current-density-fails` | each check on a faulty input from `tests/cases/layout/`, which must fail | each fails as expected |

