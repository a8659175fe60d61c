# CLOCK TRUNKS
# Trunk nets carry the grade's non-default rule, set in the tree's stage. Which of their shapes are pin access,
# and so held to no layer or width, is the grade's rule.
set grade_procs_only 1
source constraints/grade.tcl

proc trunk_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} { lappend nets $net }
    }
    return $nets
}

proc box_of {object} {
    list [$object xMin] [$object yMin] [$object xMax] [$object yMax]
}

# SUPPLY PADS
# The router keeps only single spacing between a trunk and the landing pads of the supply vias, so while it
# routes, each pad on the trunk layers is covered by an obstruction one spacing wider on every side. Signal
# wires then also keep double spacing from the pads.
proc cover_supply_pads {layers} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set boxes {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia]} {
                    set via [$sbox getTechVia]
                    if {$via eq "NULL"} { set via [$sbox getBlockVia] }
                    lassign [$sbox getViaXY] x y
                    foreach box [$via getBoxes] {
                        set name [[$box getTechLayer] getName]
                        if {$name ni $layers} continue
                        dict lappend boxes $name [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                    }
                } elseif {[$sbox getWireShapeType] eq "DRCFILL" && [[$sbox getTechLayer] getName] in $layers} {
                    dict lappend boxes [[$sbox getTechLayer] getName] [box_of $sbox]
                }
            }
        }
    }
    set covers {}
    dict for {name list} $boxes {
        set layer [$tech findLayer $name]
        set margin [$layer getSpacing]
        foreach box $list {
            lassign $box x0 y0 x1 y1
            lappend covers [odb::dbObstruction_create $block $layer [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
                [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
        }
    }
    return $covers
}

proc uncover_supply_pads {covers} {
    foreach obstruction $covers {
        odb::dbObstruction_destroy $obstruction
    }
}

# NARROW TRUNK SHAPES
# Shapes of trunk nets, away from their pins, that lie off the trunk layers, or on them narrower than the rule
# and not inside a shape of the rule's width of the same net and layer. The router leaves such wire where it
# tapers at a via or a jog. Each entry is {net layer box width rule_width}; rule_width is 0 off the layers.
proc narrow_trunk_shapes {layers access} {
    set block [ord::get_db_block]
    set access [expr {round($access * [$block getDefUnits])}]
    set shape [odb::dbShape]
    set iterator [odb::dbWireShapeItr]
    set found {}
    foreach net [trunk_nets] {
        set rule [$net getNonDefaultRule]
        set pins [concat [lmap iterm [$net getITerms] { box_of [$iterm getBBox] }] \
            [lmap bterm [$net getBTerms] { box_of [$bterm getBBox] }]]
        set wide {}
        set thin {}
        $iterator begin [$net getWire]
        while {[$iterator next $shape]} {
            if {[$shape isVia]} continue
            set box [box_of $shape]
            if {[grade_trunk_pin_access $pins $box $access]} continue
            set layer [$shape getTechLayer]
            set name [$layer getName]
            if {$name ni $layers} {
                lappend found [list $net $name $box [expr {min([$shape getDX], [$shape getDY])}] 0]
                continue
            }
            set width [[$rule getLayerRule $layer] getWidth]
            if {min([$shape getDX], [$shape getDY]) >= $width} {
                dict lappend wide $name $box
            } else {
                lappend thin [list $net $name $box [expr {min([$shape getDX], [$shape getDY])}] $width]
            }
        }
        foreach entry $thin {
            lassign $entry - name box
            lassign $box x0 y0 x1 y1
            set inside 0
            foreach cover [expr {[dict exists $wide $name] ? [dict get $wide $name] : {}}] {
                lassign $cover cx0 cy0 cx1 cy1
                if {$x0 >= $cx0 && $y0 >= $cy0 && $x1 <= $cx1 && $y1 <= $cy1} { set inside 1; break }
            }
            if {!$inside} { lappend found $entry }
        }
    }
    return $found
}

# A fingerprint of each trunk net's wire, to show which nets a step has routed again.
proc trunk_wires {} {
    set wires {}
    foreach net [trunk_nets] {
        dict set wires [$net getName] [wire_paths $net]
    }
    return $wires
}

proc changed_trunks {before} {
    set changed {}
    dict for {name paths} [trunk_wires] {
        if {![dict exists $before $name] || [dict get $before $name] ne $paths} { lappend changed $name }
    }
    return $changed
}

# REROUTE
# Takes the wires of the given nets off, and those of every other trunk net with wire on the trunk layers within
# the given distance of their narrow or off-layer shapes, and routes them again amid the rest with the supply pads
# covered. The given nets go first and give way last, so that the trunks that crowd one of their pins make room.
proc reroute_trunk_nets {entries layers distance iterations} {
    set nets [lsort -unique [lmap entry $entries { lindex $entry 0 }]]
    set reach [expr {round($distance * [[ord::get_db_block] getDefUnits])}]
    set window [lmap entry $entries {
        lassign [lindex $entry 2] x0 y0 x1 y1
        list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]
    }]
    set crowd {}
    set shape [odb::dbShape]
    set iterator [odb::dbWireShapeItr]
    foreach net [trunk_nets] {
        if {$net in $nets} continue
        $iterator begin [$net getWire]
        while {[$iterator next $shape]} {
            if {[$shape isVia] || [[$shape getTechLayer] getName] ni $layers} continue
            set hit {}
            note_neighbour hit $window $net [[$shape getTechLayer] getName] {*}[box_of $shape]
            if {[llength $hit]} {
                lappend crowd $net
                break
            }
        }
    }
    set covers [cover_supply_pads $layers]
    global_route -start_incremental
    foreach net [concat $nets $crowd] {
        odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    detailed_route -droute_end_iter $iterations -verbose 0 -first_nets [lmap net $nets { $net getName }]
    uncover_supply_pads $covers
    return $crowd
}

# WIDEN
# The narrow shapes come from tapered segments, paths that the router wrote without the net's rule. Such a
# segment gets the rule back where its metal at the rule's width and end extension keeps double spacing from
# every shape of other nets, the supply, pins and obstructions on its layer. Where there is no room, the segment
# is left and reported.
proc widen_narrow_trunks {layers access report} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set units [$block getDefUnits]
    set candidates {}
    set off_layer 0
    set unmatched 0
    foreach entry [narrow_trunk_shapes $layers $access] {
        lassign $entry net name box width rule_width
        set line [format "%s on %s at (%s), %.3f um wide" [$net getName] $name [microns_box $box $units] \
            [expr {double($width) / $units}]]
        if {!$rule_width} {
            incr off_layer
            puts $report "off layers  $line"
            continue
        }
        set path [tapered_segment $net $name $box]
        if {$path eq ""} {
            incr unmatched
            puts $report "no segment  $line"
            continue
        }
        lassign [lindex $path 1] x0 y0 x1 y1
        set extension [expr {$rule_width / 2}]
        set wide [list [expr {min($x0, $x1) - $extension}] [expr {min($y0, $y1) - $extension}] \
            [expr {max($x0, $x1) + $extension}] [expr {max($y0, $y1) + $extension}]]
        lappend candidates [list $net $name $line [lindex $path 0] $wide]
    }

    # Shapes of other nets within reach of the candidates, by layer.
    set reach 0
    foreach name $layers { set reach [expr {max($reach, 2 * [[$tech findLayer $name] getSpacing])}] }
    set neighbours {}
    if {[llength $candidates]} {
        set neighbours [trunk_layer_neighbours $layers [lmap entry $candidates { lindex $entry 4 }] $reach]
    }

    set die [$block getDieArea]
    set widened 0
    set refused 0
    set chosen {}
    foreach entry $candidates {
        lassign $entry net name line index wide
        set needed [expr {2 * [[$tech findLayer $name] getSpacing]}]
        lassign [closest_neighbour $neighbours $name $net $wide $reach] closest gap
        lassign $wide wx0 wy0 wx1 wy1
        set inside [expr {$wx0 >= [$die xMin] && $wy0 >= [$die yMin] && $wx1 <= [$die xMax] && $wy1 <= [$die yMax]}]
        if {$inside && ($gap eq "" || $gap >= $needed)} {
            dict lappend chosen $net $index
            incr widened
            puts $report "widened     $line to ([microns_box $wide $units])[gap_text $closest $gap $needed $units]"
        } else {
            incr refused
            puts $report "no room     $line[gap_text $closest $gap $needed $units][expr {$inside ? {} : {, outside the die}}]"
        }
    }
    dict for {net indices} $chosen {
        rule_segments $net $indices
    }
    puts $report "widened $widened, no room $refused, no tapered segment $unmatched, off layers $off_layer"
    return $widened
}

# The nearest shape of another net on the layer within reach of the box, as {owner gap}, or two empty values.
proc closest_neighbour {neighbours name net box reach} {
    lassign $box wx0 wy0 wx1 wy1
    set closest ""
    set closest_gap ""
    foreach other [expr {[dict exists $neighbours $name] ? [dict get $neighbours $name] : {}}] {
        lassign $other owner ox0 oy0 ox1 oy1
        if {$owner eq $net} continue
        set dx [expr {max(0, $ox0 - $wx1, $wx0 - $ox1)}]
        set dy [expr {max(0, $oy0 - $wy1, $wy0 - $oy1)}]
        set gap [expr {sqrt(double($dx) * $dx + double($dy) * $dy)}]
        if {$gap <= $reach && ($closest_gap eq "" || $gap < $closest_gap)} {
            set closest_gap $gap
            set closest [expr {$owner eq "" ? "a pin or obstruction" : [$owner getName]}]
        }
    }
    list $closest $closest_gap
}

# Tapered segments are widened. A net with narrow shapes left, or with wire off the layers, is routed again with
# the trunk nets beside it, and each narrow shape that had no room is blocked on its layer, a rule's width around
# it, so that the router takes the net elsewhere. Then the segments are widened again, for a few rounds. The
# blocks stay until clear_trunk_blocks, so that no later route takes a trunk back to a place that had no room.
# Returns the segments widened and the shapes left.
set trunk_blocks {}

proc clear_trunk_blocks {} {
    foreach obstruction $::trunk_blocks { odb::dbObstruction_destroy $obstruction }
    set ::trunk_blocks {}
}

proc close_trunks {layers access iterations rounds crowd_distance report_file title} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set report [open $report_file a]
    puts $report "$title\ntrunk nets' shapes away from pins that are narrower than the rule or off its layers, by round"
    set total 0
    for {set round 0} {1} {incr round} {
        puts $report "\nround $round[expr {$round ? {, after routing the nets again} : {}}]"
        incr total [widen_narrow_trunks $layers $access $report]
        set left [narrow_trunk_shapes $layers $access]
        puts $report "left after widening: [llength $left]"
        if {![llength $left] || $round == $rounds} break
        set blocked 0
        foreach entry $left {
            lassign $entry net name box width rule_width
            if {!$rule_width} continue
            lassign $box x0 y0 x1 y1
            lappend ::trunk_blocks [odb::dbObstruction_create $block [$tech findLayer $name] [expr {$x0 - $rule_width}] \
                [expr {$y0 - $rule_width}] [expr {$x1 + $rule_width}] [expr {$y1 + $rule_width}]]
            incr blocked
        }
        set nets [lsort -unique [lmap entry $left { lindex $entry 0 }]]
        set crowd [reroute_trunk_nets $left $layers $crowd_distance $iterations]
        puts $report "routed again: [join [lmap net $nets { $net getName }] {, }], with the trunk nets beside them:\
 [join [lmap net $crowd { $net getName }] {, }], $blocked narrow places blocked, [llength $::trunk_blocks] in all"
    }
    puts $report "\n$total segments widened, [llength $left] shapes left\n"
    close $report
    return [list $total [llength $left]]
}

