# SETTINGS
set missing {}
foreach name {STAGE_IN REPORTS SPARE_GROUP SPARE_TIE SPARE_REACH SPARE_GROUP_ROWS SPARE_GROUP_WIDTH} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} { lappend missing $name }
}
if {[llength $missing]} {
    foreach name $missing { puts "FAIL input/$name not set" }
    puts "FAIL spare check, [llength $missing] failed"
    exit 1
}
foreach name {SPARE_REACH SPARE_GROUP_ROWS SPARE_GROUP_WIDTH} {
    if {![string is double -strict $::env($name)]} {
        puts "FAIL input/$name not a number: '$::env($name)'"
        puts "FAIL spare check, 1 failed"
        exit 1
    }
}
set reach $::env(SPARE_REACH)
set tie_master $::env(SPARE_TIE)

# Spares that a metal fix has taken, by name. NAME:PIN,PIN names inputs that the fix leaves on the group's tie
# as a constant, such as a flop's scan pins while it stays out of the chains.
set taken {}
set tied_pins {}
foreach entry [expr {[info exists ::env(SPARES_TAKEN)] ? $::env(SPARES_TAKEN) : {}}] {
    lassign [split $entry :] name pins
    lappend taken $name
    dict set tied_pins $name [split $pins ,]
}

read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set db [ord::get_db]
set design [$block getName]
file mkdir $::env(REPORTS)
set report_file [file join $::env(REPORTS) spares.rpt]
set report [open $report_file w]

set failures 0
set faults {}
proc microns {value} { ord::dbu_to_microns $value }
proc display {name} { string map {\\ {}} $name }
proc pin_name {iterm} { return "[display [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]" }
proc area {inst} { expr {[microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]} }
proc note {text} {
    puts $text
    puts $::report $text
}
proc result {name passed detail} {
    note "[expr {$passed ? {PASS} : {FAIL}}] $name $detail"
    if {!$passed} { incr ::failures }
}
proc finish {} {
    note "[expr {$::failures ? {FAIL} : {PASS}}] spare check of $::design, $::failures failed"
    close $::report
    exit [expr {$::failures ? 1 : 0}]
}

# Faults of one kind are collected, then the first ten are printed and every one is written to the report.
proc fault {kind name detail} { dict lappend ::faults $kind [list $name $detail] }
proc verdict {kind passed} {
    set found [expr {[dict exists $::faults $kind] ? [dict get $::faults $kind] : {}}]
    if {![llength $found]} {
        result $kind 1 $passed
        return
    }
    set shown 0
    foreach item $found {
        lassign $item name detail
        set line "FAIL $kind/$name $detail"
        puts $::report $line
        if {[incr shown] <= 10} { puts $line }
        incr ::failures
    }
    if {$shown > 10} { puts "FAIL $kind [llength $found] in all, every one in $::report_file" }
}

# EXPECTED GROUP
set expected {}
set group_size 0
if {[llength $::env(SPARE_GROUP)] % 2} {
    result input/SPARE_GROUP 0 "not a list of masters and counts: '$::env(SPARE_GROUP)'"
    finish
}
foreach {master count} $::env(SPARE_GROUP) {
    if {[$db findMaster $master] eq "NULL" || ![string is integer -strict $count] || $count < 1} {
        result input/SPARE_GROUP 0 "'$master $count' is not a master of the library and a count"
        finish
    }
    dict incr expected $master $count
    incr group_size $count
}
if {[$db findMaster $tie_master] eq "NULL"} {
    result input/SPARE_TIE 0 "'$tie_master' is not a master of the library"
    finish
}

# INSTANCES
# Spares are found by name alone: spare_G_CELL_K for a spare and spare_G_tie for its group's tie cell.
set spares {}
set ties {}
set group_cells {}
set spare_names {}
set standard {}
set unplaced 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[regexp {^spare_(\d+)_tie$} $name -> group]} {
        dict lappend ties $group $inst
        dict lappend group_cells $group $inst
        dict set spare_names $name $group
        continue
    }
    if {[regexp {^spare_(\d+)_(.+)_(\d+)$} $name -> group cell index]} {
        dict lappend spares $group [list $inst $cell $index]
        dict lappend group_cells $group $inst
        dict set spare_names $name $group
        continue
    }
    if {[string match spare_* $name]} {
        fault name $name "is named as a spare but follows neither spare_G_CELL_K nor spare_G_tie"
        continue
    }
    if {[$master isBlock] || [$master isFiller]} continue
    if {![$inst isPlaced]} {
        incr unplaced
        continue
    }
    lappend standard $inst
}
set groups [lsort -integer [dict keys $group_cells]]

