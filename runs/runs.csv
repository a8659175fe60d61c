run,level,stage_reached,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,note
slice-01,spc_slice,placement,-0.914,-222.69,,,,,ret_ready at the broadcast's budget of 6.25 ns
slice-02,spc_slice,placement,-0.206,-0.998,-0.360,,,634332,ret_ready at 5.0 ns
slice-03,spc_slice,placement,-0.231,-0.574,-0.380,,,628713,Liberty copies at 80% of each capacitance limit
slice-04,spc_slice,placement,-0.110,-0.754,-0.386,,,629664,scan ports timed in func; early sign-off PARTIAL
slice-05,spc_slice,placement,-0.074,-0.928,-0.380,,,629752,placement density 0.80
slice-06,spc_slice,placement,-0.176,-0.398,-0.385,,,628564,side margins at 5.28 um; die 1619.52 x 1016.82 um
slice-07,spc_slice,detailed route,-0.050,-0.050,,138,0,,first route; sign-off slack and electrical only: tie-tree slews 1.73 ns; 62 ports without buffer; clock slew 160 ps at typ
slice-08,spc_slice,detailed route,-0.403,-5.299,,,0,,tie trees removed; port buffers kept; tree at 0.2 ns; flow read +0.056 on nominal wires
slice-09,spc_slice,detailed route,-0.025,-0.025,,,0,,wires scaled as sign-off scales them; test inputs free in repair_design; flow figures only
slice-10,spc_slice,GDS,0.114,0.000,0.047,,0,671074,port buffers of eight drives; first full sign-off
slice-11,spc_slice,GDS,0.098,0.000,0.054,388,0,672591,bank hold margin 0.25 ns at slow; full sign-off SIGNOFF OPEN on gatesim
top-01,spc_top,placement,1.275,0.000,,,,,stand-in slice views; notch mouth 231 of 400 tracks
top-02,spc_top,placement,1.303,0.000,-0.231,,,,placed-slice views; T utilization 0.660; notch mouth 196 of 400 tracks; L 7.688 mm2
top-03,spc_top,global route,-3.205,,-0.332,23844,,,memories flush against S1; repair added 35606 buffers; stopped
top-04,spc_top,detailed route,0.618,0.000,-0.010,204,4,,channel of 100 um beside S1; four rail shorts on the slices' edges
top-05,spc_top,detailed route,0.802,0.000,-0.013,275,0,,rows touching the slices cut
top-06,spc_top,GDS,0.391,0.000,0.014,0,0,409310,routed-slice views; channel 130 um; full sign-off FAIL on crossings names; scan_en slews; levels
top-07,spc_top,GDS,0.266,0.000,0.044,0,0,412827,crossings named in full; scan_en trees repaired with case analysis lifted; full sign-off OPEN on levels only
top-08,spc_top,GDS,0.507,0.000,0.001,0,0,405760,trunks kept to Metal4 and Metal5; legs evened out in passes; flat skew 0.637 ns; full sign-off OPEN on levels only
slice-12,spc_slice,GDS,0.098,0.000,0.054,388,0,672591,bench judges ports from the first clock edge in reset; full sign-off SIGNOFF PASS
top-09,spc_top,GDS,0.507,0.000,0.001,0,0,405760,top-08's database after the slice passed; full sign-off FAIL only on the stale pending row for levels
top-10,spc_top,GDS,0.507,0.000,0.001,0,0,405760,same database with the row removed; full sign-off SIGNOFF PASS
hold-01,spc_top,detailed route,0.580,0.000,0.035,,0,407647,top-10's flow from the tree at the 1.1235 grade; memory hold margin 0.1; sign-off slack and electrical only; flat skew 0.708 ns
hold-02,spc_top,detailed route,0.501,0.000,-0.011,,0,406692,memory hold margin 0.2; design repair after hold repair takes the delay cells at the detector state's data pins back to buffers
hold-03,spc_slice,GDS,0.125,0.000,0.085,,0,676359,hold repaired at slow and fast together; electrical fails on one slew of 1.039 ns
hold-04,spc_slice,GDS,0.106,0.000,0.091,,0,675795,global-route repair keeps 10% of the slew limit; slack and electrical pass
hold-05,spc_top,detailed route,0.744,0.000,0.009,,0,356103,two corners; hold repair last at global route; extracted register trees 0.1 ns earlier at fast
hold-06,spc_top,GDS,0.729,0.000,0.100,,0,358175,hold repaired again on routed wires; slack and electrical pass; flat hold +0.083 ns at fast; flat skew 0.799 ns
slice-13,spc_slice,GDS,-0.039,-0.056,0.006,,0,554680,latch arrays and bin stage; band 434.70 um; die 1.384 mm2; full sign-off FAIL on one window path and a slew of 1.005 ns
slice-14,spc_slice,GDS,-0.251,-1.936,0.047,,0,,repair margin in the clock uncertainty past the latches; one read-half register drives 1024 selects through ten buffers
slice-15,spc_slice,GDS,0.051,0.000,0.059,,0,,read half in eight copies and bin in two; repair weighs period over area; routed repair; sign-off slack electrical and clocks pass
top-11,spc_top,placement,,,,,,,notch-side channel 80.64 um: 209 wires over 62% of 336 tracks at placement and 293 guides (87%) at global route
top-12,spc_top,global route,0.245,0.000,0.139,3,,,channel 88.80 um: 251 guides (68%); T 38 um wider and 110 um lower overflows at the kernel store's south-east corner
top-13,spc_top,detailed route,0.582,0.000,0.047,0,0,,east channel in T 150 um routes; L 6.811 mm2
top-14,spc_top,GDS,0.609,0.000,0.122,0,0,,channel 89.76 um for both trunk legs; hold at slow and fast together; L 6.813 mm2
top-14-signoff,spc_top,GDS,0.609,0.000,0.122,0,0,,full sign-off FAIL: crossings on a chain ending at the control reset's released flop; fanout 19 at the clock gates' root with the event buffer's 16 gates
top-15,spc_top,GDS,0.211,0.000,0.112,0,0,309577,clock gates in groups of at most eight; crossing listed; full sign-off SIGNOFF PASS; flat skew 0.690 ns
slice-15-signoff,spc_slice,GDS,0.051,0.000,0.059,,0,544569,full sign-off SIGNOFF PASS; survivors 9 28 96 later caught by the latches case and the slice bench
release-1.0,both,GDS,0.057,0.000,0.101,0,0,,make release from a clean clone of aeec81f: recording runs and release-bar runs SIGNOFF PASS at both levels; own checks pass; identical to slice-15 and top-15
eco-01,spc_top_eco,GDS,-2.116,,0.122,,0,,whole read-data cone copied (725 gates) with a plain incrementer: a 23-gate ripple in the count
eco-02,spc_top_eco,GDS,-0.624,,0.122,,0,,count in bytes with flags; event_ready straight into the count: 12 levels after the pin
eco-03,spc_top_eco,GDS,-0.378,,0.108,,0,,take and clear held; flow +0.116 but sign-off short on release 1.0's read path; 1109 cells added and 3375 nets rerouted over the goals
eco-04,spc_top_eco,GDS,-0.047,,0.115,,0,,count read through 32 new flops beside read_data: far flops after legalization; sign-off -0.047 to -0.921 ns over variants; clock slew over at typical
eco-05,spc_top_eco,GDS,-0.225,,0.106,,0,,read_kept OR on the read data register's own next value; own clock tree; read path short by the OR's delay
eco-06,spc_top_eco,GDS,0.000,0.000,0.106,,0,314555,paths into read_data repaired with 0.4 ns more margin; sign-off PASS on every layout check; 296 cells added 0 removed 0 moved 801 nets rerouted
eco-07,spc_top_eco,GDS,0.000,0.000,0.100,,0,,clock root buf_16 and joint chosen again on routed wires; flat skew 0.681 ns (eco-06 0.781) and clock pin slew 0.382 ns (eco-06 0.651)
release-1.1,both,GDS,0.075,0.000,0.100,0,0,314588,make release from a clean clone of eb3f781 with the lock compared: spc_slice spc_top spc_top_eco SIGNOFF PASS under the release bars; own checks pass on both tops; identical to slice-15 top-15 and eco-07
slice-16,spc_slice,GDS,0.000,0.000,0.109,0,0,544569,baseline of release 1.2: folded sources; the routed slice is release 1.0's cell for cell (same DEF checksum); SIGNOFF PASS; 38.59 mW and 57672 nJ at the workload
top-16,spc_top,GDS,-0.345,,0.085,0,0,314174,baseline of release 1.2: folded sources with release 1.1's flow; SIGNOFF FAIL: setup -0.345 ns into a noise bank address; 12 reset pins of the event buffer at 1.11 ns slew; a scan crossing entry that matches nothing; 179.40 mW and 268091 nJ with the slices
timing-slice-01,spc_slice,finish,0.167,0.000,0.089,,0,,cut resistances from the LEF and routed wires extracted as sign-off extracts them; sign-off slack PASS; against sign-off at its 50 worst: setup within 0.000 ns and hold 0.034 ns; WNS at ret_value[15] where the port budget's reference register reads 0.19 ns pessimistic
timing-top-01,spc_top,finish,0.290,0.000,0.076,,0,,as timing-slice-01 with the corner capacitance scale at the top; sign-off slack PASS; read_data[25] flow 1.002 sign-off 1.003 ns; 34 of 50 setup pairs +0.061 ns from event_ready (reference register) and the others within 0.015 ns; hold within 0.039 ns
slice-17,spc_slice,GDS,0.000,0.000,0.099,0,0,547381,first run of the measures (A1 to A4 and the tree without buf_16) on the flow that reads timing as sign-off: 29.17 mW and 43596 nJ (goal 32.8 and 49020); every check passes but record (the figures moved from runs/signoff.csv)
top-17,spc_top,GDS,0.000,0.000,0.008,0,0,319053,first run of the measures (T1 and K1) with slice-17: 132.07 mW and 197359 nJ with the slices (goal 152.5 and 227840); every check passes but levels and record; own flat skew 0.756 ns at slow against 0.7 (the top's gated equalizer stages late and slice 1's banks early)
slice-18,spc_slice,finish,0.065,0.000,0.082,,0,,banks lead 0.2 ns at the tree's stage (0.3 before): flow WNS 0.065 ns from 0.162 at the bank read capture; the slice of top-18 to top-20
top-18,spc_top,finish,0.269,0.000,0.089,,0,,with slice-18: own flat skew 0.710 ns at slow on the flow's extraction; the top's registers read 0.2 ns later than the slices' and its memories 0.54 ns ahead of them
top-19,spc_top,finish,0.429,0.000,0.092,,0,,the top's register mean taken 0.2 ns later at the tree's stage: flat skew 0.787 ns, the slices now 0.1 ns later than the top and the equalizer's banks 0.40 ns ahead
top-20,spc_top,finish,0.246,0.000,0.094,,0,,register mean 0.11 ns later and the memories trimmed to 0.12 ns on the estimates: flat skew 0.661 ns at slow and 0.251 at fast on the flow's extraction
slice-19,spc_slice,finish,-0.094,-0.094,0.083,,0,,trunk: root buffer sg13g2_buf_16 placed farther north; the router ran the pin's net 120 um along the edge on Metal4 at single width; rejected
slice-20,spc_slice,finish,0.009,0.000,0.083,,0,,trunk: the pin's net kept on Metal5; it leaves the pin westward, the 55 um run is gone; 2 segments (35 nm stubs at Via4) and 2 spacing places left; kept
slice-21,spc_slice,finish,0.009,0.000,0.083,,0,,trunk: Via3_s and Via4_s in the trunk rule; routed DEF's wires unchanged, the router kept Via4_YX; rejected
top-21,spc_top,GDS,0.000,,,0,0,,with slice-20 in a first release run: sign-off electrical failed on 3 pins at 1.15 ns slew at slow (a slice output buffer that hold repair at the global route sized down to sg13g2_buf_1 on a 600 um wire); the slice's sign-off passed; run stopped
top-22,spc_top,finish,0.363,0.000,0.083,,0,,route stage repairs slew and capacitance with 10% margins beside hold on the extracted wires: sign-off electrical, slack, clocks and crossings pass; flat skew 0.648 ns at slow and 0.232 at fast
top-23,spc_top,finish,0.282,0.000,0.032,,0,,the slice outputs' buffers kept at their size by dont_touch, without the route stage's repair on extracted wires: trunks whole, but sign-off electrical fails on scan_en's tree at 1.266 ns slew at slow; not kept
release-1.2-9595fb5,both,GDS,0.000,0.000,0.122,0,0,323760,make release from a clean clone of 9595fb5 with the lock compared: spc_slice and spc_top SIGNOFF PASS under the release bars; slice 29.50 mW and 44089 nJ; top with the slices 133.47 mW and 199450 nJ; own trunk check fails at both levels; exit 2
top-24,spc_top,finish,0.373,0.000,0.079,,0,,T kept at release 1.1's width (L 6.813 mm2 again); slice output buffers held through hold repair at the global route; hold-only repair on routed wires: trunks pass and sign-off electrical passes; the slice under it came from a stale checkpoint (stamps hashed the DEF); not a release figure
slice-22,spc_slice,finish,0.009,0.000,0.083,,0,,stage stamps hash the checkpoint: identical to slice-20 (release 1.2's slice)
top-25,spc_top,finish,0.320,0.000,0.061,,0,,with slice-22: clock_gate_root tapered beside a VSS via pad on Metal5 (5 segments under double width and 2 places 0.215 um from VSS)
slice-23,spc_slice,finish,0.019,0.000,0.087,,0,,fast libraries take the fast corner's late derate in two-corner sessions: timing compare passes (hold within 0.043 ns); trunk 1 segment (clock pin net 44.5 um on Metal4 at the edge) and 4 places
top-26,spc_top,finish,0.320,0.000,0.092,,0,,with slice-23: timing compare passes (setup within 0.015 ns and hold 0.000); trunk 3 segments and 2 places beside a VSS via pad
top-27,spc_top,finish,0.320,0.000,0.092,,0,,trunk nets first in the router's order (with timing): routed DEF's trunk faults unchanged; rejected
slice-24,spc_slice,finish,0.158,0.000,0.090,,0,,trunk nets first and the route without timing: 6 segments and 5 places; rejected
top-28,spc_top,finish,0.036,0.000,0.062,,0,,with slice-24, trunk nets first without timing: 1 segment; setup down to 0.036 ns; rejected
slice-25,spc_slice,finish,-0.065,-0.065,0.071,,0,,a buffer beside the clock pin drives the trunk: 0 segments and 1 place 0.416 um from VSS; setup misses on a window path
top-29,spc_top,finish,0.349,0.000,0.097,,0,,with slice-25: the top's clock pin net on Metal4 at single width along the west edge
slice-26,spc_slice,finish,0.091,0.000,0.072,,0,,supply via pads on Metal4 and Metal5 covered one spacing wider while routing: 1 segment and 0 places
top-30,spc_top,finish,0.464,0.000,0.101,,0,,with slice-26, pads covered and a buffer beside the top's clock pin: 6 segments on 3 nets and 0 places
top-31,spc_top,finish,0.303,0.000,0.033,,0,,tapered trunk nets routed again, synchronizers first in each chain's control-clock part: 10 segments and 2.6 um on Metal3 on 2 nets; chain 3 still ends on u_ctrl_reset.released; chain order reverted
slice-27,spc_slice,finish,0.094,0.000,0.071,,0,,tapered or off-layer trunk nets routed again up to three rounds: the one tapered net routes the same each round; 1 segment of 0.15 um at a jog's Via4 beside a cover; its recording sign-off failed electrical (slice-29)
top-32,spc_top,finish,0.484,0.000,0.066,,0,,with slice-27: trunk check passes; crossing entry for scan_out takes u_ctrl_reset.*; the slice under it failed sign-off electrical
slice-28,spc_slice,finish,0.082,0.000,0.067,,0,,pads covered two spacings wide: trunk check passes
top-33,spc_top,finish,0.546,0.000,0.091,,0,,with slice-28, pads covered two spacings wide: 10 segments on 2 nets; rejected with slice-28
top-34,spc_top,route,,,,,0,,with slice-28, pads covered one spacing wide at the top: 4 nets still tapered after three rounds of rerouting; rejected
slice-29,spc_slice,finish,0.094,0.000,0.071,,0,,slice-27's recording sign-off failed electrical on 3 pins at 1.003 ns (slow): the routed repair extracts at nominal capacitance and repairs limits only where they fail there; here slew and capacitance are repaired again on the slow-scaled extraction after it (5% margin); 1 segment
top-35,spc_top,finish,0.491,0.000,0.047,,0,,with slice-29: 2 trunk nets tapered after three rounds
slice-30,spc_slice,finish,-0.035,-0.035,0.069,,0,,trunk nets routed alone first with the other nets held back as special, then the rest: 1 tapered net; setup misses; rejected
top-36,spc_top,finish,0.392,0.000,0.064,,0,,with slice-30, trunk nets routed alone first: 2 nets tapered already in the trunks' own pass; rejected
slice-31,spc_slice,finish,-0.054,-0.054,0.072,,0,,pad covers of the pads' own size (the router keeps double spacing from obstructions): trunk check passes; setup misses on a window selector path whose launch clock runs 0.3 ns late; rejected
top-37,spc_top,finish,0.474,0.000,0.017,,0,,with slice-31, pad covers of the pads' own size: 1 segment and 1 place 0.417 um from VDD at a corner; rejected
slice-32,spc_slice,finish,-0.054,-0.054,0.072,,0,,as slice-31 with the reroute of tapered trunks and the slow-scaled limit repair ahead of the routed repair: same setup miss; rejected
top-38,spc_top,finish,0.480,0.000,0.094,,0,,with slice-32: 1 net tapered after three rounds
top-39,spc_top,finish,0.388,0.000,-0.108,,0,,slice-29 again: routing tapered clock trunks again after the hold repair left hold at -0.108 ns; the reroute moves ahead of the repairs
slice-33,spc_slice,finish,0.094,0.000,0.071,,0,,pad covers one spacing wide; reroute of tapered trunks, then the slow-scaled limit repair, then the routed repair: sign-off electrical and slack pass; trunk 1 segment of 0.15 um; kept
top-40,spc_top,finish,0.405,0.000,0.077,,0,,with slice-33, reroute ahead of the hold repair: sign-off electrical, slack, clocks and crossings pass; trunk 2.16 um of Metal3 on clock_gate_root5240 near a group buffer; kept
release-1.2-144ef81,both,GDS,0.000,0.000,0.054,0,0,315050,make release from a clean clone of 144ef81 with the lock compared: spc_slice and spc_top SIGNOFF PASS under the release bars (slice 29.15 mW; top with the slices 131.90 mW); top trunk check passed; own flat skew 0.712 ns at slow against 0.7 and the slice's trunk check failed; its top differed from the recording run's (top-40), which had been placed against older slice views; exit 2
top-41,spc_top,finish,0.100,0.000,0.051,,0,,every top stage hashes the slices' views; memories trimmed to a lead of 0.02 ns on the estimates (0.12 before): flat skew 0.588 ns at slow; sign-off slack and electrical pass; trunk 1 segment on clock_gate_root5296; kept
release-1.2,both,GDS,0.000,0.000,0.051,0,0,317669,make release from a clean clone of f41c69b with the lock compared (0 of 55 changed): spc_slice and spc_top SIGNOFF PASS under the release bars; slice 29.15 mW and 43566 nJ; top with the slices 131.91 mW and 197118 nJ; own checks pass but the trunk rule (1 segment at each level); flat skew 0.588 ns; 44 minutes; exit 2
trunk-01,spc_top,route,0.327,0.000,0.061,,0,,placed against release 1.1's slice views; trunk stage widened 2 segments (1 after the repairs); trunk check PASS (158 nets); flow of 6bcb341
trunk-02,spc_top,route,0.162,0.000,0.103,,0,,placed against release 1.2's slice views; trunk stage widened 1 segment; trunk check PASS (171 nets); flow of 6bcb341
trunk-03,spc_slice,route,-0.002,-0.002,0.057,,0,,placement density 0.72 in place of 0.80; 2 places beside supply vias blocked and the root trunk routed again twice; 15 segments widened; trunk check PASS (31 nets); setup missed by 0.002 ns in the flow at this density; flow of 6bcb341
trunk-04,spc_top,route,0.353,0.000,0.087,,0,,placed against trunk-03's slice views; 2 places blocked and routed again once; 6 segments widened; trunk check PASS (189 nets); flow of 6bcb341
release-1.2.1,both,GDS,0.000,0.000,0.057,0,0,316540,make release from a clean clone of 1ba71ea with the lock compared (0 of 55 changed): spc_slice and spc_top SIGNOFF PASS under the release bars; slice 29.16 mW and 43570 nJ; top with the slices 131.72 mW and 196841 nJ; trunk check PASS at both levels (36 and 140 nets); flat skew 0.568 ns; own checks pass but T's utilization at the floorplan (0.568; listed); 45 minutes; exit 2
count-proof-1.3,spc_event_count,proof,,,,,,,make count-proof: clear_held never reset (mutants 103 and 96 of the count's own draw) gives the RTL's count in every cycle from reset with scan_en low; proved by k-induction (smtbmc z3; 4 s) and by PDR (abc pdr; 4 s) with the registers' equality as invariants; make count-proof-fails fails on mutant 97 of seed 3 at step 2; the draw's table lists the proved kind apart
outline-01,spc_top,GDS,0.265,0.000,0.041,0,0,,T's width derived from its cells at 60% and rounded down to a site (1041.60 um; floorplan 0.600; placed 0.676); memory column's west halo on the notch-side channel (west 89.76 um; east 127.36 um); global route no overflow; trunks widened 11 and none left; memories routed 0.20 ns behind the registers' mean (kernel store and detector) and 0.08 ahead (equalizer); sign-off electrical failed: 1.166 ns slew on the scan enable's 810 um branch from a buf_1
outline-02,spc_top,GDS,0.328,0.000,0.045,0,0,,memories' lead 0.1 ns and the registers' allowance 0.02 ns; the memory branch read with Metal4's clock wire values had no effect (the branch is estimated as signal wires): equalizer banks 0.40 ns ahead on the routed wires
outline-03,spc_top,GDS,0.403,0.000,0.060,0,0,,memory branch estimated with Metal4's signal and clock wire values (within 0.05 ns of the routed wires; routed leads 0.04 to 0.10 ns); scan and test tree drivers sized at global route to 0.4 ns (20 drivers); sign-off electrical PASS
outline-04,spc_top,GDS,0.353,0.000,0.095,0,0,,as outline-03 with the placement's memory latency at 0.1 ns and no registers' allowance: trunk stage left 2 Metal3 stretches on the tap net (2.36 and 3.80 um); flat skew 0.598 ns; not kept
outline-05,spc_top,GDS,0.280,0.000,0.086,0,0,,as outline-04 with the placement's memory latency at 0.3 ns: trunks pass but flat skew 0.769 ns at slow (top registers' mean 3.538 ns against the slices' 3.359 ns in flat timing; latest u_equalizer.s3_estimate); not kept
outline-06,spc_top,GDS,0.371,0.000,0.056,0,0,,the slices' registers balanced 0.15 ns after the top's estimated mean and the memories' target from the mean alone; placement memory latency 0.1 ns: flat skew 0.528 ns (registers' means 3.380 and 3.391 ns); routed leads 0.05 to 0.12 ns; trunks pass (188 nets); kept (commit fabcfc7)
outline-07,spc_top,GDS,0.345,0.000,0.096,0,0,,as outline-06 with the placement's memory latency at 0.3 ns: flat skew 0.562 ns; not kept, since the placement should see the lead that the tree gives
outline-08,spc_top,GDS,0.526,0.000,0.097,0,0,,as outline-06 with the memories' lead at 0.3 ns (placement and tree): routed leads 0.26 to 0.37 ns; flat skew 0.674 ns with the top's memories the earliest sinks; kernel store read path 0.526 ns; not kept
count-short-1.3,spc_event_count,mutants,,,,,,,make count-mutants COUNT_SEEDS=1 COUNT_RUNS=short with fourth_byte run on to 0x0400_0000 (67.2 million cycles): mutant 20 (bit 25) caught at cycle 33558059 in 160 to 176 s of a 247 to 315 s limit where it hung before; mutants 5 10 11 21 caught instead of hung; 47 caught and 103 proved or hung; draw 536 to 558 s (293 s before); bench check 25 to 35 s
release-1.3,both,GDS,0.000,0.000,0.056,0,0,321181,make release from a clean clone of b396e74 with the lock compared (0 of 55 changed): spc_slice and spc_top SIGNOFF PASS under the release bars; every own check passed (exit 0); T 0.600 at the floorplan and 0.676 placed; slice 29.16 mW and 43570 nJ; top with the slices 132.04 mW and 197315 nJ; flat skew 0.528 ns; trunk check PASS (36 and 188 nets); slice GDS and views identical to release 1.2.1's; 38 minutes
count-full-1.3,spc_event_count,mutants,,,,,,,make count-mutants on commit 9774b19 (seeds 1 to 3 with upper_bits; count-wrap; count-proof): 144 mutants in the count; 124 caught; 19 hung; 1 proved equivalent (mutant 96; clear_held never reset); 0 survived; 164 minutes
spares-01,spc_slice,clock tree,,,,,,,33 spare groups placed; the tie-tree walk stopped on the spare tiehi's open output and would have removed spare inverters and buffers; the walk now passes over kept cells
spares-02,spc_slice,clock tree,,,,,,,clock figures stopped on a spare flop's tied clock (no arrival of clk_core); figures now over the registers of clk_core
spares-03,both,GDS,0.109,0.000,0.080,0,0,,slice 33 and top 67 groups through the final stage; landing checks failed on the spare flops' unclocked pins (33 and 67); placed utilization 0.680 and 0.689 over 0.68; top GDS found with 194 of 300 cells holding their shapes two or three times
spares-04,spc_slice,GDS,0.179,0.000,0.086,0,0,546500,output budgets as numbers against the clock edge; sign-off of the slice passed every check but the record (wire length 2.34 m against 2.24 m)
spares-05,spc_top,GDS,0.354,0.000,0.063,0,0,,REVISION's 16 tie cells kept and fixed side by side; T's derived width grew one site to 1042.08 um; T now keeps 1041.60 um (0.601)
spares-06,both,GDS,0.012,0.000,0.049,0,0,,spare flop sg13g2_sdfrbpq_1 with scan pins tied; reach 118.41 um (slice) and 119.13 um (top) of 150; placed utilization 0.681 and T 0.690; global route 0 edges short of tracks; equivalence and scan flush pass at both levels
release-1.4,both,GDS,0.000,0.000,0.050,0,0,326857,make release from a clean clone of 871a67a with the lock compared (LOCK PASS): spc_slice and spc_top SIGNOFF PASS under the release bars; every own check passed (exit 0); spares 33 groups a slice and 67 at the top within 118.41 and 119.13 um of every cell; T 0.601 at the floorplan and 0.690 placed; slice 0.681 placed; slice 29.51 mW and 44100 nJ; top with the slices 133.13 mW and 198946 nJ; flat skew 0.554 ns; clock pin slew 0.405 ns; trunk check PASS (67 and 143 nets); 43 minutes
eco-01,spc_top,ECO route,0.000,0.000,0.054,0,0,326857,release 1.5 edits on release 1.4's routed top (group 23 XOR and AOI; METAL bit 0 on its tiehi); 11 nets routed from scratch; frozen 15 nets rerouted including a clock trunk jog 750 um from any edit; sign-off without the function group passed every check it ran
eco-02,spc_top,ECO route,-1.135,-7.968,-0.066,0,90171,326857,session routing layers Metal2-Metal3: every wire above Metal3 counted as a fault; dropped
eco-03,spc_top,ECO route,0.000,0.000,0.049,0,0,326857,touched nets held to Metal2-Metal3: 17 nets rerouted; Metal4 Metal5 Via3 Via4 still change with the old wires; dropped
eco-04,spc_top,ECO route,0.000,0.000,0.054,0,0,326857,redrawn nets put back where the check stays clean (trunk jog and reg_wdata[17]); 13 nets changed; no clock net changes
eco-05,spc_top,ECO route,0.000,0.000,0.054,0,0,326857,eco-04 with the read mux gate in the changed-path report; same DEF; recording sign-off of spc_top_eco SIGNOFF PASS with 13 nets rerouted
release-1.5,both,GDS,0.000,0.000,0.054,0,0,326857,make release from a clean clone of ae726a2 with the lock compared (LOCK PASS): spc_slice spc_top and spc_top_eco SIGNOFF PASS under the release bars; every own check passed (exit 0); release 1.4's DEFs and base layers as recorded; ECO 0 cells added removed resized or moved and 13 nets rerouted; 9 masks changed; flat skew 0.554 ns; clock pin slew 0.405 ns; 133.13 mW; 77 minutes
eco2-01,spc_top,ECO route,0.000,0.000,0.049,0,0,326857,release 1.6 edits on release 1.5's routed top: group 23 flop mux NOR NAND inverter for the pending fall of enable; request_before (group 0 flop on its tiehi) and request_fresh (group 1 flop); both METAL bits; 28 nets routed from scratch; equivalence proved; the bench found a write raised in the last clk_ctrl cycle of a core reset performed; dropped
eco2-02,spc_top,ECO route,0.000,0.000,0.049,0,0,326857,request_fresh alone in group 0 set at an edge with reg_req low; reset on net3663; sign-off without the function group: fanout 9 of 8 on rebuffer3662 and the reset crossing into request_fresh not a synchronizer
eco2-03,spc_top,ECO route,0.000,0.000,0.049,0,0,326857,reset on net3555 and the crossing listed as other with its reason; 24 nets routed again; reg_wdata[24] moved; trunk jog put back; 0 router and antenna violations; sign-off design check: 14 bench runs of at most 12
eco2-04,spc_top,ECO route,0.000,0.000,0.050,0,0,326857,eco2-03's layout with the new scenarios folded into the enable and restart runs (12 bench runs); recording sign-off of spc_top_eco2 SIGNOFF PASS with 25 nets rerouted (bound 36); a first full run had failed LVS on a GDS of eco2-01 left in the build folder
release-1.6,both,GDS,0.000,0.000,0.050,0,0,326857,make release from a clean clone of b6e9b2c with the lock compared (LOCK PASS): spc_slice spc_top and spc_top_eco2 SIGNOFF PASS under the release bars; every own check passed (383 PASS lines; exit 0); release 1.4 and 1.5 DEFs as recorded; ECO 0 cells added removed resized or moved and 25 nets rerouted; 9 masks changed against release 1.5; capacitance worst 69.8% of the Liberty limit (top slow); flat skew 0.554 ns; clock pin slew 0.405 ns; 133.14 mW; 75 minutes
eco3-01,spc_top,ECO route,0.000,0.000,0.049,0,0,326857,release 1.7 edits on release 1.6's routed top: group 16 flop and two NORs and group 23 inverter NOR OAI21 and tiehi for the pending rise of enable; request_fresh reset from the rst_core_n pin's net3753 through group 10's buffer; METAL bit 0 on its tiehi; 21 nets routed from scratch; equivalence proved; crossing of the pin into request_fresh first taken by the top's raw-reset entry (now held to the synchronizers); sign-off goals: 1 cell added (the tiehi whose output was open at the start)
eco3-02,spc_top,ECO route,0.000,0.000,0.049,0,0,326857,group 16's AOI21 with both AND inputs joined serves as the NOR in place of group 23's OAI21 and tiehi; 20 nets routed again; 0 router and antenna violations; sign-off frozen 0 cells changed and 23 nets rerouted (bound 30); equivalence and spare check pass; 20 of 20 hand-made line mutants caught; 4 of 14 drawn mutants in the changed logic survive (open)
release-1.7,both,GDS,0.000,0.000,0.049,0,0,326857,make release from a clean clone of 2fb3de1 with the lock compared (LOCK PASS): spc_slice spc_top and spc_top_eco3 SIGNOFF PASS under the release bars; every own check passed (391 PASS lines; exit 0); release 1.4 1.5 and 1.6 DEFs as recorded; ECO 0 cells added removed resized or moved and 23 nets rerouted; 9 masks changed against release 1.6; capacitance worst 69.8% of the Liberty limit (top slow); flat skew 0.554 ns; clock pin slew 0.405 ns; 133.15 mW; 75 minutes
