set ::clock_tree_built 1
source flow/common/open.tcl
source flow/top/hold.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(DONT_USE)
set reports $::env(REPORTS)
set rules $::env(PLATFORM_DIR)/$::env(RCX_RULES)

# RELEASE 1.0 CELLS
# Release 1.0's cells keep their masters and places. Repair sizes the new cells and adds buffers.
set kept 0
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setDoNotTouch 1
        incr kept
    }
}

# LIMITS ON THE ROUTED WIRES
# Legalization took some new registers far from their logic, so slew and capacitance are repaired first on the
# extracted wires with a margin, with a buffer on long wires, and the nets that changed are routed again. Release
# 1.0's nets that reach no new cell are held through the whole repair, so that it neither buffers every long wire
# of the top nor changes release 1.0's own paths.
set held {}
foreach net [$block getNets] {
    if {[$net isDoNotTouch] || [$net isSpecial]} continue
    set edited 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getInst] getPlacementStatus] ne "LOCKED"} { set edited 1 }
    }
    if {!$edited} {
        $net setDoNotTouch 1
        lappend held $net
    }
}
extract_for_timing $rules
set before [list [sta::format_time [setup_wns] 3] [sta::format_time [sta::worst_slack_cmd min] 3]]
set names {}
foreach inst [$block getInsts] { dict set names [$inst getName] 1 }
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -max_wire_length $::env(MAX_WIRE_LENGTH)
detailed_placement
set buffered 0
foreach inst [$block getInsts] {
    if {[dict exists $names [$inst getName]]} continue
    incr buffered
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
global_route -end_incremental
detailed_route -output_drc $reports/eco_repair_drc.rpt -droute_end_iter $::env(DRT_END_ITER) -verbose 1

# REPAIR ON ROUTED WIRES
# Setup, hold at the slow and fast corners, and the limits again, on extracted wires. The read data registers end
# release 1.0's narrowest paths, which the change lengthens by the gate that joins the count. Sign-off's
# extraction reads those paths about 0.35 ns slower than this session does, so they are repaired with more
# margin, and their nets are opened to the repair's buffers.
extract_for_timing $rules
set read_data_clocks [get_pins -of_objects [get_cells u_reg_core.read_data*] -filter "name == CLK"]
set read_data_inputs [get_pins -of_objects [get_cells u_reg_core.read_data*] -filter "name == D"]
set opened 0
foreach path [find_timing_paths -to $read_data_inputs -path_delay max -group_path_count 1000 -endpoint_path_count 4 \
    -slack_max [expr {$::env(SETUP_MARGIN) + $::env(READ_DATA_MARGIN)}]] {
    foreach point [get_property $path points] {
        set net [$block findNet [get_full_name [get_nets -of_objects [get_property $point pin]]]]
        if {$net ne "NULL" && [lsearch -exact $held $net] >= 0 && [$net isDoNotTouch]} {
            $net setDoNotTouch 0
            incr opened
        }
    }
}
with_setup_margin $::env(SETUP_MARGIN) {
    set_clock_uncertainty -setup [expr {$::setup_uncertainty + $::env(SETUP_MARGIN) + $::env(READ_DATA_MARGIN)}] $read_data_clocks
    repair_all_on_routes_with_margins $::env(HOLD_MARGIN) $rules $::env(SLEW_MARGIN) $::env(CAP_MARGIN)
}

foreach net $held { $net setDoNotTouch 0 }
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setDoNotTouch 0
        $inst setPlacementStatus PLACED
    }
}

# ROUTED TIMING
extract_for_timing $rules
read_sdc $::env(SDC)
source flow/top/hold.tcl
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
    > $reports/eco_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $reports/eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.rpt
check_routing_rules $reports/eco_route_check.rpt
set file [open $reports/eco_route_check.rpt]
set violations [regexp -all -line {^violation type} [read $file]]
close $file
set antennas [check_antennas -report_file $reports/eco_repair_antenna.rpt]

set summary [open $reports/eco_repair.rpt w]
puts $summary "kept_cells $kept"
puts $summary "held_nets [llength $held]"
puts $summary "opened_nets $opened"
puts $summary "limit_buffers $buffered"
puts $summary "before_repair_wns [lindex $before 0]"
puts $summary "before_repair_hold_wns [lindex $before 1]"
puts $summary "router_violations $violations"
puts $summary "antenna_violations $antennas"
puts $summary "wns [sta::format_time [setup_wns] 3]"
puts $summary "tns [sta::format_time [sta::total_negative_slack_cmd max] 3]"
puts $summary "hold_wns [sta::format_time [sta::worst_slack_cmd min] 3]"
corner_slacks $summary wns max
corner_slacks $summary hold_wns min
close $summary

source flow/common/save.tcl
