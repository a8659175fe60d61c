# CAPACITANCE
# The grade allows 80% of each Liberty pin's own limit. The timer takes no share of a pin's limit from an SDC,
# so the flow and its reports read copies of the kit's Liberty with every limit scaled by this share.
set grade_capacitance_share 0.80

proc grade_write_liberty {source target share} {
    set input [open $source]
    set output [open $target.tmp w]
    while {[gets $input line] >= 0} {
        if {[regexp {^(\s*(?:default_)?max_capacitance\s*:\s*)"?([-0-9.eE+]+)"?(\s*;.*)$} $line -> head value tail]} {
            set line "$head[format %.6g [expr {$share * $value}]]$tail"
        }
        puts $output $line
    }
    close $input
    close $output
    file rename -force $target.tmp $target
}

# CLOCK TRUNK
# Trunks from the clock port to the gating cells run on Metal4 and Metal5 at double width and spacing.
proc grade_trunk_rule {} {
    create_ndr -name grade_trunk -width {Metal4:Metal5 *2} -spacing {Metal4:Metal5 *2}
    return grade_trunk
}

# Near a pin the router tapers a trunk to the pin's layer and width, so such shapes are pin access and are held
# to no layer, width or spacing. A shape is pin access if it lies within the access distance of one pin, if its
# net only links two pins at most three distances apart (the trims of a delay line), or if it is at most three
# distances long with each end within the distance of a pin (the top's clock trims stand in rows, and the router
# joins neighbours on Metal3). Pins and the shape are boxes {x0 y0 x1 y1}, in the unit of the distance.
proc grade_trunk_pin_access {pins shape access} {
    lassign $shape x0 y0 x1 y1
    if {[llength $pins] == 2} {
        lassign $pins a b
        set gap [expr {max([lindex $a 0] - [lindex $b 2], [lindex $b 0] - [lindex $a 2],
            [lindex $a 1] - [lindex $b 3], [lindex $b 1] - [lindex $a 3])}]
        if {$gap <= 3 * $access} { return 1 }
    }
    foreach pin $pins {
        if {[grade_within_reach $pin $x0 $y0 $x1 $y1 $access]} { return 1 }
    }
    if {max($x1 - $x0, $y1 - $y0) > 3 * $access} { return 0 }
    if {$x1 - $x0 > $y1 - $y0} {
        set y [expr {($y0 + $y1) / 2}]
        set ends [list $x0 $y $x1 $y]
    } else {
        set x [expr {($x0 + $x1) / 2}]
        set ends [list $x $y0 $x $y1]
    }
    foreach {x y} $ends {
        set near 0
        foreach pin $pins {
            if {[grade_within_reach $pin $x $y $x $y $access]} { set near 1 }
        }
        if {!$near} { return 0 }
    }
    return 1
}

proc grade_within_reach {pin x0 y0 x1 y1 access} {
    lassign $pin px0 py0 px1 py1
    expr {$x0 >= $px0 - $access && $x1 <= $px1 + $access && $y0 >= $py0 - $access && $y1 <= $py1 + $access}
}

# CURRENT DENSITY
# Grid wires and cuts carry at most 60% of the technology LEF's DCCURRENTDENSITY, in mA per um or per cut.
set grade_current_share 0.60

proc grade_current_limits {tech_lef share} {
    set limits {}
    set file [open $tech_lef]
    while {[gets $file line] >= 0} {
        regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer
        if {[regexp {^\s*DCCURRENTDENSITY\s+AVERAGE\s+([0-9.]+)} $line -> value]} {
            dict set limits $layer [expr {$share * $value}]
        }
    }
    close $file
    return $limits
}

# DERATES
# The long-life grade's 7% aging multiplies the 5% OCV on cell delays at the slow corner, macros included,
# which is the stricter of the two readings of "over the OCV".
proc grade_late_cell_derate {role} {
    expr {$role eq "slow" ? 1.05 * 1.07 : 1.05}
}

# Scripts that want only the procedures above set grade_procs_only before they source this file.
if {[info exists ::grade_procs_only]} {
    return
}

set grade_late_cell [grade_late_cell_derate $::env(SIGNOFF_ROLE)]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay $grade_late_cell
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# TRANSITION
set_max_transition 1.0 [current_design]
set_max_transition -clock_path 0.5 [all_clocks]
