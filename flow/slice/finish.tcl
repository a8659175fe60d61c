set ::clock_tree_built 1
source flow/common/open.tcl
source flow/common/wires.tcl
set reports $::env(REPORTS)

# FILL
# Plain fill only, since the kit's decap cells break Metal1 spacing (M1.b).
filler_placement $::env(FILL_CELLS)

# SUPPLIES
# The rules of the grid stage connect the fill cells too.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

# CHECKS
set report [open $reports/finish_checks.rpt w]

# Placement
# The count goes to the report, so that the flow check names the fault rather than the stage stopping.
file delete $reports/finish_placement.rpt
set stopped [catch {check_placement -verbose -report_file_name $reports/finish_placement.rpt}]
set faults 0
if {[file exists $reports/finish_placement.rpt]} {
    set file [open $reports/finish_placement.rpt]
    set faults [llength [regexp -all -inline -line {\S.*} [read $file]]]
    close $file
}
puts $report "placement_faults [expr {max($faults, $stopped)}]"

# Unrouted nets
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
puts $report "unrouted_nets [llength $unrouted]"
foreach name $unrouted { puts $report "unrouted $name" }

# Unconnected supplies
# A supply pin counts as connected only on a net that the grid reaches.
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![llength [$net getSWires]]} {
            incr unconnected
            puts $report "unconnected_supply [$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
puts $report "unconnected_supply_pins $unconnected"

# Macros
# Each bank is fixed, inside the core, on the manufacturing grid and clear of the others.
set grid [[$db getTech] getManufacturingGrid]
set core [$block getCoreArea]
set banks [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
set illegal 0
foreach inst $banks {
    set box [$inst getBBox]
    lassign [$inst getOrigin] x y
    set faults {}
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "status [$inst getPlacementStatus]" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "outside the core"
    }
    if {$x % $grid || $y % $grid} { lappend faults "off the manufacturing grid" }
    foreach other $banks {
        if {$other eq $inst} continue
        set o [$other getBBox]
        if {[$box xMin] < [$o xMax] && [$o xMin] < [$box xMax] && [$box yMin] < [$o yMax] && [$o yMin] < [$box yMax]} {
            lappend faults "overlaps [$other getName]"
        }
    }
    if {[llength $faults]} {
        incr illegal
        puts $report "illegal_macro [$inst getName] [join $faults {, }]"
    }
}
puts $report "macros [llength $banks]"
puts $report "illegal_macros $illegal"

# Router and antenna checks
check_routing_rules $reports/finish_drc.rpt
puts $report "router_violations [llength [regexp -all -inline -line {^\s*violation type} [read [open $reports/finish_drc.rpt]]]]"
puts $report "antenna_violations [check_antennas -report_file $reports/finish_antenna.rpt]"
close $report
check_setup -verbose > $reports/finish_check_setup.rpt

# The spare flops' clock pins, held by their group's tie cell, which the timer lists as unclocked.
set tied [open $reports/finish_tied_clocks.rpt w]
foreach pin [all_registers -clock_pins] {
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
        if {[string match spare_* [get_full_name $pin]] && [get_property [get_cells -of_objects $driver] ref_name] in {sg13g2_tielo sg13g2_tiehi}} {
            puts $tied [get_full_name $pin]
        }
    }
}
close $tied

# TIMING
extract_scaled $wire_scale $::env(STAGE_OUT).spef

# The port budgets' reference register is picked again from the extracted clock arrivals, as sign-off does.
read_sdc $::env(SDC)
source flow/slice/clocks.tcl
clock_figures $reports/finish_clocks.rpt
report_checks -path_delay max -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
    > $reports/finish_setup.rpt
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -sort_by_slack -format end -digits 3 \
    >> $reports/finish_setup.rpt
report_checks -path_delay max -through [get_pins -of_objects [get_cells -filter "is_memory == 1" *] -filter "name =~ A_DOUT*"] \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $reports/finish_bank_read.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 5 -format full_clock_expanded -digits 3 \
    > $reports/finish_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/finish_electrical.rpt
set summary [open $reports/finish_summary.rpt w]
puts $summary "wns [sta::format_time [setup_wns] 3]"
puts $summary "tns [sta::format_time [sta::total_negative_slack_cmd max] 3]"
puts $summary "hold_wns [sta::format_time [sta::worst_slack_cmd min] 3]"
corner_slacks $summary wns max
corner_slacks $summary hold_wns min
close $summary
report_design_area >> $reports/finish_summary.rpt

source flow/common/save.tcl
write_verilog $::env(STAGE_OUT).v