# A net's wire as a list of paths, each {layer type rule steps}, with steps {POINT x y}, {POINT_EXT x y ext},
# {TECH_VIA via}, {VIA via} or {RECT dx0 dy0 dx1 dy1}. The router writes every segment as a path of its own.
proc wire_paths {net} {
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set paths {}
    set path {}
    while {1} {
        set op [$decoder next]
        switch $op {
            0 {
                if {[llength $path]} { lappend paths $path }
                set path [list [$decoder getLayer] [$decoder getWireType] NULL {}]
            }
            4 { lset path 3 [concat [lindex $path 3] [list [concat POINT [$decoder getPoint]]]] }
            5 { lset path 3 [concat [lindex $path 3] [list [concat POINT_EXT [$decoder getPoint] [$decoder getPointExt]]]] }
            6 { lset path 3 [concat [lindex $path 3] [list [list VIA [$decoder getVia]]]] }
            7 { lset path 3 [concat [lindex $path 3] [list [list TECH_VIA [$decoder getTechVia]]]] }
            8 { lset path 3 [concat [lindex $path 3] [list [concat RECT [$decoder getRect]]]] }
            11 { lset path 2 [$decoder getRule] }
            12 break
            default { error "[$net getName]: wire op $op is not one that the router writes" }
        }
    }
    if {[llength $path]} { lappend paths $path }
    return $paths
}