# SUMMARY
note "spares of $design in $::env(STAGE_IN)"
set by_master {}
set spare_area 0.0
foreach group $groups {
    foreach inst [dict get $group_cells $group] {
        dict incr by_master [[$inst getMaster] getName]
        set spare_area [expr {$spare_area + [area $inst]}]
    }
}
note [format "%-20s %8s %12s" master count "area um2"]
foreach master [lsort [dict keys $by_master]] {
    set each [expr {[microns [[$db findMaster $master] getWidth]] * [microns [[$db findMaster $master] getHeight]]}]
    note [format "%-20s %8d %12.2f" $master [dict get $by_master $master] [expr {$each * [dict get $by_master $master]}]]
}
set standard_area 0.0
foreach inst $standard { set standard_area [expr {$standard_area + [area $inst]}] }
note "groups: [llength $groups]"
note [format "spare area: %.2f um2 (spares and their ties), %.3f%% of the standard cells' %.0f um2" $spare_area \
    [expr {$standard_area > 0 ? 100.0 * $spare_area / $standard_area : 0.0}] $standard_area]
note "standard cells: [llength $standard] placed instances other than macros, blocks, fill and decap cells, spares\
    and ties[expr {$unplaced ? ", with $unplaced unplaced cells left out" : ""}]"

if {![llength $groups]} {
    result spares 0 "none in $design: no instance is named spare_G_CELL_K or spare_G_tie"
    finish
}

# Leakage
if {[info exists ::env(LIB_TYPICAL)] && [string trim $::env(LIB_TYPICAL)] ne ""} {
    foreach library $::env(LIB_TYPICAL) { read_liberty $library }
    set leakage 0.0
    set unread {}
    foreach group $groups {
        foreach inst [dict get $group_cells $group] {
            set instance [sta::find_instance [$inst getName]]
            if {$instance eq "NULL" || [catch {lindex [sta::instance_power $instance [sta::cmd_corner]] 2} watts]} {
                lappend unread [$inst getName]
                continue
            }
            set leakage [expr {$leakage + $watts}]
        }
    }
    if {[llength $unread]} {
        result leakage 0 "no power for [llength $unread] spares, such as [lindex $unread 0], from $::env(LIB_TYPICAL)"
    } else {
        note [format "spare leakage: %.2f nW at the typical corner, from %s" [expr {$leakage * 1e9}] [file tail [lindex $::env(LIB_TYPICAL) 0]]]
    }
} else {
    note "spare leakage: not reported, no typical Liberty given (LIB_TYPICAL)"
}

result spares 1 "[dict size $spare_names] cells in [llength $groups] groups"

# COMPOSITION
# Each group holds the masters and counts of SPARE_GROUP, named by master without its library prefix and counted
# from 0, and one tie cell.
foreach group $groups {
    set problems {}
    set have {}
    set indices {}
    foreach spare [expr {[dict exists $spares $group] ? [dict get $spares $group] : {}}] {
        lassign $spare inst cell index
        set master [[$inst getMaster] getName]
        if {[regsub {^[^_]+_} $master {}] ne $cell} {
            fault name [$inst getName] "is a $master"
        }
        dict incr have $master
        dict lappend indices $cell $index
    }
    foreach master [lsort -unique [concat [dict keys $expected] [dict keys $have]]] {
        set want [expr {[dict exists $expected $master] ? [dict get $expected $master] : 0}]
        set got [expr {[dict exists $have $master] ? [dict get $have $master] : 0}]
        if {$got != $want} { lappend problems "$got of $want $master" }
    }
    dict for {cell list} $indices {
        set count [llength $list]
        set wanted {}
        for {set k 0} {$k < $count} {incr k} { lappend wanted $k }
        if {[lsort -integer $list] ne $wanted} { lappend problems "$cell numbered [lsort -integer $list]" }
    }
    set group_ties [expr {[dict exists $ties $group] ? [dict get $ties $group] : {}}]
    if {[llength $group_ties] != 1} {
        lappend problems "[llength $group_ties] tie cells"
    } elseif {[[[lindex $group_ties 0] getMaster] getName] ne $tie_master} {
        lappend problems "tie is a [[[lindex $group_ties 0] getMaster] getName], not $tie_master"
    }
    if {[llength $problems]} { fault group $group [join $problems ", "] }
}
verdict name "every spare named after its master"
verdict group "[llength $groups] groups, each of $group_size spares as SPARE_GROUP and a $tie_master"

