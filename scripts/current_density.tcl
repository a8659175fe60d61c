set failures 0
proc result {name passed detail} {
    puts "[expr {$passed ? {PASS} : {FAIL}}] $name $detail"
    if {!$passed} { incr ::failures }
}
proc missing {what file} {
    puts "FAIL input/$what missing: '$file'"
    exit 1
}

# LIMITS
set grade_procs_only 1
source constraints/grade.tcl
if {![file isfile $::env(TECH_LEF)]} { missing tech_lef $::env(TECH_LEF) }
set limits [grade_current_limits $::env(TECH_LEF) $grade_current_share]

# LAYOUT
source scripts/layout_open.tcl
set level $::env(LEVEL)

set files [lsort [glob -nocomplain -directory $::env(IR_DIR) *.current.csv]]
set grid_layers {}
if {![llength $files]} { missing current_csv $::env(IR_DIR)/NET.current.csv }

# SHAPES
# Boxes of the net on each layer, in buckets of 20 um, from its special wires, the metal of its vias and the
# supply pins of its cells and macros. Vias keep their cut count, and their node is anywhere within their metal.
# A box is the grid's own or a pin of an instance.
set bucket [expr {20 * $units}]
proc add_box {kind layer x0 y0 x1 y1 {cuts 0} {owner grid}} {
    global shapes bucket
    set id [llength $::boxes]
    lappend ::boxes [list $x0 $y0 $x1 $y1 $cuts $owner]
    for {set bx [expr {$x0 / $bucket}]} {$bx <= $x1 / $bucket} {incr bx} {
        for {set by [expr {$y0 / $bucket}]} {$by <= $y1 / $bucket} {incr by} {
            dict lappend shapes $kind,$layer,$bx,$by $id
        }
    }
}
proc via_shapes {via} {
    set metal {}
    set cut ""
    set cuts 0
    set box {}
    foreach shape [$via getBoxes] {
        set layer [$shape getTechLayer]
        set corners [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        if {[$layer getType] eq "CUT"} {
            set cut [$layer getName]
            incr cuts
        } else {
            lappend metal [list [$layer getName] {*}$corners]
        }
        if {![llength $box]} {
            set box $corners
        } else {
            lassign $box x0 y0 x1 y1
            set box [list [expr {min($x0, [lindex $corners 0])}] [expr {min($y0, [lindex $corners 1])}] \
                [expr {max($x1, [lindex $corners 2])}] [expr {max($y1, [lindex $corners 3])}]]
        }
    }
    list $metal $cut $cuts $box
}
proc load_net {net} {
    global shapes
    set shapes {}
    set ::boxes {}
    set vias {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} {
                add_box wire [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
                dict set ::grid_layers [[$sbox getTechLayer] getName] wires
                continue
            }
            set via [$sbox getBlockVia]
            if {$via eq "NULL"} { set via [$sbox getTechVia] }
            set name [$via getName]
            if {![dict exists $vias $name]} { dict set vias $name [via_shapes $via] }
            lassign [dict get $vias $name] metal cut cuts box
            lassign [$sbox getViaXY] x y
            dict set ::grid_layers $cut wires
            foreach entry $metal {
                lassign $entry layer x0 y0 x1 y1
                if {![dict exists $::grid_layers $layer]} { dict set ::grid_layers $layer landings }
                add_box wire $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
            }
            lassign $box x0 y0 x1 y1
            add_box via $cut [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}] $cuts
        }
    }
    foreach iterm [$net getITerms] {
        foreach entry [$iterm getGeometries] {
            lassign $entry layer rect
            add_box wire [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] 0 pin
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                add_box wire [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
}
proc matching {kind layer x y} {
    global shapes bucket
    set key $kind,$layer,[expr {$x / $bucket}],[expr {$y / $bucket}]
    if {![dict exists $shapes $key]} { return {} }
    set found {}
    foreach id [dict get $shapes $key] {
        lassign [lindex $::boxes $id] x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { lappend found $id }
    }
    return $found
}

proc nearest_via {layer p0 p1} {
    global shapes bucket
    set x [expr {([lindex $p0 0] + [lindex $p1 0]) / 2}]
    set y [expr {([lindex $p0 1] + [lindex $p1 1]) / 2}]
    set reach [expr {hypot([lindex $p1 0] - [lindex $p0 0], [lindex $p1 1] - [lindex $p0 1])}]
    set best {}
    set closest $reach
    for {set bx [expr {$x / $bucket - 1}]} {$bx <= $x / $bucket + 1} {incr bx} {
        for {set by [expr {$y / $bucket - 1}]} {$by <= $y / $bucket + 1} {incr by} {
            if {![dict exists $shapes via,$layer,$bx,$by]} continue
            foreach id [dict get $shapes via,$layer,$bx,$by] {
                lassign [lindex $::boxes $id] x0 y0 x1 y1
                set distance [expr {hypot(max(0, $x0 - $x, $x - $x1), max(0, $y0 - $y, $y - $y1))}]
                if {$distance <= $closest} {
                    set closest $distance
                    set best [list $id]
                }
            }
        }
    }
    return $best
}
# The narrow side of the narrowest grid box on the layer that the segment's span overlaps, or 0
proc crossed_width {layer p0 p1} {
    global shapes bucket
    lassign [concat $p0 $p1] x0 y0 x1 y1
    set width 0
    foreach point [list $p0 $p1] {
        set key wire,$layer,[expr {[lindex $point 0] / $bucket}],[expr {[lindex $point 1] / $bucket}]
        if {![dict exists $shapes $key]} continue
        foreach id [dict get $shapes $key] {
            lassign [lindex $::boxes $id] bx0 by0 bx1 by1 - owner
            if {$owner ne "grid" || $bx1 < min($x0, $x1) || $bx0 > max($x0, $x1) || $by1 < min($y0, $y1) \
                || $by0 > max($y0, $y1)} continue
            set narrow [expr {min($bx1 - $bx0, $by1 - $by0)}]
            if {!$width || $narrow < $width} { set width $narrow }
        }
    }
    return $width
}
proc narrowest {ids} {
    set widest 0
    foreach id $ids {
        lassign [lindex $::boxes $id] x0 y0 x1 y1
        set widest [expr {max($widest, min($x1 - $x0, $y1 - $y0))}]
    }
    return $widest
}

# DENSITY
# A wire segment carries its current over the width of the widest shape that holds both its ends, across the
# segment. A via's current divides evenly among its cuts.
set worst {}
proc note_ratio {layer ratio density where} {
    global worst
    if {![dict exists $worst $layer] || $ratio > [lindex [dict get $worst $layer] 0]} {
        dict set worst $layer [list $ratio $density $where]
    }
}
foreach file $files {
    set net_name [file tail [string range $file 0 end-[string length .current.csv]]]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        result $level/net/$net_name 0 "$file names a net that $::env(LEVEL_DEF) lacks"
        continue
    }
    load_net $net
    set input [open $file]
    gets $input header
    if {![string match "Node0 Layer,*Current" $header]} {
        result $level/format/$net_name 0 "unexpected header in $file: $header"
        close $input
        continue
    }
    set rows 0
    set on_pins 0
    set unmatched {}
    while {[gets $input line] >= 0} {
        lassign [split $line ,] layer0 x0 y0 layer1 x1 y1 amps
        if {![string is double -strict $amps] || ![string is double -strict $y1]} {
            result $level/format/$net_name 0 "unreadable line in $file: $line"
            break
        }
        incr rows
        set ma [expr {abs($amps) * 1e3}]
        set p0 [list [expr {round($x0 * $units)}] [expr {round($y0 * $units)}]]
        set p1 [list [expr {round($x1 * $units)}] [expr {round($y1 * $units)}]]
        set where "$net_name ($x0, $y0)"
        if {$layer0 eq $layer1} {
            set width 0
            set on_grid 0
            set first [matching wire $layer0 {*}$p0]
            set second [matching wire $layer0 {*}$p1]
            foreach id $first {
                if {$id ni $second} continue
                lassign [lindex $::boxes $id] bx0 by0 bx1 by1 - owner
                if {$owner eq "grid"} { set on_grid 1 }
                if {[lindex $p0 1] == [lindex $p1 1] && [lindex $p0 0] != [lindex $p1 0]} {
                    set across [expr {$by1 - $by0}]
                } elseif {[lindex $p0 0] == [lindex $p1 0] && [lindex $p0 1] != [lindex $p1 1]} {
                    set across [expr {$bx1 - $bx0}]
                } else {
                    set across [expr {min($bx1 - $bx0, $by1 - $by0)}]
                }
                set width [expr {max($width, $across)}]
            }
            # The solver joins each cell's supply pin to the rail at nodes on the pin's fingers, and the rail's
            # current from one cell to the next passes through them. A segment that only pins hold, across a grid
            # wire, is that current, which flows in the wire, so it takes the wire's width where that is wider.
            if {!$on_grid} {
                set crossed [crossed_width $layer0 $p0 $p1]
                if {$crossed > $width} {
                    set width $crossed
                    incr on_pins
                }
            }
            # A segment across two rectangles of one pin polygon takes the narrower of the two.
            if {!$width && [llength $first] && [llength $second]} {
                set width [expr {min([narrowest $first], [narrowest $second])}]
            }
            if {!$width} {
                lappend unmatched $line
                continue
            }
            set density [expr {$ma / ($width / double($units))}]
            set layer $layer0
        } else {
            set lower [$tech findLayer $layer0]
            set upper [$tech findLayer $layer1]
            if {[$lower getRoutingLevel] > [$upper getRoutingLevel]} { lassign [list $upper $lower] lower upper }
            set layer [[$lower getUpperLayer] getName]
            # The solver may put the via's nodes at nearby nodes of the two layers' wires, outside the via.
            set cuts 0
            set vias [lsort -unique [concat [matching via $layer {*}$p0] [matching via $layer {*}$p1]]]
            if {![llength $vias]} { set vias [nearest_via $layer $p0 $p1] }
            foreach id $vias {
                incr cuts [lindex $::boxes $id 4]
            }
            if {!$cuts} {
                lappend unmatched $line
                continue
            }
            set density [expr {$ma / $cuts}]
        }
        if {![dict exists $limits $layer]} {
            result $level/limit/$layer 0 "the technology LEF gives $layer no DCCURRENTDENSITY"
            dict set limits $layer Inf
        }
        note_ratio $layer [expr {$density / [dict get $limits $layer]}] $density $where
    }
    close $input
    result $level/segments/$net_name [expr {$rows > 0 && ![llength $unmatched]}] \
        "[expr {$rows - [llength $unmatched]}] of $rows segments found in the layout, $on_pins of them on pins across the grid"
    foreach line [lrange $unmatched 0 4] { puts "    not found: $line" }
}

# PER LAYER
set lines {}
foreach layer [lsort [dict keys $worst]] {
    lassign [dict get $worst $layer] ratio density where
    set unit [expr {[[$tech findLayer $layer] getType] eq "CUT" ? "mA a cut" : "mA/um"}]
    result $level/density/$layer [expr {$ratio <= 1.0}] [format "worst %.3f of the limit, %.4g %s against %.4g, at %s" \
        $ratio $density $unit [dict get $limits $layer] $where]
    lappend lines [list [[$tech findLayer $layer] getNumber] $layer $ratio $density $unit $where]
}
if {![dict size $worst]} { result $level/density 0 "no segment was judged" }

# A grid layer with wires of its own must have solved segments. Metal that only lands a via stack carries its
# current through the stack, which its cut layers account for.
set landings {}
dict for {layer kind} $grid_layers {
    if {[dict exists $worst $layer]} continue
    if {$kind eq "wires"} {
        result $level/density/$layer 0 "the grid has wires on $layer, but the solution has no segment there"
        lappend lines [list [[$tech findLayer $layer] getNumber] $layer - - - "no solved segment"]
    } else {
        lappend landings $layer
        lappend lines [list [[$tech findLayer $layer] getNumber] $layer - - - "via landings only"]
    }
}

# REPORT
# One line a layer of the grid, metal and cut, in the order of the stack: the worst segment's density as a share
# of the grade's limit, and where it is.
if {[info exists ::env(DENSITY_REPORT)] && $::env(DENSITY_REPORT) ne ""} {
    set file [open $::env(DENSITY_REPORT) w]
    puts $file "current density of $level, [file tail $::env(LEVEL_DEF)], currents from $::env(IR_DIR)"
    puts $file "limit: $grade_current_share of the technology LEF's DCCURRENTDENSITY AVERAGE"
    puts $file ""
    puts $file [format "%-10s %-9s %10s %12s %10s %7s  %-8s %s" layer unit worst "grade limit" "LEF limit" share verdict \
        "where (net, um)"]
    foreach line [lsort -integer -index 0 $lines] {
        lassign $line - layer ratio density unit where
        if {$ratio eq "-"} {
            set verdict [expr {$where eq "via landings only" ? "-" : "FAIL"}]
            puts $file [format "%-10s %-9s %10s %12s %10s %7s  %-8s %s" $layer - - - - - $verdict $where]
            continue
        }
        set limit [dict get $limits $layer]
        puts $file [format "%-10s %-9s %10.4g %12.4g %10.4g %7.3f  %-8s %s" $layer $unit $density $limit \
            [expr {$limit / $grade_current_share}] $ratio [expr {$ratio <= 1.0 ? "PASS" : "FAIL"}] $where]
    }
    set judged [lsearch -all -inline -not -index 2 $lines -]
    puts $file ""
    puts $file "[expr {$failures ? "FAIL" : "PASS"}] $level: [llength $judged] layers judged, worst share\
 [format %.3f [tcl::mathfunc::max 0 {*}[lmap line $judged { lindex $line 2 }]]]"
    close $file
}

if {$failures} { exit 1 }
