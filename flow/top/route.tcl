set ::clock_tree_built 1
source flow/common/open.tcl
source flow/top/hold.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(DONT_USE)
set reports $::env(REPORTS)

# DETAILED ROUTE
# The router cures antenna violations at its end, with the global stage's diodes already in place.
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $::env(DRT_END_ITER) -verbose 1

# HOLD ON ROUTED WIRES
# The global route's estimates put the upper nets of the top's register trees about 0.1 ns late at the fast
# corner, against the memories' branch of short trims, so hold into the memories is repaired again on the
# extracted wires.
extract_for_timing $::env(PLATFORM_DIR)/$::env(RCX_RULES)
read_sdc $::env(SDC)
source flow/top/hold.tcl
repair_hold_on_routes $::env(HOLD_MARGIN) $::env(PLATFORM_DIR)/$::env(RCX_RULES)

check_routing_rules $reports/route_check.rpt
set file [open $reports/route_check.rpt]
set violations [regexp -all -line {^violation type} [read $file]]
close $file

# ROUTED TIMING
extract_for_timing $::env(PLATFORM_DIR)/$::env(RCX_RULES)

# The port budgets' reference register is picked again from the extracted clock arrivals, as sign-off does.
read_sdc $::env(SDC)
source flow/top/hold.tcl
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
    > $reports/route_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $reports/route_hold.rpt
set antennas [check_antennas -report_file $reports/route_antenna.rpt]

set summary [open $reports/route_summary.rpt w]
puts $summary "router_violations $violations"
puts $summary "antenna_violations $antennas"
puts $summary "wns [sta::format_time [sta::worst_slack_cmd max] 3]"
puts $summary "tns [sta::format_time [sta::total_negative_slack_cmd max] 3]"
puts $summary "hold_wns [sta::format_time [sta::worst_slack_cmd min] 3]"
corner_slacks $summary wns max
corner_slacks $summary hold_wns min
close $summary

source flow/common/save.tcl
