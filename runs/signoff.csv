name,figure,value
spc_slice,bench_hop_cycles,1025
spc_slice,cell_area_um2,555039
spc_slice,core_area_um2,693333
spc_slice,die_area_um2,1.38352e+06
spc_slice,excepted_endpoints,0
spc_slice,exceptions,6
spc_slice,hold_slack_ns,0.073342
spc_slice,period_ns,7.8125
spc_slice,power_mw,29.5104
spc_slice,setup_slack_ns,0
spc_slice,synth_cells,28823
spc_slice,timed_endpoints,14034
spc_slice,wire_length_um,2.37188e+06
spc_top,bench_hop_cycles,1025
spc_top,cell_area_um2,326857
spc_top,core_area_um2,7.01994e+06
spc_top,die_area_um2,1.1387e+07
spc_top,excepted_endpoints,270
spc_top,exceptions,15
spc_top,hold_slack_ns,0.049537
spc_top,max_delays_ns,7.8125
spc_top,period_ns,7.8125
spc_top,power_mw,133.13
spc_top,setup_slack_ns,0
spc_top,synth_cells,9571
spc_top,timed_endpoints,14869
spc_top,wire_length_um,1.64535e+06
spc_top_eco,bench_hop_cycles,1025
spc_top_eco,cell_area_um2,326857
spc_top_eco,core_area_um2,7.01994e+06
spc_top_eco,die_area_um2,1.1387e+07
spc_top_eco,excepted_endpoints,270
spc_top_eco,exceptions,15
spc_top_eco,hold_slack_ns,0.053977
spc_top_eco,max_delays_ns,7.8125
spc_top_eco,period_ns,7.8125
spc_top_eco,power_mw,133.13
spc_top_eco,setup_slack_ns,0
spc_top_eco,synth_cells,9750
spc_top_eco,timed_endpoints,14869
spc_top_eco,wire_length_um,1.64556e+06
spc_top_eco2,bench_hop_cycles,1025
spc_top_eco2,cell_area_um2,326857
spc_top_eco2,core_area_um2,7.01994e+06
spc_top_eco2,die_area_um2,1.1387e+07
spc_top_eco2,excepted_endpoints,272
spc_top_eco2,exceptions,15
spc_top_eco2,hold_slack_ns,0.049636
spc_top_eco2,max_delays_ns,7.8125
spc_top_eco2,period_ns,7.8125
spc_top_eco2,power_mw,133.14
spc_top_eco2,setup_slack_ns,0
spc_top_eco2,synth_cells,9776
spc_top_eco2,timed_endpoints,14877
spc_top_eco2,wire_length_um,1.64616e+06
spc_top_eco3,bench_hop_cycles,1025
spc_top_eco3,cell_area_um2,326857
spc_top_eco3,core_area_um2,7.01994e+06
spc_top_eco3,die_area_um2,1.1387e+07
spc_top_eco3,excepted_endpoints,272
spc_top_eco3,exceptions,15
spc_top_eco3,hold_slack_ns,0.049481
spc_top_eco3,max_delays_ns,7.8125
spc_top_eco3,period_ns,7.8125
spc_top_eco3,power_mw,133.147
spc_top_eco3,setup_slack_ns,0
spc_top_eco3,synth_cells,9745
spc_top_eco3,timed_endpoints,14881
spc_top_eco3,wire_length_um,1.64719e+06
