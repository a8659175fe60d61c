run,level,stage_reached,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,note
slice-01,spc_slice,placement,-0.914,-222.69,,,,,ret_ready at the broadcast's budget of 6.25 ns
slice-02,spc_slice,placement,-0.206,-0.998,-0.360,,,634332,ret_ready at 5.0 ns
slice-03,spc_slice,placement,-0.231,-0.574,-0.380,,,628713,Liberty copies at 80% of each capacitance limit
slice-04,spc_slice,placement,-0.110,-0.754,-0.386,,,629664,scan ports timed in func; early sign-off PARTIAL
slice-05,spc_slice,placement,-0.074,-0.928,-0.380,,,629752,placement density 0.80
slice-06,spc_slice,placement,-0.176,-0.398,-0.385,,,628564,side margins at 5.28 um; die 1619.52 x 1016.82 um
