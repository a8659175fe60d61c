set failures 0
proc result {name passed detail {offenders {}}} {
    puts "[expr {$passed ? {PASS} : {FAIL}}] $name $detail"
    foreach line [lrange $offenders 0 39] { puts "    $line" }
    if {!$passed} { incr ::failures }
}

# LAYOUT
source scripts/layout_open.tcl
set level $::env(LEVEL)
set trunk_layers $::env(TRUNK_LAYERS)
proc um {value} { format %.3f [expr {double($value) / $::units}] }
proc name {object} { string map {\\ {}} [$object getName] }

# TRUNK NETS
# From the clock port through buffers and inverters to the clock pins of the gating cells and of the hardened
# blocks. Every net on such a path is a trunk net; the trees below the gates are not.
set port [$block findBTerm $::env(TRUNK_CLOCK)]
if {$port eq "NULL"} {
    result $level/trunk/root 0 "no port $::env(TRUNK_CLOCK)"
    exit 1
}
proc is_target {iterm} {
    set master [[$iterm getInst] getMaster]
    if {[$master getName] eq $::env(BLOCK_DESIGN)} { return [expr {[[$iterm getMTerm] getName] eq $::env(TRUNK_CLOCK)}] }
    foreach pattern $::env(TRUNK_GATES) {
        if {[string match $pattern [$master getName]]} { return [expr {[[$iterm getMTerm] getName] eq $::env(TRUNK_GATE_PIN)}] }
    }
    return 0
}
proc passes {inst} {
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm isInputSignal]} { lappend inputs $iterm }
        if {[$iterm isOutputSignal]} { lappend outputs $iterm }
    }
    if {[[$inst getMaster] isBlock] || [llength $inputs] != 1 || [llength $outputs] != 1} { return "" }
    return [[lindex $outputs 0] getNet]
}
set root [$port getNet]
set parent [dict create $root ""]
set queue [list $root]
set targets {}
while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[is_target $iterm]} {
            lappend targets [list $net "[name [$iterm getInst]]/[[$iterm getMTerm] getName]"]
            continue
        }
        set next [passes [$iterm getInst]]
        if {$next ne "" && $next ne "NULL" && ![dict exists $parent $next]} {
            dict set parent $next $net
            lappend queue $next
        }
    }
}
set trunk {}
foreach entry $targets {
    for {set net [lindex $entry 0]} {$net ne ""} {set net [dict get $parent $net]} {
        dict set trunk $net 1
    }
}
set trunk [dict keys $trunk]
result $level/trunk/nets [expr {[llength $targets] > 0}] \
    "[llength $trunk] nets from $::env(TRUNK_CLOCK) to [llength $targets] gate and block clock pins" \
    [lmap entry [lrange $targets 0 3] { lindex $entry 1 }]