# PLACEMENT
# A group's cells lie within SPARE_GROUP_ROWS rows and SPARE_GROUP_WIDTH um, and every spare and tie is fixed
# and dont_touch.
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set boxes {}
foreach group $groups {
    set x0 Inf; set y0 Inf; set x1 -Inf; set y1 -Inf
    foreach inst [dict get $group_cells $group] {
        set box [$inst getBBox]
        set x0 [expr {min($x0, [microns [$box xMin]])}]
        set y0 [expr {min($y0, [microns [$box yMin]])}]
        set x1 [expr {max($x1, [microns [$box xMax]])}]
        set y1 [expr {max($y1, [microns [$box yMax]])}]
        set status [$inst getPlacementStatus]
        if {$status ni {FIRM LOCKED} || ![$inst isDoNotTouch]} {
            fault fixed [$inst getName] "is [string tolower $status][expr {[$inst isDoNotTouch] ? {} : {, not dont_touch}}]"
        }
    }
    dict set boxes $group [list $x0 $y0 $x1 $y1]
    set rows [expr {round(($y1 - $y0) / $row_height)}]
    if {$x1 - $x0 > $::env(SPARE_GROUP_WIDTH) + 1e-6 || $rows > $::env(SPARE_GROUP_ROWS)} {
        fault box $group [format "%.2f um wide over %d rows at (%.2f, %.2f), limit %s um and %s rows" \
            [expr {$x1 - $x0}] $rows $x0 $y0 $::env(SPARE_GROUP_WIDTH) $::env(SPARE_GROUP_ROWS)]
    }
}
verdict box "every group within $::env(SPARE_GROUP_WIDTH) um and $::env(SPARE_GROUP_ROWS) rows"
verdict fixed "every spare and tie fixed and dont_touch"

puts $report "\ngroup  cells  box (um)                                  width  rows"
foreach group $groups {
    lassign [dict get $boxes $group] x0 y0 x1 y1
    puts $report [format "%5d  %5d  (%8.2f, %8.2f) to (%8.2f, %8.2f)  %6.2f  %4d" $group \
        [llength [dict get $group_cells $group]] $x0 $y0 $x1 $y1 [expr {$x1 - $x0}] [expr {round(($y1 - $y0) / $row_height)}]]
}
puts $report ""

# TIED INPUTS
# Every input of a spare is on a net driven by a tie cell of its own group and nothing else, and a group's tie
# nets carry no load but the group's spare inputs.
proc is_tie {inst} {
    set inputs 0
    set outputs 0
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
        if {[$mterm getIoType] eq "INPUT"} { incr inputs }
        if {[$mterm getIoType] eq "OUTPUT"} { incr outputs }
    }
    expr {$inputs == 0 && $outputs == 1}
}
proc group_of {inst} {
    set name [$inst getName]
    expr {[dict exists $::spare_names $name] ? [dict get $::spare_names $name] : ""}
}

