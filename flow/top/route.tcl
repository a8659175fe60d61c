set ::clock_tree_built 1
source flow/common/open.tcl
source flow/common/wires.tcl
source flow/top/hold.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(DONT_USE)
set reports $::env(REPORTS)

# DETAILED ROUTE
# The router cures antenna violations at its end, with the global stage's diodes already in place.
source flow/common/trunks.tcl
set pad_covers [cover_supply_pads [split $::env(TRUNK_LAYERS) -]]
puts "supply pads covered [llength $pad_covers]"
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $::env(DRT_END_ITER) -verbose 1
uncover_supply_pads $pad_covers

# TRUNKS
# The router tapers a trunk net to the layer's own width at some vias and jogs beside supply vias, and keeps no
# setting against it. Each tapered segment gets the rule's width back where there is room, and a net with one
# left is routed again with that place blocked (flow/common/trunks.tcl). This runs once on the detailed route,
# while there is most room, and again after the repairs, whose routing moves some trunk nets.
file delete $reports/route_trunks.rpt
lassign [close_trunks [split $::env(TRUNK_LAYERS) -] $::env(TRUNK_ACCESS) $::env(DRT_END_ITER) $::env(TRUNK_ROUNDS) \
    $::env(TRUNK_CROWD) $reports/route_trunks.rpt "after the detailed route"] trunk_widened trunk_left
set trunk_wires_routed [trunk_wires]
set pad_covers [cover_supply_pads [split $::env(TRUNK_LAYERS) -]]

# HOLD ON ROUTED WIRES
# The global route's estimates put the upper nets of the top's register trees about 0.1 ns late at the fast
# corner, against the memories' branch of short trims, so hold into the memories is repaired again on the
# extracted wires.
extract_for_timing $::env(PLATFORM_DIR)/$::env(RCX_RULES)
read_sdc $::env(SDC)
source flow/top/hold.tcl
repair_hold_on_routes $::env(HOLD_MARGIN) $::env(PLATFORM_DIR)/$::env(RCX_RULES)

uncover_supply_pads $pad_covers
set moved [changed_trunks $trunk_wires_routed]
lassign [close_trunks [split $::env(TRUNK_LAYERS) -] $::env(TRUNK_ACCESS) $::env(DRT_END_ITER) $::env(TRUNK_ROUNDS) \
    $::env(TRUNK_CROWD) $reports/route_trunks.rpt "after the repairs, which routed [llength $moved] trunk nets again"] \
    trunk_widened_late trunk_left
incr trunk_widened $trunk_widened_late
clear_trunk_blocks
puts "trunk segments widened $trunk_widened, trunk nets moved by the repairs [llength $moved], shapes left $trunk_left"

check_routing_rules $reports/route_check.rpt
set file [open $reports/route_check.rpt]
set violations [regexp -all -line {^violation type} [read $file]]
close $file

# ROUTED TIMING
extract_scaled $wire_scale $::env(STAGE_OUT).spef

# The port budgets' reference register is picked again from the extracted clock arrivals, as sign-off does.
read_sdc $::env(SDC)
source flow/top/hold.tcl
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
    > $reports/route_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $reports/route_hold.rpt
unset_case_analysis [get_ports {scan_en test_mode}]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_electrical.rpt
report_check_types -max_slew -max_capacitance -max_fanout > $reports/route_electrical_worst.rpt
set_case_analysis 0 [get_ports {scan_en test_mode}]
set antennas [check_antennas -report_file $reports/route_antenna.rpt]

set summary [open $reports/route_summary.rpt w]
puts $summary "router_violations $violations"
puts $summary "trunk_widened $trunk_widened"
puts $summary "trunk_left $trunk_left"
puts $summary "trunk_nets_moved_by_repairs [llength $moved]"
puts $summary "antenna_violations $antennas"
puts $summary "wns [sta::format_time [setup_wns] 3]"
puts $summary "tns [sta::format_time [sta::total_negative_slack_cmd max] 3]"
puts $summary "hold_wns [sta::format_time [sta::worst_slack_cmd min] 3]"
corner_slacks $summary wns max
corner_slacks $summary hold_wns min
close $summary

source flow/common/save.tcl
