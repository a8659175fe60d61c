# A level's database with spares, with one fault of each kind that the spare check must name. Each fault is
# printed as "fault KIND NAME".
read_db $::env(STAGE_IN)
set block [ord::get_db_block]
proc microns {value} { ord::dbu_to_microns $value }

# The flow keeps the groups' tie nets, which the faults below rewire.
foreach net [$block getNets] {
    if {[string match spare_*_low [$net getName]]} { $net setDoNotTouch 0 }
}

# GROUPS AND CELLS
set groups {}
set standard {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^spare_(\d+)_} [$inst getName] -> group]} {
        dict lappend groups $group $inst
    } elseif {![$master isBlock] && ![$master isFiller] && [$inst isPlaced]} {
        lappend standard $inst
    }
}
if {![dict size $groups]} {
    puts stderr "spares_faults: no spares in $::env(STAGE_IN)"
    exit 1
}
proc box {group} {
    set x0 Inf; set y0 Inf; set x1 -Inf; set y1 -Inf
    foreach inst [dict get $::groups $group] {
        set box [$inst getBBox]
        set x0 [expr {min($x0, [microns [$box xMin]])}]
        set y0 [expr {min($y0, [microns [$box yMin]])}]
        set x1 [expr {max($x1, [microns [$box xMax]])}]
        set y1 [expr {max($y1, [microns [$box yMax]])}]
    }
    list $x0 $y0 $x1 $y1
}
proc distance {x y group} {
    lassign [box $group] x0 y0 x1 y1
    expr {max($x0 - $x, 0.0, $x - $x1) + max($y0 - $y, 0.0, $y - $y1)}
}
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2.0}] \
        [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2.0}]
}
proc spare {group cell} {
    set inst [[ord::get_db_block] findInst spare_${group}_$cell]
    if {$inst eq "NULL"} {
        puts stderr "spares_faults: group $group has no $cell"
        exit 1
    }
    $inst setDoNotTouch 0
    return $inst
}
proc functional {pattern} {
    foreach inst $::standard {
        if {[string match $pattern [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} { return $inst }
    }
    puts stderr "spares_faults: no functional $pattern"
    exit 1
}

# Reach
# The groups nearest the farthest cell are removed until that cell lies beyond SPARE_REACH.
set boxes {}
dict for {group cells} $groups { dict set boxes $group [box $group] }
set worst -1.0
foreach inst $standard {
    lassign [centre $inst] x y
    set nearest Inf
    dict for {group corners} $boxes {
        lassign $corners x0 y0 x1 y1
        set nearest [expr {min($nearest, max($x0 - $x, 0.0, $x - $x1) + max($y0 - $y, 0.0, $y - $y1))}]
    }
    if {$nearest > $worst} {
        set worst $nearest
        set far $inst
    }
}
lassign [centre $far] x y
set removed {}
while {1} {
    set order [lsort -real -index 1 [lmap group [dict keys $groups] { list $group [distance $x $y $group] }]]
    if {[lindex $order 0 1] > $::env(SPARE_REACH)} break
    if {[llength $order] < 2} {
        puts stderr "spares_faults: too few groups to leave [$far getName] beyond $::env(SPARE_REACH) um"
        exit 1
    }
    set group [lindex $order 0 0]
    set nets {}
    foreach inst [dict get $groups $group] {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
        }
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
    }
    foreach net [lsort -unique $nets] {
        if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
    }
    dict unset groups $group
    lappend removed $group
}
puts "removed groups $removed, [$far getName] is [format %.2f [lindex $order 0 1]] um from group [lindex $order 0 0]"
puts "fault reach [$far getName]"

# The other faults go into the groups farthest from that cell, so that the reach stays failed.
set order [lsort -real -decreasing -index 1 [lmap group [dict keys $groups] { list $group [distance $x $y $group] }]]
set first [lindex $order 0 0]
set second [lindex $order [expr {[llength $order] > 1}] 0]

# Output with a load
set inst [spare $first inv_2_0]
set load [[functional sg13g2_nand2_*] findITerm A]
set net [odb::dbNet_create $block spare_fault_load]
$load disconnect
$load connect $net
[$inst findITerm Y] connect $net
$inst setDoNotTouch 1
puts "fault load spare_${first}_inv_2_0/Y"

# Input on a functional net, and an open input
set inst [spare $first nand2_1_0]
set net [[[functional sg13g2_a21oi_*] findITerm Y] getNet]
[$inst findITerm A] disconnect
[$inst findITerm A] connect $net
$inst setDoNotTouch 1
puts "fault tie spare_${first}_nand2_1_0/A"
set inst [spare $first nor2_1_0]
[$inst findITerm B] disconnect
$inst setDoNotTouch 1
puts "fault tie spare_${first}_nor2_1_0/B"

# Tie net with a functional load
set tie [spare $first tie]
set load [[functional sg13g2_nor2_*] findITerm A]
$load disconnect
$load connect [[$tie getFirstOutput] getNet]
$tie setDoNotTouch 1
puts "fault tie_loads spare_${first}_tie"

# Spare buffer in a chain
# The buffer goes in front of the scan input of a flop in the middle of the level.
set flops [lmap inst $standard { if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue; set inst }]
set flop [lindex $flops [expr {[llength $flops] / 2}]]
set scan_in [$flop findITerm SCD]
set link [$scan_in getNet]
set inst [spare $first buf_4_0]
[$inst findITerm A] disconnect
$scan_in disconnect
[$inst findITerm A] connect $link
set net [odb::dbNet_create $block spare_fault_chain]
[$inst findITerm X] connect $net
$scan_in connect $net
$inst setDoNotTouch 1
puts "fault chain spare_${first}_buf_4_0"

# Input on the scan enable
set inst [spare $first xor2_1_0]
[$inst findITerm A] disconnect
[$inst findITerm A] connect [[$block findBTerm scan_en] getNet]
$inst setDoNotTouch 1
puts "fault scan spare_${first}_xor2_1_0/A"

# Group without its multiplexer, a spare not fixed, and a spare four rows off its group, in a row of the same
# orientation
odb::dbInst_destroy [spare $second mux2_1_0]
puts "fault group $second"
set inst [spare $second a21oi_1_0]
$inst setPlacementStatus PLACED
$inst setDoNotTouch 1
puts "fault fixed spare_${second}_a21oi_1_0"
set inst [spare $first tiehi_0]
set height [[[lindex [$block getRows] 0] getSite] getHeight]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation $x [expr {$y + 4 * $height}]
$inst setPlacementStatus FIRM
$inst setDoNotTouch 1
puts "fault box $first"

write_db $::env(STAGE_OUT).odb
