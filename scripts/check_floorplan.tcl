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

# MACROS AND KEEP-OUTS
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
        set covered 0
        foreach blockage [$block getBlockages] {
            set keep_out [$blockage getBBox]
            if {[$keep_out xMin] <= [lindex $want 0] && [$keep_out yMin] <= [lindex $want 1] &&
                [$keep_out xMax] >= [lindex $want 2] && [$keep_out yMax] >= [lindex $want 3]} {
                set covered 1
            }
        }
        set intruders 0
        foreach other [$block getInsts] {
            if {[[$other getMaster] isBlock]} continue
            set cell [$other getBBox]
            if {[$cell xMax] > [lindex $want 0] && [$cell xMin] < [lindex $want 2] &&
                [$cell yMax] > [lindex $want 1] && [$cell yMin] < [lindex $want 3]} {
                incr intruders
            }
        }
        result halo/$name [expr {$covered && $intruders == 0}] \
            "keep-out [expr {$covered ? {present} : {missing}}], $intruders cells inside the [target macro_halo] um halo"
}

}

# PINS
if {[judged pins]} {
    set die [$block getDieArea]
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
                set on_side [dict get [list east [expr {[$shape xMax] == [$die xMax]}] west [expr {[$shape xMin] == [$die xMin]}] \
                    north [expr {[$shape yMax] == [$die yMax]}] south [expr {[$shape yMin] == [$die yMin]}]] $side]
                if {!$on_side} { lappend problems "not on the $side edge" }
            }
        }
        if {[llength $problems]} {
            result pin/$name 0 [join [lsort -unique $problems] ", "]
        } else {
            dict incr pins_passed $side
        }
    }
    dict for {side count} [expr {[info exists pins_passed] ? $pins_passed : {}}] {
        result pins/$side 1 "$count signal pins on the $side edge, on their layers"
    }
}

# SCAN CHAINS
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
    result chain/$chain $reached "$length flops$through[expr {$reached ? {} : ", does not reach scan_out[dict get $trace problem]"}]"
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
