# The tree is built, so the SDC's port budgets count from the registers' mean arrival.
set ::clock_tree_built 1
source flow/common/open.tcl
source flow/common/wires.tcl
source flow/top/hold.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(DONT_USE)
set reports $::env(REPORTS)

# DIODES AT THE SLICES
# The slices' views carry no antenna figures, so the checker cannot see the gates behind their inputs, nor the
# drivers behind their outputs. A diode goes beside each slice input that the top drives and beside each cell
# input of the top that a slice drives. The clock legs are left out: their last buffer stands at the pin.
set diode [$db findMaster $::env(ANTENNA_CELL)]
set count 0
proc diode_at {net x y} {
    upvar #0 diode diode count count block block
    set inst [odb::dbInst_create $block $diode "slice_diode_$count"]
    incr count
    [$inst findITerm A] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
foreach slice [lmap k {0 1 2 3} { $block findInst u_slice$k }] {
    foreach iterm [$slice getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net isDoNotTouch]} continue
        lassign [$iterm getAvgXY] found x y
        if {[$iterm isInputSignal]} {
            set box [$slice getBBox]
            set x [expr {$x < ([$box xMin] + [$box xMax]) / 2 ? [$box xMin] - [dbu 3] : [$box xMax] + [dbu 1]}]
            diode_at $net $x $y
            continue
        }
        foreach sink [$net getITerms] {
            set cell [$sink getInst]
            if {![$sink isInputSignal] || [[$cell getMaster] isBlock]} continue
            lassign [$cell getLocation] x y
            diode_at $net $x $y
        }
    }
}
global_connect
detailed_placement
puts "slice diodes $count"

# LAYER ADJUSTMENTS
# Most of the cut is on Metal2 and Metal3, where pin access crowds the detailed router.
foreach {layer share} $::env(GRT_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $share
}

# GLOBAL ROUTE
global_route -congestion_report_file $reports/groute_congestion.rpt -verbose
estimate_parasitics -global_routing

# The port budgets' reference register is picked again from the routed clock arrivals, as sign-off does.
read_sdc $::env(SDC)
source flow/top/hold.tcl
set summary [open $reports/groute_summary.rpt w]
puts $summary "slice_diodes $count"
puts $summary "first_route_wns [sta::format_time [setup_wns] 3]"
puts $summary "first_route_tns [sta::format_time [sta::total_negative_slack_cmd max] 3]"
puts $summary "first_route_hold_wns [sta::format_time [sta::worst_slack_cmd min] 3]"
corner_slacks $summary first_route_hold_wns min

# REPAIR ON GLOBAL ROUTES
# Buffer trees behind ties go, and each tie load gets its own tie cell beside it; shared ties were buffered
# across the memories. The trees of
# scan_en and test_mode are repaired with their case analysis lifted, under which the timer gives them no slew.
global_route -start_incremental
source flow/common/ties.tcl
remove_tie_trees
repair_tie_fanout -separation 1.0
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design_with_case_ports -cap_margin $::env(CAP_MARGIN) -slew_margin $::env(SLEW_MARGIN)
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_setup $::env(SETUP_MARGIN) -skip_buffer_removal
# Setup repair's own buffers can be weak for the wires they are left with.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design_with_case_ports -cap_margin $::env(CAP_MARGIN) -slew_margin $::env(SLEW_MARGIN)
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Hold comes last. Design repair sharpens the edges into the memories, and after hold repair it took the delay
# cells at their data pins back to plain buffers.
# The slice outputs' buffers keep their size: hold repair had sized one down to sg13g2_buf_1 on a 600 um wire.
set slice_outputs [get_cells slice_output*]
set_dont_touch $slice_outputs
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
unset_dont_touch $slice_outputs

