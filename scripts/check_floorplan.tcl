read_db $::env(STAGE_IN)
source $::env(TARGETS)

set block [ord::get_db_block]
set failures 0
proc microns {value} { ord::dbu_to_microns $value }
proc result {name passed detail} {
    puts "[expr {$passed ? {PASS} : {FAIL}}] $name $detail"
    if {!$passed} { incr ::failures }
}
proc target {key} { dict get $::targets $key }
proc judged {key} { dict exists $::targets $key }
proc rule_for {rules name} {
    foreach rule $rules {
        if {[string match [lindex $rule 0] $name]} { return $rule }
    }
    return ""
}

# FLOW SETTINGS
dict for {name value} [target settings] {
    set given [expr {[info exists ::env($name)] ? $::env($name) : "unset"}]
    set same [expr {[string is double -strict $given] && [string is double -strict $value] ? $given == $value : $given eq $value}]
    result setting/$name $same "flow $given, target $value"
}
lassign [split $::env(SIGNAL_LAYERS) -] low high
lassign [target signal_layers] lowest highest
proc level {name} { [[ord::get_db_tech] findLayer $name] getRoutingLevel }
result signal_layers [expr {[level $low] >= [level $lowest] && [level $high] <= [level $highest]}] \
    "flow $low-$high, target within $lowest-$highest"

# REGION
# Where the targets name a region between two blocks, as T lies between S0 and S1, utilization is the area of
# the cells whose centre lies in the region over the region less its macros and their halos.
proc region_box {} {
    lassign [target region] west east
    set block [ord::get_db_block]
    set west [[$block findInst $west] getBBox]
    set east [[$block findInst $east] getBBox]
    list [$west xMax] [$west yMin] [$east xMin] [$west yMax]
}
proc region_utilization {} {
    lassign [region_box] x0 y0 x1 y1
    set halo [expr {round([target macro_halo] * [[ord::get_db_block] getDefUnits])}]
    set cells 0.0
    set macros 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$master isBlock]} {
            if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} continue
            set macros [expr {$macros + [microns [expr {[$box dx] + 2 * $halo}]] * [microns [expr {[$box dy] + 2 * $halo}]]}]
        } elseif {![$inst isPlaced] || ($x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1)} {
            set cells [expr {$cells + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        }
    }
    set free [expr {[microns [expr {$x1 - $x0}]] * [microns [expr {$y1 - $y0}]] - $macros}]
    list [expr {$cells / $free}] $free
}

# FLOORPLAN
# With CHECK_STAGE=floorplan the checkpoint is the one after scan, where no cell is placed yet, and only the
# floorplan's own utilization is judged. Every cell of the level counts.
if {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) eq "floorplan"} {
    lassign [region_utilization] planned free_area
    lassign [target floorplan_utilization] least most
    result floorplan_utilization [expr {$planned >= $least && $planned <= $most}] \
        "[format %.3f $planned] of T's [format %.0f $free_area] um2 at the floorplan, target $least to $most"
    puts "[expr {$failures ? {FAIL} : {PASS}}] floorplan check, $failures failed"
    exit [expr {$failures ? 1 : 0}]
}

# PLACEMENT
set unplaced 0
set cell_area 0.0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} { incr unplaced }
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
result placed [expr {$unplaced == 0}] "$unplaced instances not placed"

# UTILIZATION
# The rows are what the macros and their halos leave of the core, unless the targets name a region.
if {[judged region]} {
    lassign [region_utilization] utilization free_area
    set where "of T's [format %.0f $free_area] um2"
} else {
    set row_area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
    }
    set utilization [expr {$cell_area / $row_area}]
    set where "of [format %.0f $row_area] um2"
}
lassign [target utilization] least most
result utilization [expr {$utilization >= $least && $utilization <= $most}] \
    "[format %.3f $utilization] $where after placement, target $least to $most"

# OUTLINE
# The die less the notch, where the level has one. The notch's blockage is the outline's and no keep-out.
source [file join [file dirname [info script]] .. flow top outline.tcl]
if {[catch {level_outline $block} outline]} {
    result outline 0 $outline
    set outline [dict create die [box_corners [$block getDieArea]] notch {}]
}
set notch [dict get $outline notch]

