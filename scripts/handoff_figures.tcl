read_db $::env(STAGE_IN)
source flow/top/outline.tcl
set block [ord::get_db_block]
set units [expr {double([$block getDefUnits])}]
proc um {value} { format %.3f [expr {$value / $::units}] }

# OUTLINE
set outline [level_outline $block]
lassign [dict get $outline die] x0 y0 x1 y1
set area [expr {($x1 - $x0) * ($y1 - $y0) / $units / $units}]
puts "level $::env(LEVEL) from $::env(STAGE_IN)"
puts "die ([um $x0], [um $y0]) to ([um $x1], [um $y1]) um, [um [expr {$x1 - $x0}]] x [um [expr {$y1 - $y0}]] um, [format %.3f [expr {$area / 1e6}]] mm2"
set notch [dict get $outline notch]
if {[llength $notch]} {
    lassign $notch nx0 ny0 nx1 ny1
    set notch_area [expr {($nx1 - $nx0) * ($ny1 - $ny0) / $units / $units}]
    puts "notch ([um $nx0], [um $ny0]) to ([um $nx1], [um $ny1]) um, [um [expr {$nx1 - $nx0}]] x [um [expr {$ny1 - $ny0}]] um"
    puts "outline area [format %.3f [expr {($area - $notch_area) / 1e6}]] mm2"
}

# SIGNAL PINS
# Each pin is put on the nearest edge of the outline, and the pins of one bus on one edge and layer set make
# one row, with their span along that edge.
proc edges {} {
    global x0 y0 x1 y1 notch
    set found [list [list west x $x0 $y0 $y1] [list east x $x1 $y0 $y1] [list south y $y0 $x0 $x1] [list north y $y1 $x0 $x1]]
    if {[llength $notch]} {
        lassign $notch nx0 ny0 nx1 ny1
        lappend found [list "notch west" x $nx0 $ny0 $ny1] [list "notch south" y $ny0 $nx0 $nx1]
    }
    return $found
}
proc nearest_edge {x y} {
    set best ""
    set closest Inf
    foreach edge [edges] {
        lassign $edge name axis at low high
        lassign [expr {$axis eq "x" ? [list $x $y] : [list $y $x]}] across along
        if {$along < $low || $along > $high} continue
        set distance [expr {abs($across - $at)}]
        if {$distance < $closest} { set closest $distance; set best [list $name $axis $along] }
    }
    return $best
}
set rows {}
set supplies {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        dict lappend supplies [$bterm getName] $bterm
        continue
    }
    set name [$bterm getName]
    set bus [regsub {\[\d+\]$} $name {}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            lassign [nearest_edge $x $y] edge axis along
            set key [list $bus $edge]
            dict lappend rows $key [list $name [[$box getTechLayer] getName] $along]
        }
    }
}
puts ""
puts [format "%-16s %5s  %-12s %-18s %s" bus pins edge layers "span along the edge (um)"]
foreach key [lsort -index 1 [lsort -dictionary -index 0 [dict keys $rows]]] {
    lassign $key bus edge
    set entries [dict get $rows $key]
    set names [lsort -unique [lmap entry $entries { lindex $entry 0 }]]
    set layers [lsort -unique [lmap entry $entries { lindex $entry 1 }]]
    set places [lmap entry $entries { lindex $entry 2 }]
    puts [format "%-16s %5d  %-12s %-18s %s to %s" $bus [llength $names] $edge [join $layers ,] \
        [um [tcl::mathfunc::min {*}$places]] [um [tcl::mathfunc::max {*}$places]]]
}

# SUPPLY PINS
# Pin shapes of each supply by layer, width and direction, with the most common step between their centres.
puts ""
foreach name [lsort [dict keys $supplies]] {
    set groups {}
    foreach bterm [dict get $supplies $name] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set along_x [expr {[$box getDX] > [$box getDY]}]
                set key [list [[$box getTechLayer] getName] [um [expr {min([$box getDX], [$box getDY])}]] \
                    [expr {$along_x ? "x" : "y"}]]
                set centre [expr {$along_x ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
                dict lappend groups $key $centre
            }
        }
    }
    dict for {key centres} $groups {
        lassign $key layer width direction
        set centres [lsort -integer -unique $centres]
        set steps {}
        foreach a [lrange $centres 0 end-1] b [lrange $centres 1 end] { dict incr steps [expr {$b - $a}] }
        set step [lindex [lsort -integer -decreasing -stride 2 -index 1 $steps] 0]
        puts "supply $name: [llength $centres] shapes on $layer, $width um wide along $direction,\
 [expr {$step eq "" ? "alone" : "most at a step of [um $step] um"}], centres [um [lindex $centres 0]] to [um [lindex $centres end]] um"
    }
}

# CLOCKS
# The clock figures of each corner's views session.
foreach file $::env(CLOCK_REPORTS) {
    puts ""
    puts "clocks from [file tail $file]"
    set input [open $file]
    puts -nonewline [read $input]
    close $input
}
