set ::clock_tree_built 1
source flow/common/open.tcl
source flow/common/wires.tcl
source flow/top/hold.tcl
source flow/common/trunks.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set reports $::env(REPORTS)

# RELEASE 1.4 CELLS
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
        [$inst getPlacementStatus]]
}

# The edits touch don't-touch cells and nets: the spares, their tie nets and the revision pairs. Each object is
# opened for its edit and closed again, so that no repair can size or buffer it later.
set touched {}

proc edit_pin {inst_name pin net_name} {
    set block [ord::get_db_block]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { error "eco: no cell $inst_name" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: no pin $pin on $inst_name" }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $block $net_name] }
    set old [$iterm getNet]
    set held [list $inst $net]
    if {$old ne "NULL"} { lappend held $old }
    set guarded {}
    foreach object $held {
        if {[$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend guarded $object
        }
    }
    if {$old ne "NULL"} {
        $iterm disconnect
        lappend ::touched $old
    }
    $iterm connect $net
    lappend ::touched $net
    foreach object $guarded { $object setDoNotTouch 1 }
    puts "eco: $inst_name/$pin [expr {$old eq "NULL" ? "open" : [$old getName]}] -> [$net getName]"
}

# CHANGED PATHS
# The worst setup and hold path of each changed connection at both corners, before the edits and after routing.
# The revision bit's tie cells drive constants, which are not timed, but the bit's value opens or closes the
# other arcs of the read mux's gate that it enters.
set changed_paths {
    seed_clear_next {-to {u_frame_input.token_seed_clear$_DFFE_PP0P_/D}}
    framing_error_next {-to {u_frame_input.frame_error$_DFF_PP0_/D}}
    seeded_to_datapath {-through _09677_/A}
    seeded_to_flags {-through _09678_/C}
    seed_clear_to_datapath {-from {u_equalizer.s2_seed_clear$_DFF_P_/CLK} -through _09677_/A}
    revision_read_mux {-through _10846_/Y}
}
proc changed_paths {file title} {
    set report [open $file w]
    puts $report "# $title"
    puts $report [format "%-24s %-6s %8s %8s  %s" path corner setup hold "worst endpoints (setup, hold)"]
    foreach {name options} $::changed_paths {
        foreach corner $::corners {
            set slacks {}
            set ends {}
            foreach side {max min} {
                set path [find_timing_paths {*}$options -path_delay $side -corner $corner -group_path_count 1]
                if {[llength $path]} {
                    lappend slacks [sta::format_time [$path slack] 3]
                    lappend ends [get_full_name [$path pin]]
                } else {
                    lappend slacks none
                    lappend ends -
                }
            }
            puts $report [format "%-24s %-6s %8s %8s  %s" $name $corner {*}$slacks [join [lsort -unique $ends] ", "]]
        }
    }
    close $report
}

extract_scaled $wire_scale $reports/eco_start.spef
read_sdc $::env(SDC)
source flow/top/hold.tcl
changed_paths $reports/eco_paths_start.rpt "release 1.4, before the edits"

# EDITS
global_route -start_incremental

# Restart clears the seeded flags. token_seed_clear's next value becomes the old one or the framing error's next
# value, which the error's long wire carries past group 23. The two are never high together, since the error
# needs a loaded beat and a loaded beat clears the old value, so the group's XOR serves as the OR.
edit_pin spare_23_xor2_1_0 A _06717_
edit_pin spare_23_xor2_1_0 B net5103
edit_pin spare_23_xor2_1_0 X eco_seed_clear_next
edit_pin {u_frame_input.token_seed_clear$_DFFE_PP0P_} D eco_seed_clear_next

# The restarting beat is not seeded. The mux of the seeded flags ends in a NAND of two terms, whose complement
# the group's AOI takes with s2_seed_clear to give beam_seeded && !s2_seed_clear to the datapath's buffer. The
# flags' own update keeps the NAND, since a seed clear overrides it there.
edit_pin spare_23_a21oi_1_0 A1 _00867_
edit_pin spare_23_a21oi_1_0 A2 _00876_
edit_pin spare_23_a21oi_1_0 B1 u_equalizer.s2_seed_clear
edit_pin spare_23_a21oi_1_0 Y eco_beam_seeded
edit_pin _09677_ A eco_beam_seeded

# METAL bit 0 moves to its tiehi
edit_pin _10846_ A2 {u_reg_core.u_revision.g_bit[0].high}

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
# clock trunk. Each net that it changed gets its release 1.4 wire back, and keeps it where the check stays clean.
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
changed_paths $reports/eco_paths.rpt "release 1.5, routed"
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