# MACROS AND KEEP-OUTS
# Where the targets name a region, the memories in it keep their halo by the rows cut from it, and the macros
# outside it (the slices at the top) keep none. Elsewhere a placement blockage holds each halo.
proc overlaps {box area} {
    lassign $area x0 y0 x1 y1
    expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}
}
proc inside_region {box} {
    lassign [region_box] x0 y0 x1 y1
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}
}
if {[judged macros]} {
    set core [$block getCoreArea]
    set halo [expr {round([target macro_halo] * [$block getDefUnits])}]
    set macros [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]
    result macro_count [expr {[llength $macros] == [target macro_count]}] "[llength $macros] macros, target [target macro_count]"
    foreach inst $macros {
        set name [string map {\\ {}} [$inst getName]]
        set box [$inst getBBox]
        set rule [rule_for [target macros] $name]
        if {$rule eq ""} {
            result macro/$name 0 "no target names it"
            continue
        }
        lassign $rule pattern orientation edge half
        set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set core_x [expr {([$core xMin] + [$core xMax]) / 2}]
        set core_y [expr {([$core yMin] + [$core yMax]) / 2}]
        set at_edge [dict get [list \
            north [expr {[$box yMax] == [$core yMax]}] south [expr {[$box yMin] == [$core yMin]}] \
            east [expr {[$box xMax] == [$core xMax]}] west [expr {[$box xMin] == [$core xMin]}] any 1] $edge]
        set in_half [dict get [list west [expr {$centre_x < $core_x}] east [expr {$centre_x > $core_x}] any 1] $half]
        result macro/$name [expr {[$inst getOrient] eq $orientation && $at_edge && $in_half}] \
            "[$inst getOrient] at [format %.2f [microns [$box xMin]]] [format %.2f [microns [$box yMin]]], target $orientation on the $edge edge, $half half"

        # Halo
        set want [list [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
            [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]]
        if {[judged region] && ![inside_region $box]} {
            set near 0
            foreach blockage [$block getBlockages] {
                set keep_out [$blockage getBBox]
                if {[box_corners $keep_out] eq $notch} continue
                set within [expr {[$keep_out xMin] >= [$box xMin] && [$keep_out yMin] >= [$box yMin] &&
                    [$keep_out xMax] <= [$box xMax] && [$keep_out yMax] <= [$box yMax]}]
                if {[overlaps $keep_out $want] && !$within} { incr near }
            }
            set own [expr {[$inst getHalo] ne "NULL"}]
            result halo/$name [expr {!$near && !$own}] \
                "outside T, [expr {$own ? {a halo of its own} : {no halo}}] and $near keep-outs within [target macro_halo] um"
            continue
        }
        set intruders 0
        foreach other [$block getInsts] {
            if {[[$other getMaster] isBlock]} continue
            if {[overlaps [$other getBBox] $want]} { incr intruders }
        }
        if {[judged region]} {
            set entering [lmap row [$block getRows] { if {![overlaps [$row getBBox] $want]} continue; $row getName }]
            result halo/$name [expr {![llength $entering] && $intruders == 0}] \
                "[llength $entering] rows[expr {[llength $entering] ? " ([lindex $entering 0] first)" : ""}] and $intruders cells inside the [target macro_halo] um halo"
            continue
        }
        set covered 0
        foreach blockage [$block getBlockages] {
            set keep_out [$blockage getBBox]
            if {[$keep_out xMin] <= [lindex $want 0] && [$keep_out yMin] <= [lindex $want 1] &&
                [$keep_out xMax] >= [lindex $want 2] && [$keep_out yMax] >= [lindex $want 3]} {
                set covered 1
            }
        }
        result halo/$name [expr {$covered && $intruders == 0}] \
            "keep-out [expr {$covered ? {present} : {missing}}], $intruders cells inside the [target macro_halo] um halo"
    }
}

# PINS
# A pin's side is the outline edge that its shapes lie nearest. The pin placer may leave a shape just inside the
# outline (the top's stand 0.64 um in), so an edge counts within 1.0 um of the shape. Where the die has a notch,
# its two inner edges are the notch side.
proc side_text {side} { expr {$side eq "notch" ? "the notch's inner edges" : "the $side edge"} }
proc nearest_edges {edges box} {
    set nearest Inf
    set sides {}
    foreach {side segment} $edges {
        lassign $segment x0 y0 x1 y1
        set dx [expr {max($x0 - [$box xMax], [$box xMin] - $x1, 0)}]
        set dy [expr {max($y0 - [$box yMax], [$box yMin] - $y1, 0)}]
        set distance [expr {hypot($dx, $dy)}]
        if {$distance < $nearest} {
            set nearest $distance
            set sides {}
        }
        if {$distance == $nearest} { lappend sides $side }
    }
    list $nearest [lsort -unique $sides]
}
if {[judged pins]} {
    set reach 1.0
    lassign [dict get $outline die] die_x0 die_y0 die_x1 die_y1
    if {[llength $notch]} {
        lassign $notch notch_x notch_y
        set edges [list south [list $die_x0 $die_y0 $die_x1 $die_y0] east [list $die_x1 $die_y0 $die_x1 $notch_y] \
            notch [list $notch_x $notch_y $die_x1 $notch_y] notch [list $notch_x $notch_y $notch_x $die_y1] \
            north [list $die_x0 $die_y1 $notch_x $die_y1] west [list $die_x0 $die_y0 $die_x0 $die_y1]]
    } else {
        set edges [list south [list $die_x0 $die_y0 $die_x1 $die_y0] east [list $die_x1 $die_y0 $die_x1 $die_y1] \
            north [list $die_x0 $die_y1 $die_x1 $die_y1] west [list $die_x0 $die_y0 $die_x0 $die_y1]]
    }
    puts "pins: a shape is on the outline edge it lies nearest, within $reach um"
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set kind [$bterm getSigType]
        set pins [$bterm getBPins]
        if {$kind in {POWER GROUND}} {
            set layers [lsort -unique [lmap pin $pins { lmap shape [$pin getBoxes] { [$shape getTechLayer] getName } }]]
            result supply_pin/$name [expr {[lsort -unique [join $layers]] eq [target supply_pin_layer]}] \
                "on [lsort -unique [join $layers]], target [target supply_pin_layer]"
            continue
        }
        set rule [rule_for [target pins] $name]
        if {$rule eq ""} {
            result pin/$name 0 "no target names it"
            continue
        }
        lassign $rule pattern side allowed
        set problems {}
        if {![llength $pins]} { lappend problems "no pin shape" }
        foreach pin $pins {
            foreach shape [$pin getBoxes] {
                set layer [[$shape getTechLayer] getName]
                if {$layer ni $allowed} { lappend problems "on $layer" }
                set inside [expr {[$shape xMin] >= $die_x0 && [$shape yMin] >= $die_y0 && [$shape xMax] <= $die_x1 &&
                    [$shape yMax] <= $die_y1 && !([llength $notch] && [$shape xMax] > $notch_x && [$shape yMax] > $notch_y)}]
                if {!$inside} { lappend problems "outside the outline" }
                lassign [nearest_edges $edges $shape] distance sides
                set distance [expr {$distance / [$block getDefUnits]}]
                if {$distance > $reach} {
                    lappend problems "[format %.2f $distance] um from [side_text [lindex $sides 0]], the nearest"
                } elseif {$side ni $sides} {
                    lappend problems "on [side_text [lindex $sides 0]], not on [side_text $side]"
                }
            }
        }
        if {[llength $problems]} {
            result pin/$name 0 [join [lsort -unique $problems] ", "]
        } else {
            dict incr pins_passed $side
        }
    }
    dict for {side count} [expr {[info exists pins_passed] ? $pins_passed : {}}] {
        result pins/$side 1 "$count signal pins on [side_text $side], on their layers"
    }
}