# The tapered two-point path whose metal at the layer's own width is the given box, as {index {x0 y0 x1 y1}}.
proc tapered_segment {net name box} {
    set index 0
    foreach path [wire_paths $net] {
        lassign $path layer type rule steps
        if {$rule eq "NULL" && [$layer getName] eq $name && [llength $steps] == 2
                && [lindex $steps 0 0] eq "POINT" && [lindex $steps 1 0] eq "POINT"} {
            lassign [lindex $steps 0] - x0 y0
            lassign [lindex $steps 1] - x1 y1
            set half [expr {[$layer getWidth] / 2}]
            set metal [list [expr {min($x0, $x1) - $half}] [expr {min($y0, $y1) - $half}] \
                [expr {max($x0, $x1) + $half}] [expr {max($y0, $y1) + $half}]]
            if {$metal eq $box} { return [list $index [list $x0 $y0 $x1 $y1]] }
        }
        incr index
    }
    return ""
}

# Writes the net's wire again, path by path, with the net's rule on the paths given by index.
proc rule_segments {net indices} {
    set rule [$net getNonDefaultRule]
    set paths {}
    set index 0
    foreach path [wire_paths $net] {
        if {$index in $indices} { lset path 2 [$rule getLayerRule [lindex $path 0]] }
        lappend paths $path
        incr index
    }
    write_wire $net $paths
}