# TRUNK SHAPES
# Segments and via metal of each trunk net. Within the access distance of a pin the router tapers to the pin's
# layer and width, so only shapes away from the pins are held to the trunk's layers, width and spacing.
set access [expr {round($::env(TRUNK_ACCESS) * $units)}]
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set unrouted {}
set off_layer {}
set narrow {}
set rules {}
set trunk_boxes {}
set at_pins 0
set covered 0
# Which shapes are pin access is the grade's rule.
set grade_procs_only 1
source constraints/grade.tcl
proc near_pin {net x0 y0 x1 y1} {
    set pins {}
    foreach iterm [$net getITerms] { lappend pins [box_of [$iterm getBBox]] }
    foreach bterm [$net getBTerms] { lappend pins [box_of [$bterm getBBox]] }
    grade_trunk_pin_access $pins [list $x0 $y0 $x1 $y1] $::access
}
proc box_of {rect} { list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] }
proc via_metal {via x y} {
    set found {}
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] ne "ROUTING"} continue
        lappend found [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
    return $found
}
proc note {net key value} {
    dict set ::figures $net $key $value
}
proc add_length {net layer length} {
    set key length,$layer
    set sum [expr {[dict exists $::figures $net] && [dict exists [dict get $::figures $net] $key] ? [dict get $::figures $net $key] : 0}]
    note $net $key [expr {$sum + $length}]
}
proc note_width {net layer width needed_width} {
    if {![dict exists [dict get $::figures $net] width] || $width - $needed_width < [lindex [dict get $::figures $net width] 0]} {
        note $net width [list [expr {$width - $needed_width}] $width $needed_width $layer]
    }
}
proc fault {net text} {
    dict lappend ::net_faults $net $text
}
set figures {}
set pin_layers {}
set net_faults {}
foreach net $trunk {
    set label [name $net]
    note $net pins 0
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        lappend unrouted $label
        fault $net "no wires"
        continue
    }
    set rule [$net getNonDefaultRule]
    foreach layer_name $trunk_layers {
        set layer [$tech findLayer $layer_name]
        set needed_width [expr {2 * [$layer getWidth]}]
        set needed_space [expr {2 * [$layer getSpacing]}]
        set layer_rule [expr {$rule eq "NULL" ? "NULL" : [$rule getLayerRule $layer]}]
        if {$layer_rule eq "NULL" || [$layer_rule getWidth] < $needed_width || [$layer_rule getSpacing] < $needed_space} {
            fault $net "rule on $layer_name"
            lappend rules "$label on $layer_name: [expr {$rule eq "NULL" ? "no non-default rule" : "rule [$rule getName] below double width or spacing"}]"
        }
    }
    set wide {}
    set thin {}
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            lassign [$shape getViaXY] x y
            foreach entry [via_metal $via $x $y] {
                if {[lindex $entry 0] in $trunk_layers && ![near_pin $net {*}[lrange $entry 1 end]]} {
                    lappend trunk_boxes [list $net {*}$entry]
                }
            }
            continue
        }
        set layer [[$shape getTechLayer] getName]
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        if {[near_pin $net {*}$box]} {
            incr at_pins
            note $net pins [expr {[dict get $figures $net pins] + [$shape getLength]}]
            dict set pin_layers $net $layer 1
            continue
        }
        add_length $net $layer [$shape getLength]
        if {$layer ni $trunk_layers} {
            fault $net "$layer"
            lappend off_layer "$label: [um [$shape getLength]] um on $layer at ([um [lindex $box 0]], [um [lindex $box 1]])"
            continue
        }
        lappend trunk_boxes [list $net $layer {*}$box]
        set width [expr {min([$shape getDX], [$shape getDY])}]
        set needed_width [expr {2 * [[$shape getTechLayer] getWidth]}]
        if {$width >= $needed_width} {
            note_width $net $layer $width $needed_width
            dict lappend wide $layer $box
        } else {
            lappend thin [list $layer $box $width $needed_width]
        }
    }

    # A narrow shape wholly inside a wide shape of its net on the same layer adds no narrow metal. The router
    # leaves such stubs, 35 nm long, where a wide segment ends on a via.
    foreach entry $thin {
        lassign $entry layer box width needed_width
        lassign $box x0 y0 x1 y1
        set inside 0
        foreach cover [expr {[dict exists $wide $layer] ? [dict get $wide $layer] : {}}] {
            lassign $cover cx0 cy0 cx1 cy1
            if {$x0 >= $cx0 && $y0 >= $cy0 && $x1 <= $cx1 && $y1 <= $cy1} { set inside 1; break }
        }
        if {$inside} {
            incr covered
            continue
        }
        note_width $net $layer $width $needed_width
        fault $net "width"
        lappend narrow "$label: [um $width] um wide on $layer at ([um $x0], [um $y0])"
    }
}
result $level/trunk/routed [expr {![llength $unrouted]}] "[llength $unrouted] of [llength $trunk] trunk nets have no wires" $unrouted
result $level/trunk/layers [expr {![llength $off_layer]}] \
    "[llength $off_layer] segments off $trunk_layers, $at_pins within $::env(TRUNK_ACCESS) um of a pin left out" $off_layer
