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

# Scripts that want only the procedures above set grade_procs_only before they source this file.
if {[info exists ::grade_procs_only]} {
    return
}

# DERATES
# The long-life grade adds 7% aging to the 5% OCV on cell delays at the slow corner, macros included.
if {$::env(SIGNOFF_ROLE) eq "slow"} {
    set grade_late_cell 1.12
} else {
    set grade_late_cell 1.05
}
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay $grade_late_cell
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# TRANSITION
set_max_transition 1.0 [current_design]
set_max_transition -clock_path 0.5 [all_clocks]
