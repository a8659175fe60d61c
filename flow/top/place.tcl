source flow/common/open.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# EARLY MEMORY CLOCK
# The memories' clock pins will be taken from higher in the tree, ahead of the registers' mean. Until the
# tree is built that lead stands here as a pin latency, which only the flow reads.
set memory_clocks [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] -filter "name == A_CLK"]
set_clock_latency -[expr {$::env(MACRO_CLOCK_LEAD)}] $memory_clocks

# CHANNELS
# The west arm above S0 holds the channels between the slices and the one beside the notch. Global placement
# keeps T's logic out of them, and the blockage goes before repair, whose buffers on the long nets to S2 and
# S3 may stand there.
set slice0 [[$block findInst u_slice0] getBBox]
set notch_x [[[lindex [$block getObstructions] 0] getBBox] xMin]
set channels [odb::dbBlockage_create $block [$slice0 xMin] [$slice0 yMax] $notch_x [[$block getDieArea] yMax]]

# PORT AND SLICE BUFFERS
# Every port that switches gets a buffer of its own, which setup repair must not take out again. So does every slice output, which then drives no long wire:
# the slice's views allow half the load at the typical corner that they allow at the slow one.
buffer_ports
foreach slice [lmap k {0 1 2 3} { $block findInst u_slice$k }] {
    foreach iterm [$slice getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        lassign [$iterm getAvgXY] found x y
        insert_buffer -buffer_cell $::env(SLICE_OUTPUT_BUFFER) -net [$net getName] \
            -location [list [microns $x] [microns $y]] -buffer_name slice_output -net_name slice_output
    }
}

# GLOBAL PLACEMENT
global_placement -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# SCAN CHAINS
source flow/top/stitch.tcl

# PLACEMENT WITH CHAINS
global_placement -incremental -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# REPAIR
odb::dbBlockage_destroy $channels
estimate_parasitics -placement
# scan_en and test_mode are held by case analysis, which repair leaves alone unless told, and each reaches
# every flop or every reset.
repair_design_with_case_ports -cap_margin $::env(CAP_MARGIN) -slew_margin $::env(SLEW_MARGIN)
detailed_placement
estimate_parasitics -placement
repair_setup $::env(SETUP_MARGIN) -skip_buffer_removal

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# TIMING
estimate_parasitics -placement
set reports $::env(REPORTS)
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 3 > $reports/place_setup.rpt
report_checks -path_delay max -to [get_pins u_slice3/bc_*] -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $reports/place_broadcast_s3.rpt
report_checks -path_delay max -through [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] -filter "name =~ A_DOUT*"] \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $reports/place_memory_read.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt

# UTILIZATION OF T
# Cells whose centre lies in T, over T less its memories and their halos.
set top_x0 [[[$block findInst u_slice0] getBBox] xMax]
set top_y0 [[[$block findInst u_slice0] getBBox] yMin]
set top_y1 [[[$block findInst u_slice0] getBBox] yMax]
set top_x1 [[[$block findInst u_slice1] getBBox] xMin]
set halo [dbu $::env(MACRO_HALO)]
set cell_area 0.0
set memory_area 0.0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x < $top_x0 || $x > $top_x1 || $y < $top_y0 || $y > $top_y1} continue
    set area [expr {[microns [$box dx]] * [microns [$box dy]]}]
    if {[[$inst getMaster] isBlock]} {
        set memory_area [expr {$memory_area + [microns [expr {[$box dx] + 2 * $halo}]] * [microns [expr {[$box dy] + 2 * $halo}]]}]
    } elseif {![[$inst getMaster] isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set top_area [expr {[microns [expr {$top_x1 - $top_x0}]] * [microns [expr {$top_y1 - $top_y0}]]}]

set summary [open $reports/place_summary.rpt w]
puts $summary "wns [sta::format_time [setup_wns] 3]"
puts $summary "tns [sta::format_time [sta::total_negative_slack_cmd max] 3]"
puts $summary "hold_wns [sta::format_time [sta::worst_slack_cmd min] 3]"
set broadcast [lindex [find_timing_paths -path_delay max -to [get_pins u_slice3/bc_*]] 0]
puts $summary "broadcast_s3_slack [format %.3f [get_property $broadcast slack]]"
puts $summary "top_region_cell_area_um2 [format %.0f $cell_area]"
puts $summary "top_region_free_area_um2 [format %.0f [expr {$top_area - $memory_area}]]"
puts $summary "top_region_utilization [format %.3f [expr {$cell_area / ($top_area - $memory_area)}]]"
close $summary
report_design_area >> $reports/place_summary.rpt
report_wns
report_tns

source flow/common/save.tcl
write_verilog $::env(STAGE_OUT).v