# SCAN CHAINS
# The shift constraints drop hold between the two clocks' flops, which holds only while every hand-over between
# them passes a lockup latch.
source [file join [file dirname [info script]] scan_trace.tcl]
set scan_flops [scan_flop_names $block]
set lengths {}
for {set chain 0} {$chain < [target scan_chains]} {incr chain} {
    set trace [trace_chain $block $chain scan_flops]
    if {![dict get $trace ported]} {
        result chain/$chain 0 "no scan_in or scan_out port for it"
        continue
    }
    set length [dict get $trace length]
    set reached [dict get $trace reached]
    set passed [dict get $trace blocks]
    lappend lengths $length
    set through [expr {[llength $passed] ? " and [llength $passed] blocks" : ""}]
    set domains [chain_handovers $trace]
    foreach handover [dict get $domains handovers] { append through ", $handover" }
    foreach problem [dict get $domains problems] { append through ", $problem" }
    result chain/$chain [expr {$reached && ![llength [dict get $domains problems]]}] \
        "$length flops$through[expr {$reached ? {} : ", does not reach scan_out[dict get $trace problem]"}]"
}
set missing [llength [lmap {name seen} $scan_flops { if {$seen} continue; set name }]]
result chains/coverage [expr {$missing == 0 && [dict size $scan_flops] > 0}] "[dict size $scan_flops] scan flops, $missing in no chain"
if {[llength $lengths]} {
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    result chains/balance [expr {$longest - $shortest <= max(1, [target chain_spread] * $longest)}] \
        "lengths $shortest to $longest"
}

puts "[expr {$failures ? {FAIL} : {PASS}}] floorplan check, $failures failed"
exit [expr {$failures ? 1 : 0}]