# Writes a net's wire from paths as wire_paths gives them.
proc write_wire {net paths} {
    set encoder [odb::dbWireEncoder]
    $encoder begin [$net getWire]
    foreach path $paths {
        lassign $path layer type layer_rule steps
        if {$layer_rule eq "NULL"} {
            $encoder newPath $layer $type
        } else {
            $encoder newPath $layer $type $layer_rule
        }
        foreach step $steps {
            switch [lindex $step 0] {
                POINT { $encoder addPoint [lindex $step 1] [lindex $step 2] }
                POINT_EXT { $encoder addPoint [lindex $step 1] [lindex $step 2] [lindex $step 3] }
                VIA { $encoder addVia [lindex $step 1] }
                TECH_VIA { $encoder addTechVia [lindex $step 1] }
                RECT { $encoder addRect {*}[lrange $step 1 4] }
            }
        }
    }
    $encoder end
}

proc microns_box {box units} {
    join [lmap value $box { format %.3f [expr {double($value) / $units}] }] ", "
}

proc gap_text {owner gap needed units} {
    if {$gap eq ""} { return "" }
    format ", closest %s at %.3f um (at least %.3f)" $owner [expr {$gap / $units}] [expr {double($needed) / $units}]
}

# Every shape on the given layers that comes within reach of one of the boxes: routed and special wires, via
# metal, pins and obstructions of instances. Each is {net x0 y0 x1 y1}, with an empty net for obstructions.
proc trunk_layer_neighbours {layers boxes reach} {
    set block [ord::get_db_block]
    set window {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        lappend window [list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]]
    }
    set found {}
    set shape [odb::dbShape]
    set iterator [odb::dbWireShapeItr]
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia]} {
                    set via [$sbox getBlockVia]
                    if {$via eq "NULL"} { set via [$sbox getTechVia] }
                    lassign [$sbox getViaXY] x y
                    foreach entry [via_boxes $via $x $y $layers] { note_neighbour found $window $net {*}$entry }
                } elseif {[[$sbox getTechLayer] getName] in $layers} {
                    note_neighbour found $window $net [[$sbox getTechLayer] getName] {*}[box_of $sbox]
                }
            }
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                lassign [$shape getViaXY] x y
                foreach entry [via_boxes $via $x $y $layers] { note_neighbour found $window $net {*}$entry }
            } elseif {[[$shape getTechLayer] getName] in $layers} {
                note_neighbour found $window $net [[$shape getTechLayer] getName] {*}[box_of $shape]
            }
        }
    }
    foreach inst [$block getInsts] {
        set transform [$inst getTransform]
        foreach obstruction [[$inst getMaster] getObstructions] {
            set layer [$obstruction getTechLayer]
            if {$layer eq "NULL" || [$layer getName] ni $layers} continue
            set rect [odb::Rect]
            $rect init [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]
            $transform apply $rect
            note_neighbour found $window "" [$layer getName] {*}[box_of $rect]
        }
        foreach iterm [$inst getITerms] {
            foreach entry [$iterm getGeometries] {
                lassign $entry layer rect
                if {[$layer getName] ni $layers} continue
                set net [$iterm getNet]
                note_neighbour found $window [expr {$net eq "NULL" ? "" : $net}] [$layer getName] {*}[box_of $rect]
            }
        }
    }
    foreach obstruction [$block getObstructions] {
        if {$obstruction in $::trunk_blocks} continue
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] ni $layers} continue
        note_neighbour found $window "" [[$box getTechLayer] getName] {*}[box_of $box]
    }
    return $found
}

proc via_boxes {via x y layers} {
    set found {}
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] ne "ROUTING" || [$layer getName] ni $layers} continue
        lappend found [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
    return $found
}

proc note_neighbour {var window net layer x0 y0 x1 y1} {
    upvar 1 $var found
    foreach box $window {
        lassign $box wx0 wy0 wx1 wy1
        if {$x1 >= $wx0 && $x0 <= $wx1 && $y1 >= $wy0 && $y0 <= $wy1} {
            dict lappend found $layer [list $net $x0 $y0 $x1 $y1]
            return
        }
    }
}
