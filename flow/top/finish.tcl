set ::clock_tree_built 1
source flow/common/open.tcl
source flow/common/wires.tcl
source flow/top/hold.tcl
set reports $::env(REPORTS)

# FILL
# Plain fill only, since the kit's decap cells break Metal1 spacing (M1.b).
filler_placement $::env(FILL_CELLS)

# SUPPLIES
# The grid stage's rules, again for the fill and the diodes.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

# CHECKS
check_placement -verbose -report_file_name $reports/finish_placement.rpt
check_routing_rules $reports/finish_drc.rpt
check_antennas -report_file $reports/finish_antenna.rpt

# ROUTED TIMING
extract_scaled $wire_scale $::env(STAGE_OUT).spef

# The port budgets' reference register is picked again from the extracted clock arrivals, as sign-off does.
read_sdc $::env(SDC)
source flow/top/hold.tcl
set memory_pins [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] -filter "name =~ A_DOUT*"]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
    > $reports/finish_setup.rpt
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -format end -digits 3 >> $reports/finish_setup.rpt
report_checks -path_delay max -through $memory_pins -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
    > $reports/finish_memory_read.rpt
report_checks -path_delay max -to [get_pins u_slice3/bc_*] -format full_clock_expanded -fields {slew cap fanout} \
    -digits 3 > $reports/finish_broadcast_s3.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $reports/finish_hold.rpt
check_setup -verbose > $reports/finish_check_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/finish_electrical.rpt
report_clock_skew > $reports/finish_clocks.rpt
report_clock_latency -include_internal_latency >> $reports/finish_clocks.rpt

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

# TRUNK RULE
# Routed length of the nets under the grade's trunk rule, from the DEF just written: on Metal4 and Metal5 at the
# rule, tapered to reach a pin, and on other layers.
set file [open $::env(STAGE_OUT).def]
set units [expr {double([$block getDefUnits])}]
set lengths [dict create rule 0.0 taper 0.0 other 0.0]
set nets 0
set inside 0
while {[gets $file line] >= 0} {
    if {[regexp {^\s*- \S+ .*NONDEFAULTRULE grade_trunk} $line]} {
        set inside 1
        incr nets
    } elseif {[regexp {^\s*- } $line] || [regexp {^END NETS} $line]} {
        set inside 0
    }
    if {!$inside || ![regexp {(?:ROUTED|NEW) (\S+)( TAPER)? (\(.*)$} $line -> layer taper points]} continue
    set coordinates [regexp -all -inline {\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)} $points]
    set length 0.0
    set x ""
    foreach {- px py} $coordinates {
        if {$px eq "*"} { set px $x }
        if {$py eq "*"} { set py $y }
        if {$x ne ""} { set length [expr {$length + abs($px - $x) + abs($py - $y)}] }
        set x $px
        set y $py
    }
    set kind [expr {$taper ne "" ? "taper" : ($layer in {Metal4 Metal5} ? "rule" : "other")}]
    dict set lengths $kind [expr {[dict get $lengths $kind] + $length / $units}]
}
close $file
set total [tcl::mathop::+ {*}[dict values $lengths]]
set report [open $reports/finish_trunks.rpt w]
puts $report "trunk_nets $nets"
dict for {kind length} $lengths { puts $report "trunk_${kind}_um [format %.1f $length]" }
puts $report "trunk_rule_share [format %.4f [expr {$total > 0 ? [dict get $lengths rule] / $total : 0}]]"
close $report
