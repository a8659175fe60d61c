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
