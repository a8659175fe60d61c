source flow/common/open.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# REPAIR WEIGHTS
# The window selectors' shift stage and the banks' reads fill the period, so repair may spend area on them.
weigh_period_over_area $::env(AREA_PER_PERIOD)

# EARLY BANK CLOCK
# The banks' clock pins will be taken from higher in the tree, 0.2 ns ahead of the registers' mean. Until the
# tree is built that lead stands here as a pin latency, which only the flow reads.
set bank_clocks [get_pins -of_objects [get_cells -filter "ref_name == RM_IHPSG13_1P_512x64_c2_bm_bist" *] \
    -filter "name == A_CLK"]
set_clock_latency -[expr {$::env(MACRO_CLOCK_LEAD)}] $bank_clocks

# GLOBAL PLACEMENT
global_placement -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# SCAN CHAINS
source flow/slice/stitch.tcl

# PLACEMENT WITH CHAINS
global_placement -incremental -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# REPAIR
estimate_parasitics -placement
repair_design -cap_margin $::env(CAP_MARGIN) -slew_margin $::env(SLEW_MARGIN)

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# TIMING
estimate_parasitics -placement
set reports $::env(REPORTS)
report_checks -path_delay max -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
    > $reports/place_setup.rpt
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -sort_by_slack -format end -digits 3 \
    >> $reports/place_setup.rpt
report_checks -path_delay max -through [get_pins -of_objects [get_cells -filter "ref_name == RM_IHPSG13_1P_512x64_c2_bm_bist" *] -filter "name =~ A_DOUT*"] \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $reports/place_bank_read.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 5 -digits 3 > $reports/place_hold.rpt
check_setup -verbose > $reports/place_check_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
set summary [open $reports/place_summary.rpt w]
puts $summary "wns [sta::format_time [setup_wns] 3]"
puts $summary "tns [sta::format_time [sta::total_negative_slack_cmd max] 3]"
puts $summary "hold_wns [sta::format_time [sta::worst_slack_cmd min] 3]"
close $summary
report_design_area >> $reports/place_summary.rpt
report_wns
report_tns

source flow/common/save.tcl
write_verilog $::env(STAGE_OUT).v
