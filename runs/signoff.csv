name,figure,value
spc_slice,bench_hop_cycles,1025
spc_slice,cell_area_um2,672591
spc_slice,core_area_um2,869707
spc_slice,die_area_um2,1.56106e+06
spc_slice,excepted_endpoints,0
spc_slice,exceptions,4
spc_slice,hold_slack_ns,0.054289
spc_slice,period_ns,7.8125
spc_slice,power_mw,42.6057
spc_slice,setup_slack_ns,0.098155
spc_slice,synth_cells,27993
spc_slice,timed_endpoints,21026
spc_slice,wire_length_um,2.52038e+06