# SCAN AND TEST TREES
# These trees carry no timing in use, and repair sizes their buffers to the global route's estimate, which the
# routed wires exceeded by half again and more: a buffer of the smallest size was read at 0.63 ns here and at
# 1.26 ns on its 810 um route. Each driver in them is sized up until every load is within the slew that the
# settings give.
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
}
proc load_slew {inst} {
    set worst 0.0
    foreach iterm [[output_net $inst] getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}
estimate_parasitics -global_routing
unset_case_analysis [get_ports {scan_en test_mode}]
set sized 0
lassign [buffer_trees [lmap port {scan_en test_mode} { [$block findBTerm $port] getNet }]] case_drivers
foreach inst $case_drivers {
    while {[load_slew $inst] > $::env(CASE_TREE_SLEW)} {
        if {![regexp {^(sg13g2_(?:buf|inv))_(\d+)$} [[$inst getMaster] getName] -> kind size]} break
        set bigger "${kind}_[expr {$size * 2}]"
        if {[$db findMaster $bigger] eq "NULL" || $size >= 8} break
        replace_cell [$inst getName] $bigger
        incr sized
    }
}
set_case_analysis 0 [get_ports {scan_en test_mode}]
puts "scan and test tree drivers sized up $sized"
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# FINAL ROUTE
# The repairs' updates leave a few edges over the adjusted capacity, which a route from scratch spreads out,
# given rounds enough to clear the last one.
file delete -force $reports/groute_congestion_final.rpt
global_route -congestion_iterations 100 -congestion_report_file $reports/groute_congestion_final.rpt -verbose

# ANTENNAS
repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
check_placement -verbose
check_antennas -report_file $reports/groute_antenna.rpt

# NOTCH CHANNEL
# Guides that cross the channel's mouth, level with S2's south edge, on the upright layers, against the tracks
# that the channel between S2 and the notch holds on each.
write_guides $::env(STAGE_OUT).guide
set slice2 [[$block findInst u_slice2] getBBox]
set mouth [$slice2 yMin]
set channel_x0 [$slice2 xMax]
set channel_x1 [[[lindex [$block getObstructions] 0] getBBox] xMin]
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box yMin] > $mouth - [dbu 100] && [$box xMin] < $channel_x1} { set channel_x1 [$box xMin] }
}
set guides [open $::env(STAGE_OUT).guide]
set crossings {}
while {[gets $guides line] >= 0} {
    if {[llength $line] == 5} {
        lassign $line x0 y0 x1 y1 layer
        if {$y0 < $mouth && $y1 > $mouth && $x1 > $channel_x0 && $x0 < $channel_x1} { dict incr crossings $layer }
    }
}
close $guides
set width [microns [expr {$channel_x1 - $channel_x0}]]
set used 0
set tracks 0
foreach layer {Metal2 Metal4} {
    set pitch [microns [[[ord::get_db_tech] findLayer $layer] getPitch]]
    set layer_tracks [expr {int($width / $pitch)}]
    set layer_used [expr {[dict exists $crossings $layer] ? [dict get $crossings $layer] : 0}]
    puts $summary "notch_guides_$layer $layer_used of $layer_tracks tracks"
    incr used $layer_used
    incr tracks $layer_tracks
}
puts $summary "notch_channel_um [format %.2f $width]"
puts $summary "notch_guides $used"
puts $summary "notch_congestion [format %.3f [expr {double($used) / $tracks}]]"

# REPORTS
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
    > $reports/groute_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $reports/groute_hold.rpt
report_checks -path_delay max -to [get_pins u_slice3/bc_*] -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $reports/groute_broadcast_s3.rpt
unset_case_analysis [get_ports {scan_en test_mode}]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/groute_electrical.rpt
report_check_types -max_slew -max_capacitance -max_fanout > $reports/groute_electrical_worst.rpt
set_case_analysis 0 [get_ports {scan_en test_mode}]
puts $summary "wns [sta::format_time [setup_wns] 3]"
puts $summary "tns [sta::format_time [sta::total_negative_slack_cmd max] 3]"
puts $summary "hold_wns [sta::format_time [sta::worst_slack_cmd min] 3]"
corner_slacks $summary wns max
corner_slacks $summary hold_wns min
close $summary

source flow/common/save.tcl