set inputs 0
foreach group $groups {
    foreach spare [expr {[dict exists $spares $group] ? [dict get $spares $group] : {}}] {
        set inst [lindex $spare 0]
        if {[$inst getName] in $taken} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            incr inputs
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                fault tie [pin_name $iterm] "is open"
                continue
            }
            set drivers [lmap pin [$net getITerms] { if {![$pin isOutputSignal]} continue; set pin }]
            set ports [lmap port [$net getBTerms] { $port getName }]
            if {[llength $drivers] != 1 || [llength $ports]} {
                fault tie [pin_name $iterm] "is on [display [$net getName]] with [llength $drivers] drivers[expr {[llength $ports] ? " and port [lindex $ports 0]" : ""}]"
                continue
            }
            set driver [[lindex $drivers 0] getInst]
            if {![is_tie $driver] || [group_of $driver] ne $group} {
                fault tie [pin_name $iterm] "is on [display [$net getName]], driven by [pin_name [lindex $drivers 0]], not a tie of group $group"
            }
        }
    }
}
verdict tie "$inputs spare inputs on their own group's tie"

foreach group $groups {
    foreach inst [expr {[dict exists $ties $group] ? [dict get $ties $group] : {}}] {
        set output [$inst getFirstOutput]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            fault tie_loads [$inst getName] "has no output net"
            continue
        }
        set net [$output getNet]
        foreach port [$net getBTerms] {
            fault tie_loads [$inst getName] "drives port [$port getName] on [display [$net getName]]"
        }
        foreach iterm [$net getITerms] {
            if {$iterm eq $output} continue
            set load [$iterm getInst]
            if {[group_of $load] ne $group || [$load getName] eq [$inst getName] || ![$iterm isInputSignal]} {
                fault tie_loads [$inst getName] "also drives [pin_name $iterm] on [display [$net getName]]"
            }
        }
    }
}
verdict tie_loads "every tie net loads its group's spares alone"

# OUTPUTS
set outputs 0
foreach group $groups {
    foreach spare [expr {[dict exists $spares $group] ? [dict get $spares $group] : {}}] {
        if {[[lindex $spare 0] getName] in $taken} continue
        foreach iterm [[lindex $spare 0] getITerms] {
            if {![$iterm isOutputSignal]} continue
            incr outputs
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            set loads [lmap pin [$net getITerms] { if {$pin eq $iterm} continue; pin_name $pin }]
            set ports [lmap port [$net getBTerms] { $port getName }]
            if {[llength $loads] || [llength $ports]} {
                fault load [pin_name $iterm] "drives [join [concat $loads $ports] {, }] on [display [$net getName]]"
            }
        }
    }
}
verdict load "$outputs spare outputs drive nothing"

# TAKEN SPARES
# A taken spare has every input off its group's tie and an output that drives a load. Its pins are listed.
foreach name $taken {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![dict exists $spare_names $name] || [string match *_tie $name]} {
        result taken/$name 0 "is not a spare of $design"
        continue
    }
    set group [dict get $spare_names $name]
    set pins {}
    set problems {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {$net eq "NULL"} {
            lappend problems "$pin open"
            continue
        }
        lappend pins "$pin [display [$net getName]]"
        if {[$iterm isInputSignal]} {
            set on_tie 0
            foreach driver [$net getITerms] {
                set source [$driver getInst]
                if {[$driver isOutputSignal] && [is_tie $source] && [$source getName] ni $taken
                    && [group_of $source] eq $group} {
                    set on_tie 1
                }
            }
            set held [expr {$pin in [dict get $tied_pins $name]}]
            if {$on_tie && !$held} {
                lappend problems "$pin still on the group's tie"
            } elseif {$held && !$on_tie} {
                lappend problems "$pin is to stay on the group's tie"
            }
        } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            lappend problems "$pin drives nothing"
        }
    }
    result taken/$name [expr {![llength $problems]}] "group $group, [join [concat $problems $pins] {, }]"
}

