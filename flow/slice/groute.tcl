# The tree is built, so the SDC's port budgets count from the registers' mean arrival.
set ::clock_tree_built 1
source flow/common/open.tcl
source flow/common/wires.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(DONT_USE)
set reports $::env(REPORTS)

# LAYER ADJUSTMENTS
# Most of the cut is on Metal2 and Metal3, where pin access crowds the detailed router.
foreach {layer share} $::env(GRT_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $share
}

# GLOBAL ROUTE
global_route -congestion_report_file $reports/groute_congestion.rpt -verbose
estimate_parasitics -global_routing
set summary [open $reports/groute_summary.rpt w]
puts $summary "first_route_wns [sta::format_time [setup_wns] 3]"
puts $summary "first_route_tns [sta::format_time [sta::total_negative_slack_cmd max] 3]"
puts $summary "first_route_hold_wns [sta::format_time [sta::worst_slack_cmd min] 3]"
corner_slacks $summary first_route_hold_wns min

# REPAIR ON GLOBAL ROUTES
# The test inputs are free while repair_design runs, and hold into the banks keeps its own margin, as in the
# tree's stage.
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -global_routing
repair_design -cap_margin $::env(CAP_MARGIN) -slew_margin $::env(SLEW_MARGIN)
read_sdc $::env(SDC)
estimate_parasitics -global_routing
set bank_clocks [get_pins -of_objects [get_cells -filter "is_memory == 1" *] -filter "name == A_CLK"]
set_clock_uncertainty -hold [expr {$::hold_uncertainty + $::env(HOLD_MARGIN) + $::env(BANK_HOLD_MARGIN)}] $bank_clocks
repair_setup $::env(SETUP_MARGIN)
repair_hold $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# ANTENNAS
repair_antennas sg13g2_antennanp -ratio_margin $::env(ANTENNA_MARGIN)
check_antennas -report_file $reports/groute_antenna.rpt
check_placement -verbose

# REPORTS
estimate_parasitics -global_routing
source flow/slice/clocks.tcl
clock_figures $reports/groute_clocks.rpt
report_checks -path_delay max -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
    > $reports/groute_setup.rpt
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -sort_by_slack -format end -digits 3 \
    >> $reports/groute_setup.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 5 -format full_clock_expanded -digits 3 \
    > $reports/groute_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/groute_electrical.rpt
puts $summary "wns [sta::format_time [setup_wns] 3]"
puts $summary "tns [sta::format_time [sta::total_negative_slack_cmd max] 3]"
puts $summary "hold_wns [sta::format_time [sta::worst_slack_cmd min] 3]"
corner_slacks $summary wns max
corner_slacks $summary hold_wns min
close $summary

source flow/common/save.tcl
