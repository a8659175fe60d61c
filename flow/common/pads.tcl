# SUPPLY PADS
# The router keeps only single spacing between a trunk and the landing pads of the supply vias, so while it
# routes, each pad on the trunk layers is covered by an obstruction one spacing wider on every side. Signal
# wires then also keep double spacing from the pads.
proc cover_supply_pads {layers} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set covers {}
    foreach name $layers {
        set layer [$tech findLayer $name]
        set margin [$layer getSpacing]
        foreach net [$block getNets] {
            if {[$net getSigType] ni {POWER GROUND}} continue
            foreach swire [$net getSWires] {
                foreach sbox [$swire getWires] {
                    set boxes {}
                    if {[$sbox isVia]} {
                        set via [$sbox getTechVia]
                        if {$via eq "NULL"} { set via [$sbox getBlockVia] }
                        lassign [$sbox getViaXY] x y
                        foreach box [$via getBoxes] {
                            if {[$box getTechLayer] ne $layer} continue
                            lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                                [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                        }
                    } elseif {[$sbox getTechLayer] eq $layer && [$sbox getWireShapeType] eq "DRCFILL"} {
                        lappend boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
                    }
                    foreach box $boxes {
                        lassign $box x0 y0 x1 y1
                        lappend covers [odb::dbObstruction_create $block $layer [expr {$x0 - $margin}] \
                            [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
                    }
                }
            }
        }
    }
    return $covers
}

proc uncover_supply_pads {covers} {
    foreach obstruction $covers {
        odb::dbObstruction_destroy $obstruction
    }
}

# TAPERED TRUNKS
# Nets under a non-default rule with wire off the given layers, or narrower than the rule on them, away from their
# pins. The router writes such wire where it could not keep the rule, mostly at a jog or a via.
proc tapered_trunk_nets {layers reach} {
    set block [ord::get_db_block]
    set reach [expr {round($reach * [$block getDefUnits])}]
    set shape [odb::dbShape]
    set iterator [odb::dbWireShapeItr]
    set tapered {}
    foreach net [$block getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule eq "NULL" || [$net getWire] eq "NULL"} continue
        set pins [concat [lmap iterm [$net getITerms] { $iterm getBBox }] [lmap bterm [$net getBTerms] { $bterm getBBox }]]
        $iterator begin [$net getWire]
        while {[$iterator next $shape]} {
            if {[$shape isVia]} continue
            set layer [$shape getTechLayer]
            if {[$layer getName] in $layers} {
                set layer_rule [$rule getLayerRule $layer]
                if {$layer_rule eq "NULL" || min([$shape getDX], [$shape getDY]) >= [$layer_rule getWidth]} continue
            }
            set near 0
            foreach box $pins {
                if {[$shape xMin] >= [$box xMin] - $reach && [$shape xMax] <= [$box xMax] + $reach
                    && [$shape yMin] >= [$box yMin] - $reach && [$shape yMax] <= [$box yMax] + $reach} {
                    set near 1
                    break
                }
            }
            if {!$near} {
                lappend tapered $net
                break
            }
        }
    }
    return $tapered
}

# Each round takes the wires of the tapered nets off and routes them again, amid the rest.
proc reroute_tapered_trunks {layers reach rounds} {
    set history {}
    for {set round 1} {$round <= $rounds} {incr round} {
        set nets [tapered_trunk_nets $layers $reach]
        lappend history [llength $nets]
        if {![llength $nets]} break
        global_route -start_incremental
        foreach net $nets {
            odb::dbWire_destroy [$net getWire]
        }
        global_route -end_incremental
        detailed_route -droute_end_iter 64 -verbose 0
    }
    if {$round > $rounds} { lappend history [llength [tapered_trunk_nets $layers $reach]] }
    return $history
}