# SCAN NETS
# The nets of the design's scan flops' data and enable pins, of the scan ports and of the scan pins of hardened
# blocks. A spare scan flop's own scan pins are on its group's tie, which the tie check covers.
set scan_nets {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_\d+_} [$inst getName]]} continue
    set master [$inst getMaster]
    set scan_flop [expr {[$master findMTerm SCD] ne "NULL"}]
    if {!$scan_flop && ![$master isBlock]} continue
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {($scan_flop && $pin in {SCD SCE}) || ([$master isBlock] && [regexp {^scan_(in\[\d+\]|out\[\d+\]|en)$} $pin])} {
            dict set scan_nets $net [pin_name $iterm]
        }
    }
}
foreach port [$block getBTerms] {
    if {[regexp {^scan_(in\[\d+\]|out\[\d+\]|en)$} [$port getName]] && [$port getNet] ne "NULL"} {
        dict set scan_nets [$port getNet] "port [$port getName]"
    }
}
# A taken spare is logic and may read a flop's output that also feeds the next flop of a chain.
foreach group $groups {
    foreach inst [dict get $group_cells $group] {
        set logic [expr {[$inst getName] in $taken}]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
            if {$logic && [$iterm isInputSignal]} continue
            set net [$iterm getNet]
            if {$net ne "NULL" && [dict exists $scan_nets $net]} {
                fault scan [pin_name $iterm] "is on [display [$net getName]] with [dict get $scan_nets $net]"
            }
        }
    }
}
verdict scan "no spare pin on the [dict size $scan_nets] scan nets"

# SCAN CHAINS
# Each chain is traced from scan_in to scan_out, and no spare may lie on its way or have a pin on its nets.
source [file join [file dirname [info script]] scan_trace.tcl]
set scan_flops [scan_flop_names $block]
set chains [lsort -integer [lmap port [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$port getName] -> chain]} continue
    set chain
}]]
if {![llength $chains]} { result chain 0 "no scan_in port to trace from" }
foreach chain $chains {
    set trace [trace_chain $block $chain scan_flops]
    if {![dict get $trace ported] || ![dict get $trace reached]} {
        result chain/$chain 0 "cannot be traced to scan_out[dict get $trace problem]"
        continue
    }
    set met {}
    foreach inst [dict get $trace cells] {
        if {[dict exists $spare_names [$inst getName]]} { lappend met "passes [$inst getName]" }
    }
    foreach net [lsort -unique [dict get $trace nets]] {
        foreach iterm [$net getITerms] {
            set name [[$iterm getInst] getName]
            if {[dict exists $spare_names $name] && ($name ni $taken || ![$iterm isInputSignal])} {
                lappend met "[pin_name $iterm] on [display [$net getName]]"
            }
        }
    }
    set met [lsort -unique $met]
    set blocks [llength [dict get $trace blocks]]
    result chain/$chain [expr {![llength $met]}] "[dict get $trace length] flops[expr {$blocks ? " and $blocks blocks" : ""}],\
        [expr {[llength $met] ? [join $met {, }] : {no spare on the way}}]"
}

# REACH
# The distance of a cell to a group is the Manhattan distance from the cell's centre to the nearest point of the
# group's box.
set worst -1.0
set worst_cell ""
set worst_group ""
set beyond_half 0
set beyond 0
set far {}
foreach inst $standard {
    set box [$inst getBBox]
    set x [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2.0}]
    set y [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2.0}]
    set nearest Inf
    set nearest_group ""
    dict for {group corners} $boxes {
        lassign $corners x0 y0 x1 y1
        set distance [expr {max($x0 - $x, 0.0, $x - $x1) + max($y0 - $y, 0.0, $y - $y1)}]
        if {$distance < $nearest} {
            set nearest $distance
            set nearest_group $group
        }
    }
    if {$nearest > $reach / 2.0} { incr beyond_half }
    if {$nearest > $reach} {
        incr beyond
        lappend far [list [display [$inst getName]] $nearest $nearest_group]
    }
    if {$nearest > $worst} {
        set worst $nearest
        set worst_cell [display [$inst getName]]
        set worst_group $nearest_group
    }
}
if {![llength $standard]} {
    result reach 0 "no placed standard cell to measure from"
} else {
    note "reach: [llength $standard] standard cells, $beyond_half beyond [expr {$reach / 2.0}] um (half the bound),\
        $beyond beyond $reach um"
    result reach [expr {$worst <= $reach}] [format "%.2f um from %s to group %s, bound %s um, %d cells beyond it" \
        $worst $worst_cell $worst_group $reach $beyond]
    foreach item [lrange [lsort -real -decreasing -index 1 $far] 0 49] {
        puts $report [format "beyond  %-60s %8.2f um to group %s" {*}$item]
    }
}

finish
