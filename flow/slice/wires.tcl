# CORNER WIRES
# Sign-off scales the extracted capacitance by corner (max RC at the slow corner, min RC at the fast one), so
# the flow's estimates and extractions take the same scale for each corner of the session.
set wire_scale [dict get $::env(WIRE_CAP_SCALES) $::env(SIGNOFF_ROLE)]

proc scale_estimates {scale {corner ""}} {
    set option [expr {$corner eq "" ? {} : [list -corner $corner]}]
    set file [open $::env(PLATFORM_DIR)/setRC.tcl]
    foreach line [split [read $file] \n] {
        if {[regexp {^(set_(?:layer|wire)_rc .*-capacitance )(\S+)(.*)$} $line -> head value tail]} {
            eval "$head[expr {$value * $scale}]$tail $option"
        }
    }
    close $file
}

proc write_scaled {source scale spef} {
    set file [open $source]
    set text [read $file]
    close $file
    regexp -line {^\*C_UNIT\s+(\S+)\s+(\S+)} $text -> value unit
    regsub -line {^\*C_UNIT.*$} $text "*C_UNIT [expr {$value * $scale}] $unit" text
    set file [open $spef w]
    puts -nonewline $file $text
    close $file
}

# The stage's SPEF keeps the scale of the session's corner. With two corners loaded, each corner reads a copy
# at its own scale.
proc extract_scaled {scale spef} {
    extract_despite_faults $::env(PLATFORM_DIR)/$::env(RCX_RULES)
    write_spef $spef
    if {![llength $::corners]} {
        write_scaled $spef $scale $spef
        read_spef $spef
        return
    }
    set raw [file rootname $spef].raw.spef
    file rename -force $spef $raw
    foreach corner $::corners {
        set copy [file rootname $spef]_$corner.spef
        write_scaled $raw [dict get $::env(WIRE_CAP_SCALES) $corner] $copy
        read_spef -corner $corner $copy
    }
    write_scaled $raw $scale $spef
    file delete $raw
}

if {[llength $corners]} {
    foreach corner $corners {
        scale_estimates [dict get $::env(WIRE_CAP_SCALES) $corner] $corner
    }
} else {
    scale_estimates $wire_scale
}
