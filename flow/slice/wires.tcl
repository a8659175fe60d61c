# CORNER WIRES
# Sign-off scales the extracted capacitance by corner (max RC at the slow corner, min RC at the fast one), so
# the flow's estimates and extractions take the same scale for the corner of the session.
set wire_scale [dict get $::env(WIRE_CAP_SCALES) $::env(SIGNOFF_ROLE)]

proc scale_estimates {scale} {
    set file [open $::env(PLATFORM_DIR)/setRC.tcl]
    foreach line [split [read $file] \n] {
        if {[regexp {^(set_(?:layer|wire)_rc .*-capacitance )(\S+)(.*)$} $line -> head value tail]} {
            eval "$head[expr {$value * $scale}]$tail"
        }
    }
    close $file
}

proc extract_scaled {scale spef} {
    extract_despite_faults $::env(PLATFORM_DIR)/$::env(RCX_RULES)
    write_spef $spef
    set file [open $spef]
    set text [read $file]
    close $file
    regexp -line {^\*C_UNIT\s+(\S+)\s+(\S+)} $text -> value unit
    regsub -line {^\*C_UNIT.*$} $text "*C_UNIT [expr {$value * $scale}] $unit" text
    set file [open $spef w]
    puts -nonewline $file $text
    close $file
    read_spef $spef
}

scale_estimates $wire_scale
