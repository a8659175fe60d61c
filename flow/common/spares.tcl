# SPARE GROUPS
# A group is one run of cells in a row: the spares of SPARE_GROUP side by side and the tie cell that holds
# every one of their inputs. Group G's cells are spare_G_CELL_K and spare_G_tie, its tie net spare_G_low.
set spare_group {}
foreach {master count} $::env(SPARE_GROUP) {
    for {set index 0} {$index < $count} {incr index} {
        lappend spare_group [list $master "[string map {sg13g2_ {}} $master]_$index"]
    }
}
set spare_tie $::env(SPARE_TIE)
set site_width [[lindex [$block getRows] 0] getSpacing]
set spare_sites 2
foreach entry [concat $spare_group [list [list $spare_tie tie]]] {
    set width [[$db findMaster [lindex $entry 0]] getWidth]
    incr spare_sites [expr {$width / $site_width}]
}
set spare_width [expr {$spare_sites * $site_width}]
set spare_boxes {}
set spare_misses {}

# Boxes in database units that a group may not touch: placed cells and macros, hard blockages and keep-outs.
proc taken_boxes {keepouts} {
    set block [ord::get_db_block]
    set boxes $keepouts
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} continue
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}

# Free runs of each row, as {row x0 x1} in database units, site aligned.
proc free_runs {boxes} {
    set runs {}
    foreach row [[ord::get_db_block] getRows] {
        set span [$row getBBox]
        set spacing [$row getSpacing]
        set origin [lindex [$row getOrigin] 0]
        set cuts {}
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$y1 <= [$span yMin] || $y0 >= [$span yMax] || $x1 <= [$span xMin] || $x0 >= [$span xMax]} continue
            lappend cuts [list $x0 $x1]
        }
        set start [$span xMin]
        foreach cut [lsort -integer -index 0 $cuts] {
            lassign $cut x0 x1
            set end [expr {$origin + (($x0 - $origin) / $spacing) * $spacing}]
            if {$end > $start} { lappend runs [list $row $start $end] }
            set next [expr {$origin + (($x1 - $origin + $spacing - 1) / $spacing) * $spacing}]
            set start [expr {max($start, $next)}]
        }
        if {[$span xMax] > $start} { lappend runs [list $row $start [$span xMax]] }
    }
    return $runs
}

# The free place for a run of cells of a width nearest a point, by Manhattan distance from the run's centre.
proc nearest_place {runs x y width} {
    set best {}
    set best_cost {}
    foreach run $runs {
        lassign $run row x0 x1
        if {$x1 - $x0 < $width} continue
        set spacing [$row getSpacing]
        set origin [lindex [$row getOrigin] 0]
        set left [expr {min(max($x - $width / 2, $x0), $x1 - $width)}]
        set left [expr {$origin + (($left - $origin) / $spacing) * $spacing}]
        if {$left < $x0} { incr left $spacing }
        if {$left + $width > $x1} continue
        set box [$row getBBox]
        set cost [expr {abs($left + $width / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$best_cost eq "" || $cost < $best_cost} {
            set best_cost $cost
            set best [list $row $left]
        }
    }
    return $best
}

proc place_group {group row left} {
    upvar #0 spare_group members spare_tie tie spare_width width spare_boxes spare_boxes
    set block [ord::get_db_block]
    set db [ord::get_db]
    set net [odb::dbNet_create $block spare_${group}_low]
    set x [expr {$left + [$row getSpacing]}]
    set y [lindex [$row getOrigin] 1]
    foreach entry [concat [list [list $tie tie]] $members] {
        lassign $entry master suffix
        set name [expr {$suffix eq "tie" ? "spare_${group}_tie" : "spare_${group}_$suffix"}]
        set inst [odb::dbInst_create $block [$db findMaster $master] $name]
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            if {$suffix eq "tie" && [$mterm getIoType] eq "OUTPUT"} { $iterm connect $net }
            if {$suffix ne "tie" && [$mterm getIoType] eq "INPUT"} { $iterm connect $net }
        }
        $inst setDoNotTouch 1
        incr x [[$inst getMaster] getWidth]
    }
    $net setDoNotTouch 1
    set box [$row getBBox]
    lappend spare_boxes [list $left [$box yMin] [expr {$left + $width}] [$box yMax]]
}

# Manhattan distance from a point to the nearest group.
proc group_distance {x y} {
    upvar #0 spare_boxes boxes
    set best {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set distance [expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}]
        if {$best eq "" || $distance < $best} { set best $distance }
    }
    return $best
}

# GROUP PLACEMENT
# Groups go first to the points of a lattice over each region, then to every stretch of row that the lattice
# leaves farther than the reach from a group, so that any cell the placer may put in a row is within reach.
# A lattice of pitch no more than the reach, offset half a pitch from the region's edges, keeps every point
# within half a pitch in x plus half a pitch in y of a lattice point.
proc place_spares {regions keepouts} {
    set reach [dbu $::env(SPARE_REACH)]
    set group 0
    foreach region $regions {
        lassign $region x0 y0 x1 y1
        set columns [expr {int(ceil(double($x1 - $x0) / $reach))}]
        set lines [expr {int(ceil(double($y1 - $y0) / $reach))}]
        for {set line 0} {$line < $lines} {incr line} {
            for {set column 0} {$column < $columns} {incr column} {
                set x [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $columns}]
                set y [expr {$y0 + ($line + 0.5) * ($y1 - $y0) / $lines}]
                set place [nearest_place [free_runs [taken_boxes $keepouts]] [expr {round($x)}] [expr {round($y)}] $::spare_width]
                if {$place eq ""} continue
                lassign $place row left
                set box [$row getBBox]
                if {[llength $::spare_boxes] && [group_distance [expr {$left + $::spare_width / 2}] [$box yMin]] < $reach / 2} continue
                place_group $group $row $left
                incr group
            }
        }
    }

    # Stretches of row out of reach, sampled every 10 um
    set step [dbu 10.0]
    set filled 1
    while {$filled} {
        set filled 0
        foreach run [free_runs {}] {
            lassign $run row x0 x1
            set box [$row getBBox]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            for {set x $x0} {$x <= $x1} {incr x $step} {
                if {![inside_regions $regions $x $y] || [group_distance $x $y] <= $reach} continue
                if {[list $x $y] in $::spare_misses} continue
                set place [nearest_place [free_runs [taken_boxes $keepouts]] $x $y $::spare_width]
                if {$place eq ""} { error "spares: no free place for a group near [microns $x] [microns $y]" }
                place_group $group {*}$place
                incr group
                set filled 1

                # A keep-out can leave a stretch beyond reach of any free place, which the report then names.
                if {[group_distance $x $y] > $reach} { lappend ::spare_misses [list $x $y] }
            }
        }
    }
    return $group
}

proc inside_regions {regions x y} {
    foreach region $regions {
        lassign $region x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
    }
    return 0
}
