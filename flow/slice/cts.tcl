source flow/common/open.tcl
source flow/common/wires.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(DONT_USE)
set reports $::env(REPORTS)

# TIED INPUTS
source flow/common/ties.tcl
remove_tie_trees
repair_tie_fanout sg13g2_tiehi/L_HI
repair_tie_fanout sg13g2_tielo/L_LO

# PORT BUFFERS
# Sign-off wants a buffer between each switching port and the logic. The clock and the inputs held by case
# analysis get none. Repair would take these out again as needless, so every buffer on a port net is kept
# by dont_touch, those that placement put there too. Being fixed, they are all of a size that drives a long
# wire to the pin registers.
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)
set port_buffer [$db findMaster $::env(PORT_BUFFER)]
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$inst isDoNotTouch] || ![get_property [get_cells [$inst getName]] is_buffer]} continue
        $inst swapMaster $port_buffer
        set_dont_touch [get_cells [$inst getName]]
    }
}

# CLOCK PORT BUFFER
# A buffer beside the clock pin drives the tree, so that the trunk leaves the edge at double width. The pin's own
# net then stays within the router's reach of the pin, where wires keep the pin's width.
set clock_pin [[$block findBTerm clk_core] getBBox]
insert_buffer -buffer_cell $::env(CLOCK_PORT_BUFFER) -net clk_core \
    -location [list [microns [expr {[$clock_pin xMin] - [dbu 8.0]}]] [microns [expr {([$clock_pin yMin] + [$clock_pin yMax]) / 2}]]] \
    -buffer_name clock_port -net_name clock_port
set_dont_touch [get_cells clock_port*]
detailed_placement

# EARLY BANK CLOCK
# The banks' clock pins are to lead the registers' mean by MACRO_CLOCK_LEAD. The tree builder takes that
# lead from a negative pin latency, builds it into the tree as a shorter branch, and then drops the latency.
set banks [get_cells -filter "is_memory == 1" *]
set bank_clocks [get_pins -of_objects $banks -filter "name == A_CLK"]
set_clock_latency -$::env(MACRO_CLOCK_LEAD) $bank_clocks

# TREE
build_clock_tree [list -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -buf_list $::env(CTS_BUFFERS) -apply_ndr none] \
    $::env(CTS_MAX_SLEW) $::env(CTS_MAX_SKEW) {buffers_only latency_as_lead}
set ::clock_tree_built 1

# TRUNK
# Every net between the clock port and the clock gates, traced back from each gate through the tree's
# buffers, gets the grade's trunk rule on Metal4 and Metal5.
set trunk_rule [grade_trunk_rule]
set root [[$block findBTerm clk_core] getNet]
set trunk {}
foreach gate [get_cells -filter "is_clock_gate == 1" *] {
    set net [[[$block findInst [get_full_name $gate]] findITerm CLK] getNet]
    while {$net ne "NULL" && [lsearch -exact $trunk $net] < 0} {
        lappend trunk $net
        if {$net eq $root} break
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set cell [get_cells [[$driver getInst] getName]]
        if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} break
        set net [[lindex [lmap iterm [[$driver getInst] getITerms] {
            expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0] getNet]
    }
}
foreach net $trunk {
    assign_ndr -ndr $trunk_rule -net [$net getName]
    keep_on_layers [get_nets [$net getName]] $::env(TRUNK_LAYERS)
}

# The clock pin is on Metal5 at the east edge. Left free, the router took the root's net 55 um along the edge on
# Metal4 at the pin's width before turning, so that net is kept on Metal5, the pin's own layer.
keep_on_layers [get_nets [$root getName]] $::env(CLOCK_PIN_LAYER)-$::env(CLOCK_PIN_LAYER)

# CONSTRAINTS AFTER THE TREE
# Port budgets now count from the registers' mean arrival.
read_sdc $::env(SDC)
estimate_parasitics -placement

# REPAIR
# The test inputs are constant in each mode, and the timer takes constant nets off its slew checks, yet they
# switch between modes. Their case analysis is off while repair_design runs, so that it buffers their nets.
# The estimates are made again without it, since constant nets get none. Hold into the banks takes a margin
# of its own on top of the clock's hold uncertainty.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design -cap_margin $::env(CAP_MARGIN) -slew_margin $::env(SLEW_MARGIN)
read_sdc $::env(SDC)
estimate_parasitics -placement
set_clock_uncertainty -hold [expr {$::hold_uncertainty + $::env(HOLD_MARGIN) + $::env(BANK_HOLD_MARGIN)}] $bank_clocks
repair_setup $::env(SETUP_MARGIN)
set before [llength [$block getInsts]]
repair_hold $::env(HOLD_MARGIN)
set hold_cells [expr {[llength [$block getInsts]] - $before}]

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
source flow/slice/clocks.tcl
clock_figures $reports/cts_clocks.rpt
report_clock_skew > $reports/cts_skew.rpt
report_clock_latency >> $reports/cts_skew.rpt
report_checks -path_delay max -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
    > $reports/cts_setup.rpt
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -sort_by_slack -format end -digits 3 \
    >> $reports/cts_setup.rpt
report_checks -path_delay max -through [get_pins -of_objects [get_cells -filter "is_memory == 1" *] -filter "name =~ A_DOUT*"] \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $reports/cts_bank_read.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 5 -format full_clock_expanded -digits 3 \
    > $reports/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt
set summary [open $reports/cts_summary.rpt w]
puts $summary "wns [sta::format_time [setup_wns] 3]"
puts $summary "tns [sta::format_time [sta::total_negative_slack_cmd max] 3]"
puts $summary "hold_wns [sta::format_time [sta::worst_slack_cmd min] 3]"
corner_slacks $summary wns max
corner_slacks $summary hold_wns min
puts $summary "hold_cells $hold_cells"
puts $summary "trunk_nets [llength $trunk]"
close $summary

source flow/common/save.tcl
