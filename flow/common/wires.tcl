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

# Each loaded corner's estimates at its own scale, or the session's scale with one corner.
proc corner_estimates {} {
    if {![llength $::corners]} {
        scale_estimates $::wire_scale
        return
    }
    foreach corner $::corners {
        scale_estimates [dict get $::env(WIRE_CAP_SCALES) $corner] $corner
    }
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

# ROUTED PARASITICS
# The routed wires are extracted from the database's DEF by OpenROAD's extractor, with the kit's rules and the
# technology LEF's cut resistances, as sign-off extracts them. The layout tool's own extraction reads short nets
# 4 to 14% heavier, which took up to 0.1 ns from a long path at the top. OpenROAD's extractor stops at a short,
# and the layout tool's then stands in, so that a faulty layout still gets its timing reports.
proc extract_routed {spef} {
    set def [file rootname $spef].extract.def
    write_def $def
    set ::env(EXTRACT_DEF) $def
    set ::env(EXTRACT_SPEF) $spef
    if {[catch {exec {*}$::env(EXTRACT) flow/common/extract.tcl >@ stdout 2>@ stderr}]} {
        puts "WARNING: OpenROAD's extraction failed, the layout tool's own stands in"
        extract_despite_faults $::env(PLATFORM_DIR)/$::env(RCX_RULES)
        write_spef $spef
    }
    file delete $def
}

# The stage's SPEF keeps the scale of the session's corner. With two corners loaded, each corner reads a copy
# at its own scale.
proc extract_scaled {scale spef} {
    extract_routed $spef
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

corner_estimates
