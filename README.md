# Peipus-SPC

Peipus-SPC is the edge-enhanced spectrogram correlator of a towed-array acoustic monitoring processor. Sixteen beams of 128-bin log-power frames arrive on a 64-bit stream. The block equalizes each bin against a decaying noise estimate, correlates the frames of every beam against sixteen sweep kernels over 64 hops, and reports detections as 64-bit event records. It is built on IHP SG13G2 at 128 MHz as four hardened `spc_slice` partitions and the `spc_top` around them, with 20 SRAMs, closed to a long-life grade.

![Routed top of release 1.2.1: four slices and T in the L, the notch at the north-east](doc/layout_top.png)

![Routed slice of release 1.2.1: banks along the north and south edges, the logic band between them](doc/layout_slice.png)

## Status

Release 1.2.1 is commit 1ba71ea. It keeps release 1.2's function, ports, outline and targets, and builds the clock trunks so that the grade's rule holds at both levels: the route stage widens the segments that the router tapers beside supply vias and routes a net again where there is no room, and the top's trunk cells keep room for the rule at their pins (plan, section on release 1.2.1; `runs/trunks-1.2.1.rst`, which also shows the rule holding on four changed layouts). `make release`, run on a clean checkout in which the lock check compared the locked files, with an empty build folder, gave SIGNOFF PASS for both levels under the release bars. Its record is `runs/release-1.2.1.rst`.

- `spc_slice`: **SIGNOFF PASS**, 29.16 mW and 43,570 nJ at the workload against goals of 32.8 mW and 49,020 nJ.
- `spc_top`: **SIGNOFF PASS**, 131.72 mW and 196,841 nJ with the slices against goals of 152.5 mW and 227,840 nJ.
- Every other own check passes, the trunk rule included (36 slice and 140 top trunk nets, no segment under double width or spacing, none off Metal4 and Metal5): flat timing, flat skew (0.568 ns at slow), clock pin slew, summed IR drop, current density, TopMetal2 spacing, the L's area (6.813 mm2, release 1.1's outline), the notch left free, the scan flush through all 8 chains, the four-state check, the equivalence of both levels' final netlists and the benches for release 1.2's surviving mutants. The hierarchy is signed off at the long-life grade with trunks and current density within limit.
- One own check stands open, as decided for this release: the top's floorplan check reads T's utilization at the floorplan as 0.568 against the specification's 60% (0.638 after placement), since T keeps release 1.1's width so that the outline and every pin stay where the chip has them (`utilization_top` in `signoff/pending`).
- Also open in `signoff/pending`: 4 output port hold pairs of the slice 0.067 ns apart between the flow and sign-off, from the reference register that sign-off picks for each corner alone; and the event count's own draw. Every mutant of the count's fourth byte is now caught, with a bench run to 0x2100_0000 records and a run past the wrap at 2^32, and the one kind that survived, its clear register never reset, is proved to change no output with `scan_en` low, as in use (`make count-proof`, `runs/count-proof-1.3.rst`). The full draw has not been run again since that proof, and CI's short draw can leave one mutant of the fourth byte alive under load.
- Release 1.2 (f41c69b) passed sign-off at both levels but not our trunk check, once at each level, so it was not signed off; release 1.1 (eb3f781) was the release before it that passed sign-off and all of our checks.
- Two of the power measures pay only in the 63 hops after a start or restart, which are 41% of the workload's hops: without them, as in steady operation, the slice would draw about 33.1 mW (estimate), above its goal.
- Weaknesses that we know of: scan does not test the latch arrays' read and write selection without two-cycle patterns; sign-off's equivalence of the slice rests on random cycles for 196 of 9,863 compare points in the return FIFO's gated lanes (our own equivalence check proves the slice's netlist in full); the flow's repairs at both corners in one session judge the output ports' hold against one reference register for both corners; six of the release's mutants survive the locked benches and are caught only by the benches beside them (`runs/mutant-survivors-1.2.1.rst`).

