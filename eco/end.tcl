# ROUTE
# The touched nets are routed again from scratch, on the top's signal layers.
set touched [lsort -unique $touched]
set names {}
foreach net $touched {
    lappend names [$net getName]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: nets routed again [llength $names]: [join $names { }]"
# The wires of every other net, so that those which the router redraws can be put back
set others {}
foreach net [$block getNets] {
    if {$net in $touched || [$net getWire] eq "NULL" || [$net isSpecial]} continue
    dict set others [$net getName] [wire_paths $net]
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
set pad_covers [cover_supply_pads [split $::env(TRUNK_LAYERS) -]]
detailed_route -output_drc $reports/eco_route_drc.rpt -droute_end_iter $::env(DRT_END_ITER) -verbose 1
uncover_supply_pads $pad_covers

proc routing_violations {report} {
    check_routing_rules $report
    set file [open $report]
    set count [regexp -all -line {^violation type} [read $file]]
    close $file
    return $count
}

# NETS THE ROUTER REDREW
# Besides making way for the new wires, the router redraws some wires far from every edit, such as a jog of a
# clock trunk. Each net that it changed gets its wire from the start back, and keeps it where the check stays clean.
set moved {}
set restored {}
dict for {name paths} $others {
    set net [$block findNet $name]
    set routed [wire_paths $net]
    if {$routed eq $paths} continue
    write_wire $net $paths
    if {[routing_violations $reports/eco_restore_check.rpt]} {
        write_wire $net $routed
        lappend moved $name
    } else {
        lappend restored $name
    }
}
puts "eco: redrawn nets put back [llength $restored]: [join $restored { }]"
puts "eco: nets moved to make way [llength $moved]: [join $moved { }]"

set violations [routing_violations $reports/eco_route_check.rpt]
set antennas [check_antennas -report_file $reports/eco_antenna.rpt]

# CELLS AGAIN
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    if {![dict exists $start_cells $name]} {
        puts "eco: cell added $name"
        incr changed
    } elseif {[dict get $start_cells $name] ne $now} {
        puts "eco: cell changed $name: [dict get $start_cells $name] -> $now"
        incr changed
    }
}
if {[llength [$block getInsts]] != [dict size $start_cells]} {
    puts "eco: [dict size $start_cells] cells at the start, [llength [$block getInsts]] now"
    incr changed
}
if {$changed} { error "eco: $changed cells added, removed or changed" }

# ROUTED TIMING
extract_scaled $wire_scale $::env(STAGE_OUT).spef
read_sdc $::env(SDC)
source flow/top/hold.tcl
changed_paths $reports/eco_paths.rpt $routed_title
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
    > $reports/eco_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $reports/eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.rpt

set summary [open $reports/eco_summary.rpt w]
puts $summary "nets_routed_again [llength $names]"
puts $summary "nets_moved_to_make_way [llength $moved]"
puts $summary "nets_put_back [llength $restored]"
puts $summary "router_violations $violations"
puts $summary "antenna_violations $antennas"
puts $summary "wns [sta::format_time [setup_wns] 3]"
puts $summary "tns [sta::format_time [sta::total_negative_slack_cmd max] 3]"
puts $summary "hold_wns [sta::format_time [sta::worst_slack_cmd min] 3]"
corner_slacks $summary wns max
corner_slacks $summary hold_wns min
close $summary

source flow/common/save.tcl
write_verilog $::env(STAGE_OUT).v
