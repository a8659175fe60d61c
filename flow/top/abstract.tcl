# The views come from the routed top, with the tree built, so its clock latency is in every arc. Each corner is
# written in a session of its own, which reads the slices' view of that corner.
set ::clock_tree_built 1
source flow/common/open.tcl
source flow/common/wires.tcl
source flow/top/outline.tcl
set view [file rootname $::env(VIEW_LIB)]

# PARASITICS
extract_scaled $wire_scale $view.spef

# The port budgets' reference register is picked again from the extracted clock arrivals, as sign-off does.
read_sdc $::env(SDC)

# CLOCKS AT THIS CORNER
# Latencies are midway between the early and the late arrival, as sign-off takes them. A slice's registers and
# banks are reached through its clock pin and then its own tree, whose latencies at this corner come from its
# view's clock figures. Sinks are the registers and the memories' early clock pins of every level.
proc middle {pin} {
    expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}
}
proc read_figures {file} {
    set figures {}
    set input [open $file]
    while {[gets $input line] >= 0} {
        if {[llength $line] == 2} { dict set figures {*}$line }
        if {[lindex $line 0] eq "bank_lead_ns"} { dict lappend figures bank_leads [lindex $line 2] }
    }
    close $input
    return $figures
}
set slice_figures [read_figures $::env(SLICE_CLOCKS)]
set report [open ${view}_clocks.rpt w]
puts $report "corner $::env(SIGNOFF_CORNER)"
foreach clock [get_clocks *] {
    set name [get_name $clock]
    set registers {}
    set memories {}
    set slices {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_clock_gate]} continue
        if {[get_property $cell ref_name] eq $::env(BLOCK_DESIGN)} {
            lappend slices [list [get_full_name $cell] [middle $pin]]
        } elseif {[get_property $cell is_memory]} {
            lappend memories [list [get_full_name $pin] [middle $pin]]
        } else {
            lappend registers [middle $pin]
        }
    }
    if {![llength $registers]} continue
    set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    set low [tcl::mathfunc::min {*}$registers]
    set high [tcl::mathfunc::max {*}$registers]
    set sinks $registers
    puts $report "$name registers [llength $registers]"
    puts $report "$name register_latency_mean_ns [format %.3f $mean]"
    puts $report "$name register_latency_min_ns [format %.3f $low]"
    puts $report "$name register_latency_max_ns [format %.3f $high]"
    foreach memory $memories {
        lassign $memory pin arrival
        puts $report "$name memory_lead_ns $pin [format %.3f [expr {$mean - $arrival}]]"
        lappend sinks $arrival
    }
    foreach slice $slices {
        lassign $slice instance arrival
        set first [expr {$arrival + [dict get $slice_figures register_latency_min_ns]}]
        set last [expr {$arrival + [dict get $slice_figures register_latency_max_ns]}]
        puts $report "$name slice_pin_latency_ns $instance [format %.3f $arrival]"
        puts $report "$name slice_register_latency_ns $instance [format %.3f $first] [format %.3f $last]"
        set low [expr {min($low, $first)}]
        set high [expr {max($high, $last)}]
        lappend sinks $first $last
        foreach lead [dict get $slice_figures bank_leads] {
            lappend sinks [expr {$arrival + [dict get $slice_figures register_latency_mean_ns] - $lead}]
        }
    }
    puts $report "$name hierarchy_register_latency_min_ns [format %.3f $low]"
    puts $report "$name hierarchy_register_latency_max_ns [format %.3f $high]"
    puts $report "$name hierarchy_register_skew_ns [format %.3f [expr {$high - $low}]]"
    puts $report "$name hierarchy_sink_skew_ns [format %.3f [expr {[tcl::mathfunc::max {*}$sinks] - [tcl::mathfunc::min {*}$sinks]}]]"
}
close $report

# TIMING VIEW
# One corner a session, and an SDC without port drivers, so that no arc carries the slow corner's or the
# driver's delay.
write_timing_model -library_name $::env(DESIGN)_$::env(SIGNOFF_CORNER) -cell_name $::env(DESIGN) $::env(VIEW_LIB)

# LAYOUT VIEW
# The abstract covers every occupied layer, the notch included, so its obstructions are cut back to the L and
# the L is drawn on the OVERLAP layer. The chip's memories can then be placed in the notch.
proc outside {rect hole} {
    lassign $rect a b c d
    lassign $hole x0 y0 x1 y1
    if {$a >= $x1 || $c <= $x0 || $b >= $y1 || $d <= $y0} { return [list $rect] }
    set pieces {}
    if {$b < $y0} { lappend pieces [list $a $b $c $y0] }
    if {$d > $y1} { lappend pieces [list $a $y1 $c $d] }
    if {$a < $x0} { lappend pieces [list $a [expr {max($b, $y0)}] $x0 [expr {min($d, $y1)}]] }
    if {$c > $x1} { lappend pieces [list $x1 [expr {max($b, $y0)}] $c [expr {min($d, $y1)}]] }
    return $pieces
}
proc lef_rect {rect units} {
    format "RECT %s ;" [join [lmap value $rect { format %.3f [expr {double($value) / $units}] }]]
}
proc cut_notch {lef notch} {
    set units [[ord::get_db_block] getDefUnits]
    set input [open $lef]
    set lines [split [read $input] \n]
    close $input
    set die [dict get [level_outline [ord::get_db_block]] die]
    set output {}
    set obstructions 0
    foreach line $lines {
        if {[regexp {^(\s*)OBS\s*$} $line -> indent]} {
            set obstructions 1
            lappend output $line "$indent  LAYER OVERLAP ;"
            foreach rect [outside $die $notch] { lappend output "$indent    [lef_rect $rect $units]" }
            continue
        }
        if {$obstructions && [regexp {^\s*END\s*$} $line]} { set obstructions 0 }
        if {$obstructions && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> indent x0 y0 x1 y1]} {
            set rect [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $units)} }]
            foreach piece [outside $rect $notch] { lappend output "$indent[lef_rect $piece $units]" }
            continue
        }
        if {$obstructions && [regexp {^\s*(POLYGON|RECT)} $line]} { error "cut_notch: cannot read '$line'" }
        lappend output $line
    }
    set file [open $lef w]
    puts -nonewline $file [join $output \n]
    close $file
}
if {$::env(VIEW_LEF) ne ""} {
    set outline [level_outline $block]
    if {![llength [dict get $outline notch]]} { error "abstract: the top has no notch" }
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
    cut_notch $::env(VIEW_LEF) [dict get $outline notch]
    write_outline $outline $::env(VIEW_OUTLINE)
}
