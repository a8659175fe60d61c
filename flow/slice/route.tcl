set ::clock_tree_built 1
source flow/common/open.tcl
source flow/slice/wires.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(DONT_USE)
set reports $::env(REPORTS)

# DETAILED ROUTE
# The router cures antenna violations at its end, with the global stage's diodes already in place.
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $::env(DRT_END_ITER) -verbose 1
# REPAIR ON ROUTED WIRES
# Setup and hold are repaired once more on the extracted wires, with the setup margin again in the clocks'
# uncertainty, past the borrowing latches. The repair extracts at nominal capacitance, 12% under sign-off's at
# the slow corner, which the margin covers.
set_clock_uncertainty -setup [expr {$::setup_uncertainty + $::env(ROUTE_SETUP_MARGIN)}] [all_clocks]
repair_all_on_routes $::env(HOLD_MARGIN) $::env(PLATFORM_DIR)/$::env(RCX_RULES)
set_clock_uncertainty -setup $::setup_uncertainty [all_clocks]

check_routing_rules $reports/route_check_drc.rpt
set violations [llength [regexp -all -inline -line {^\s*violation type} [read [open $reports/route_check_drc.rpt]]]]

# ROUTED TIMING
extract_scaled $wire_scale $::env(STAGE_OUT).spef
source flow/slice/clocks.tcl
clock_figures $reports/route_clocks.rpt
report_checks -path_delay max -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
    > $reports/route_setup.rpt
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -sort_by_slack -format end -digits 3 \
    >> $reports/route_setup.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 5 -format full_clock_expanded -digits 3 \
    > $reports/route_hold.rpt
set antennas [check_antennas -report_file $reports/route_antenna.rpt]

set summary [open $reports/route_summary.rpt w]
puts $summary "router_violations $violations"
puts $summary "antenna_violations $antennas"
puts $summary "wns [sta::format_time [setup_wns] 3]"
puts $summary "tns [sta::format_time [sta::total_negative_slack_cmd max] 3]"
puts $summary "hold_wns [sta::format_time [sta::worst_slack_cmd min] 3]"
corner_slacks $summary wns max
corner_slacks $summary hold_wns min
close $summary

source flow/common/save.tcl
