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
spc_top,bench_hop_cycles,1025
spc_top,cell_area_um2,405758
spc_top,core_area_um2,7.86216e+06
spc_top,die_area_um2,1.28263e+07
spc_top,excepted_endpoints,270
spc_top,exceptions,13
spc_top,hold_slack_ns,0.001297
spc_top,max_delays_ns,7.8125
spc_top,period_ns,7.8125
spc_top,power_mw,200.641
spc_top,setup_slack_ns,0.506716
spc_top,synth_cells,13702
spc_top,timed_endpoints,16319
spc_top,wire_length_um,1.89838e+06
