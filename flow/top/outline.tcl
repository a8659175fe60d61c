# OUTLINE
# The die and the notch in database units. The notch is the hard blockage that reaches the die's north-east
# corner, and every routing obstruction there must cover the same rectangle. No row may enter it.
proc box_corners {box} {
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc level_outline {block} {
    set die [$block getDieArea]
    set outline [dict create die [box_corners $die] notch {}]
    set candidates {}
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} { lappend candidates [box_corners $box] }
    }
    if {![llength $candidates]} { return $outline }
    set notch [lindex [lsort -integer -decreasing -index 0 [lmap box $candidates {
        lassign $box x0 y0 x1 y1
        list [expr {($x1 - $x0) * ($y1 - $y0)}] $box
    }]] 0 1]
    lassign $notch x0 y0 x1 y1
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax] && [box_corners $box] ne $notch} {
            error "outline: the obstruction on [[$box getTechLayer] getName] at the notch is not the notch's rectangle"
        }
    }
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMax] > $x0 && [$box yMax] > $y0} { error "outline: row [$row getName] enters the notch" }
    }
    dict set outline notch $notch
    return $outline
}

proc write_outline {outline file} {
    set units [[ord::get_db_block] getDefUnits]
    set output [open $file w]
    foreach key {die notch} {
        if {![llength [dict get $outline $key]]} continue
        puts $output "$key [join [lmap value [dict get $outline $key] { format %.3f [expr {double($value) / $units}] }]]"
    }
    close $output
}
