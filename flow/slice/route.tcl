set ::clock_tree_built 1
source flow/common/open.tcl
source flow/common/wires.tcl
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

# LIMITS AT SIGN-OFF'S CAPACITANCE
# The routed repair below extracts at nominal capacitance and takes up slew and capacitance only where they fail
# there, while sign-off scales the slow corner's wires by 1.12. So they are repaired first on that extraction,
# with a margin, and the changed nets routed again.
extract_scaled $wire_scale $::env(STAGE_OUT)_limits.spef
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
detailed_placement
global_route -end_incremental
detailed_route -droute_end_iter $::env(DRT_END_ITER) -verbose 0
file delete {*}[glob -nocomplain $::env(STAGE_OUT)_limits*.spef]

# REPAIR ON ROUTED WIRES
# Setup and hold are repaired once more on the extracted wires, with the setup margin again in the clocks'
# uncertainty, past the borrowing latches. The repair extracts at nominal capacitance, 12% under sign-off's at
# the slow corner, which the margin covers.
with_setup_margin $::env(ROUTE_SETUP_MARGIN) {
    repair_all_on_routes $::env(HOLD_MARGIN) $::env(PLATFORM_DIR)/$::env(RCX_RULES)
}

uncover_supply_pads $pad_covers
set moved [changed_trunks $trunk_wires_routed]
lassign [close_trunks [split $::env(TRUNK_LAYERS) -] $::env(TRUNK_ACCESS) $::env(DRT_END_ITER) $::env(TRUNK_ROUNDS) \
    $::env(TRUNK_CROWD) $reports/route_trunks.rpt "after the repairs, which routed [llength $moved] trunk nets again"] \
    trunk_widened_late trunk_left
incr trunk_widened $trunk_widened_late
clear_trunk_blocks
puts "trunk segments widened $trunk_widened, trunk nets moved by the repairs [llength $moved], shapes left $trunk_left"

check_routing_rules $reports/route_check_drc.rpt
set violations [llength [regexp -all -inline -line {^\s*violation type} [read [open $reports/route_check_drc.rpt]]]]

# ROUTED TIMING
extract_scaled $wire_scale $::env(STAGE_OUT).spef

# The port budgets' reference register is picked again from the extracted clock arrivals, as sign-off does.
read_sdc $::env(SDC)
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