Earlier releases are built from their own commits: release 1.0 from aeec81f, release 1.1 (its ECO on release 1.0's routed top) from eb3f781 and release 1.2 from f41c69b. `make` on a clean checkout of such a commit rebuilds that release's databases, and `make signoff` its sign-off; its `make release` compared the locked files of its day.

## Targets and results

Release 1.2.1's figures come from its release run of commit 1ba71ea (`runs/release-1.2.1.rst`); release 1.2's from its own (`runs/release-1.2.rst`).

| target | specification | release 1.2 | release 1.2.1 |
|---|---|---|---|
| core clock at slow, 1.08 V, 125 C, derate 1.05 x 1.07 | 7.8125 ns | no negative slack at either level; flop-to-flop worst +0.094 ns flat | no negative slack at either level; flop-to-flop worst +0.094 ns flat, the latch arrays borrowing at most 2 ns |
| hold at every corner | 50 ps uncertainty | slice +0.195, +0.156, +0.086; top +0.073, +0.132, +0.051; flat +0.063 slow, +0.051 fast | slice +0.195, +0.156, +0.087; top +0.116, +0.158, +0.057; flat +0.088 slow, +0.057 fast |
| throughput | at most 1,152 cycles a hop | 1,025 | 1,025 (bench workload) |
| skew over every core-clock sink | 0.7 ns | 0.588 ns at slow, 0.373 typical, 0.265 fast | 0.568 ns at slow, 0.362 typical, 0.262 fast (flat, 20,041 sinks) |
| clock pin transition, both modes, every corner | 0.5 ns | 0.371 ns worst over 29,206 pins | 0.325 ns worst over 29,132 pins |
| data transition, capacitance at 80% | 1.0 ns, 80% of Liberty | met | met at every corner (sign-off electrical) |
| static IR drop, slice plus top | 2% a rail | VDD 0.114%, VSS 0.111% | VDD 0.136%, VSS 0.105% |
| grid current density | 60% of the LEF's limit | at most 0.413 of that share | at most 0.435 (top Metal1) |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | no TopMetal2 line over 5 um wide | same |
| clock trunks | Metal4 and Metal5, double width and spacing | **not met**: 1 segment under double width at each level (0.15 and 0.89 um) | met on 36 slice and 140 top trunk nets (820 and 781 shapes away from pins) |
| utilization | 62% slice, 60% top | slice 62% at the floorplan, 67.5% after placement; T 56.8% at the floorplan | slice the same; T 56.8% at the floorplan (**open**, release 1.1's width held), 63.8% after placement |
| channels between slices | at most 40 um | 37.80 um | 37.80 um |
| die plan | 7 mm2 | L of 6.813 mm2 (4,318.08 x 2,653.56 um), release 1.1's outline | the same outline, and the same 236 pins |
| slice outline | | 1,619.52 x 854.28 um, 1.384 mm2 | same |
| cells | about 121,000 | 4 x 28,823 + 9,555 = 124,847 at synthesis | the same |
| power at the workload, typical corner | release 1.2: slice 32.8 mW, top with slices 152.5 mW | slice 29.15 mW, top 131.91 mW | slice 29.16 mW, top 131.72 mW |
| workload energy | release 1.2: 49,020 nJ and 227,840 nJ | 43,566 nJ and 197,118 nJ | 43,570 nJ and 196,841 nJ |
| flow's timing against sign-off's, 50 worst endpoints | within 0.05 ns (own) | top within 0.015 ns; slice 6 output port hold pairs 0.053 ns apart | top within 0.019 ns setup and 0.000 ns hold; slice setup within 0.001 ns, 4 output port hold pairs 0.067 ns apart (**open**) |
| mutants caught | 85% and 70% | top 29/30 and 19/20, slice 28/30 and 17/20 | the same; each of the six survivors fails a bench beside the locked ones; the count's own full draw 142 of 144 caught or hung, the 2 survivors a clear register without reset, proved equivalent |
| coverage | 90% of lines and branches | top 99.7% and 99.3%, slice 96.6% and 96.6% | the same |
| equivalence of the last netlists | proved | both levels' final netlists proved | both levels' final netlists proved |
| scan | 8 chains, flushed | slice chains 268 to 269, top chains 1,358 to 1,364 | the same, all flushed |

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

The views and reports for chip integration are built from the routed databases that the flow leaves (`make top-gds`, or `make signoff`), and never rebuild them. The integration notes (`doc/integration.rst`) say what the views hold and give the figures of release 1.2's databases.

| target | builds | result |
|---|---|---|
| `make views` | the views in `build/views/LEVEL/`: DEF, database, GDS, LEF, Liberty and SPEF at the slow, typical and fast corners, netlists with and without supply pins, the SDC of each mode, and the notch check | notch free in the top's GDS and LEF |
| `make grade-reports` | `build/reports/trunk_LEVEL.rpt` and `current_density_LEVEL.rpt`, one line a trunk net or grid layer | 36 slice and 140 top trunk nets, all within the rule; worst current density 0.403 and 0.435 of the grade's limit |
| `make integration-figures` | outline, notch, pins, supply pins and clock latencies of both levels, for the integration notes | under 1 s after `make views` |
| `make notch-free-fails`, `trunk-check-fails`, `trunk-widen-fails`, `current-density-fails` | each check, and the route stage's trunk widening, on a faulty input from `tests/cases/layout/`, which must fail | each fails as expected |