result $level/trunk/width [expr {![llength $narrow]}] \
    "[llength $narrow] segments under double width, $covered inside a double-width shape of their net left out" $narrow
result $level/trunk/rule [expr {![llength $rules]}] "[llength $rules] trunk layers without a double-width, double-spacing rule" $rules

# SPACING
# Every other shape on the trunk layers (signal wires and vias, supply wires, pins and obstructions of cells and
# macros) must keep twice the layer's spacing from the trunk. Shapes up to twice that distance are looked at, so
# that each net's closest neighbour can be reported.
set bucket [expr {10 * $units}]
set index {}
foreach entry $trunk_boxes {
    lassign $entry net layer x0 y0 x1 y1
    set halo [expr {4 * [[$tech findLayer $layer] getSpacing]}]
    for {set bx [expr {($x0 - $halo) / $bucket}]} {$bx <= ($x1 + $halo) / $bucket} {incr bx} {
        for {set by [expr {($y0 - $halo) / $bucket}]} {$by <= ($y1 + $halo) / $bucket} {incr by} {
            dict lappend index $layer,$bx,$by $entry
        }
    }
}
set close {}
proc against {owner layer x0 y0 x1 y1} {
    global index bucket close tech
    if {$owner eq "NULL"} { set owner "" }
    if {$layer ni $::trunk_layers} return
    set seen {}
    for {set bx [expr {$x0 / $bucket}]} {$bx <= $x1 / $bucket} {incr bx} {
        for {set by [expr {$y0 / $bucket}]} {$by <= $y1 / $bucket} {incr by} {
            if {![dict exists $index $layer,$bx,$by]} continue
            foreach entry [dict get $index $layer,$bx,$by] {
                if {$entry in $seen} continue
                lappend seen $entry
                lassign $entry net - tx0 ty0 tx1 ty1
                if {$owner eq $net} continue
                set dx [expr {max(0, $x0 - $tx1, $tx0 - $x1)}]
                set dy [expr {max(0, $y0 - $ty1, $ty0 - $y1)}]
                set gap [expr {sqrt(double($dx) * $dx + double($dy) * $dy)}]
                set needed [expr {2 * [[$tech findLayer $layer] getSpacing]}]
                if {$gap < 2 * $needed && (![dict exists [dict get $::figures $net] gap]
                        || $gap - $needed < [lindex [dict get $::figures $net gap] 0])} {
                    note $net gap [list [expr {$gap - $needed}] $gap $needed $layer]
                }
                if {$gap < $needed} {
                    fault $net "spacing"
                    lappend close "[name $net] [um $gap] um from [expr {$owner eq "" ? "an obstruction or pin" : [name $owner]}]\
 on $layer at ([um $tx0], [um $ty0])"
                }
            }
        }
    }
}
if {[llength $trunk_boxes]} {
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia]} {
                    set via [$sbox getBlockVia]
                    if {$via eq "NULL"} { set via [$sbox getTechVia] }
                    lassign [$sbox getViaXY] x y
                    foreach entry [via_metal $via $x $y] { against $net {*}$entry }
                } else {
                    against $net [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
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
                foreach entry [via_metal $via $x $y] { against $net {*}$entry }
            } else {
                against $net [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
            }
        }
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set transform [$inst getTransform]
        foreach obstruction [$master getObstructions] {
            set layer [$obstruction getTechLayer]
            if {$layer eq "NULL" || [$layer getName] ni $trunk_layers} continue
            set rect [odb::Rect]
            $rect init [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]
            $transform apply $rect
            against "" [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
        }
        foreach iterm [$inst getITerms] {
            foreach entry [$iterm getGeometries] {
                lassign $entry layer rect
                against [$iterm getNet] [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
            }
        }
    }
}
set close [lsort -unique $close]
result $level/trunk/spacing [expr {[llength $trunk_boxes] > 0 && ![llength $close]}] \
    "[llength $close] places under double spacing on [llength $trunk_boxes] trunk shapes" $close

# REPORT
# One line a trunk net, from the root down: where it is driven, its routed length by layer away from the pins and
# within reach of them, its narrowest and closest shapes against double the layer's width and spacing, and the
# verdict with what failed.
proc driver {net} {
    foreach bterm [$net getBTerms] { return [name $bterm] }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return "[name [$iterm getInst]]/[[$iterm getMTerm] getName]" }
    }
    return "-"
}
proc depth {net} {
    set count 0
    while {[set net [dict get $::parent $net]] ne ""} { incr count }
    return $count
}
proc against_double {entry} {
    if {![llength $entry]} { return "-" }
    lassign $entry - value needed layer
    format "%s %.3f/%.3f" $layer [expr {$value / double($::units)}] [expr {$needed / double($::units)}]
}
if {[info exists ::env(TRUNK_REPORT)] && $::env(TRUNK_REPORT) ne ""} {
    set ordered {}
    foreach net [dict keys $parent] {
        if {$net in $trunk} { lappend ordered $net }
    }
    set lines {}
    foreach net $ordered {
        set entry [dict get $figures $net]
        set layers {}
        foreach key [lsort [dict keys $entry length,*]] {
            lappend layers "[string range $key 7 end] [um [dict get $entry $key]]"
        }
        set width [expr {[dict exists $entry width] ? [dict get $entry width] : {}}]
        set gap [expr {[dict exists $entry gap] ? [against_double [dict get $entry gap]] : {}}]
        if {$gap eq "" && [llength $layers]} {
            set gap "none within [format %.3f [expr {4 * [[$tech findLayer [lindex $trunk_layers 0]] getSpacing] / double($units)}]]"
        }
        set faults [expr {[dict exists $net_faults $net] ? [lsort -unique [dict get $net_faults $net]] : {}}]
        lappend lines [list [name $net] [depth $net] [driver $net] [expr {[llength $layers] ? [join $layers ", "] : "-"}] \
            [expr {[dict exists $pin_layers $net] ? "[um [dict get $entry pins]] on [join [lsort [dict keys [dict get $pin_layers $net]]] {, }]" : "-"}] \
            [against_double $width] [expr {$gap eq "" ? "-" : $gap}] \
            [expr {[llength $faults] ? "FAIL [join $faults {, }]" : "PASS"}]]
    }
    set file [open $::env(TRUNK_REPORT) w]
    puts $file "trunk compliance of $level, [file tail $::env(LEVEL_DEF)]"
    puts $file "root $::env(TRUNK_CLOCK), [llength $ordered] trunk nets to [llength $targets] gate and block clock pins"
    foreach layer_name $trunk_layers {
        set layer [$tech findLayer $layer_name]
        puts $file [format "%s: width %.3f um, spacing %.3f um (double the layer's %.3f and %.3f)" $layer_name \
            [expr {2.0 * [$layer getWidth] / $units}] [expr {2.0 * [$layer getSpacing] / $units}] \
            [expr {double([$layer getWidth]) / $units}] [expr {double([$layer getSpacing]) / $units}]]
    }
    puts $file "shapes within $::env(TRUNK_ACCESS) um of a pin are held to no layer, width or spacing"
    puts $file ""
    set header {net depth driver {layers away from pins (um)} {within reach of pins (um)} {narrowest: width/needed} {closest: gap/needed} verdict}
    set widths {}
    foreach column $header { lappend widths [string length $column] }
    foreach line $lines {
        set widths [lmap width $widths column $line { expr {max($width, [string length $column])} }]
    }
    foreach line [concat [list $header] $lines] {
        puts $file [string trimright [join [lmap width $widths column $line { format "%-${width}s" $column }] "  "]]
    }
    set failed [llength [lsearch -all -index end -glob $lines FAIL*]]
    puts $file ""
    puts $file "[expr {$failed || $failures ? "FAIL" : "PASS"}] $level: [expr {[llength $lines] - $failed}] of [llength $lines] trunk nets comply"
    close $file
}

if {$failures} { exit 1 }
