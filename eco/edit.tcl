set ::clock_tree_built 1
source flow/common/open.tcl
source flow/top/hold.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(DONT_USE)
set reports $::env(REPORTS)

# RELEASE 1.0 CELLS
# Every cell of the routed top stays where it is. Fill goes, and comes back after routing.
remove_fillers
set start_places {}
foreach inst [$block getInsts] {
    dict set start_places [$inst getName] [$inst getLocation]
    $inst setPlacementStatus LOCKED
}
set start_count [dict size $start_places]
set start_nets {}
foreach net [$block getNets] { dict set start_nets [$net getName] 1 }

# The router's incremental session notes every net that the edits below touch.
global_route -start_incremental

# NEW LOGIC
# The fan-in cones of the changed registers, from the patched netlist.
source $::env(ECO_CONES)

# SWEEP
# Gates whose outputs no longer reach a load go, with their nets, until none is left.
proc has_load {net} {
    if {[llength [$net getBTerms]]} { return 1 }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { return 1 }
    }
    return 0
}

set swept 0
set removed {}
set sweeping 1
while {$sweeping} {
    set sweeping 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        if {[$master isSequential]} continue
        set outputs 0
        set dead 1
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            incr outputs
            set net [$iterm getNet]
            if {$net ne "NULL" && [has_load $net]} { set dead 0 }
        }
        if {!$outputs || !$dead} continue
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                lappend nets [$iterm getNet]
                lappend eco_touched [[$iterm getNet] getName]
            }
        }
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
        foreach net $nets {
            if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
        }
        incr swept
        set sweeping 1
    }
}

# PLACEMENT OF THE NEW CELLS
# Each new cell starts at the mean place of the placed cells that it connects to, found outward from the
# routed design in a few passes.
set new_cells {}
foreach name [concat $eco_new_registers $eco_new_cells] {
    lappend new_cells [$block findInst $name]
}
set placed {}
for {set pass 0} {$pass < 20 && [dict size $placed] < [llength $new_cells]} {incr pass} {
    set found {}
    foreach inst $new_cells {
        if {[dict exists $placed $inst]} continue
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} continue
            foreach other [$net getITerms] {
                set cell [$other getInst]
                if {$cell eq $inst} continue
                if {[dict exists $placed $cell]} {
                    lassign [dict get $placed $cell] x y
                } elseif {[$cell getPlacementStatus] eq "LOCKED"} {
                    lassign [$cell getLocation] x y
                } else {
                    continue
                }
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs]} {
            dict set found $inst [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
        }
    }
    if {![dict size $found]} break
    set placed [dict merge $placed $found]
}
if {[dict size $placed] != [llength $new_cells]} {
    error "eco: [expr {[llength $new_cells] - [dict size $placed]}] new cells have no placed neighbour"
}
dict for {inst location} $placed {
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
}

# From there the placer spreads the new cells into the room that fill and the swept cone left, the locked cells
# standing, and legalization follows.
global_placement -incremental -density $::env(PLACE_DENSITY) -skip_io

# The buffer that takes a routed signal to the new cells stands beside that signal's driver, so the old net
# keeps its route but for a short stub.
foreach pair $eco_shared_buffers {
    lassign $pair buffer driver
    [$block findInst $buffer] setLocation {*}[[$block findInst $driver] getLocation]
}
detailed_placement

# CLOCK
# The new registers get a small tree of their own under one root buffer. The root joins the ungated core tree at
# the net, among those with room under the Liberty fanout limit of 8, that brings the tree's mean arrival nearest
# its aim, set from the top's own registers' arrivals, so that the tree's skew stays within its limit.
proc ungated_core_net {net} {
    set iterm [$net getFirstOutput]
    for {set step 0} {$step < 40} {incr step} {
        if {$iterm eq "NULL"} { return 0 }
        set inst [$iterm getInst]
        if {[string match "sg13g2_*lgcp*" [[$inst getMaster] getName]]} { return 0 }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return 0 }
        set upper [$input getNet]
        foreach bterm [$upper getBTerms] { return [expr {[$bterm getName] eq "clk_core"}] }
        set iterm [$upper getFirstOutput]
    }
    return 0
}

# Nets of the tree that drive only tree cells, and the registers on the leaves below them
set joints {}
set leaf_sinks {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![ungated_core_net $net]} continue
    set sinks {}
    set cells 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[[$iterm getInst] getMaster] isSequential]} {
            if {[[$iterm getMTerm] getName] eq "CLK"} { lappend sinks $iterm }
        } else {
            incr cells
        }
    }
    if {[llength $sinks] || $cells == 0} {
        set leaf_sinks [concat $leaf_sinks $sinks]
    } elseif {$cells && $cells < 8} {
        lappend joints $net
    }
}
if {![llength $joints]} { error "eco: no net of the ungated core tree has room for another load" }

set registers {}
foreach name $eco_new_registers { lappend registers [$block findInst $name] }

proc centre {insts} {
    set sx 0
    set sy 0
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    return [list [expr {$sx / [llength $insts]}] [expr {$sy / [llength $insts]}]]
}

set root [odb::dbInst_create $block [$db findMaster $::env(ECO_CLOCK_ROOT)] eco_clock_root]
$root setLocation {*}[centre $registers]
$root setPlacementStatus PLACED
set root_net [odb::dbNet_create $block eco_clock_net]
$root_net setSigType CLOCK
[$root findITerm X] connect $root_net
foreach inst $registers {
    [$inst findITerm CLK] connect $root_net
}

# The joint is chosen among tree nets, whose nets are held, so each is opened for the trial connection only.
proc join_tree {root net} {
    set input [$root findITerm A]
    if {[$input getNet] ne "NULL"} {
        set old [$input getNet]
        $old setDoNotTouch 0
        $input disconnect
        $old setDoNotTouch 1
    }
    $net setDoNotTouch 0
    $input connect $net
    $net setDoNotTouch 1
}

proc mean_arrival {iterms} {
    set sum 0.0
    foreach iterm $iterms {
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $iterms]}]
}

# The joint whose trial brings the new registers' mean arrival nearest the median of the top's own registers, with
# the root left on it; returns the joint and that median.
proc choose_joint {root joints leaf_sinks new_sinks} {
    set arrivals [lsort -real [lmap iterm $leaf_sinks {
        get_property [get_pins "[[$iterm getInst] getName]/CLK"] arrival_max_rise
    }]]
    if {![llength $arrivals]} { error "eco: no register of the ungated core tree to compare with" }
    set target [lindex $arrivals [expr {[llength $arrivals] / 2}]]
    set joint ""
    set joint_gap inf
    foreach net $joints {
        join_tree $root $net
        set gap [expr {abs([mean_arrival $new_sinks] - $target)}]
        if {$gap < $joint_gap} {
            set joint $net
            set joint_gap $gap
        }
    }
    join_tree $root $joint
    return [list $joint $target]
}

join_tree $root [lindex $joints 0]
set_max_fanout 8 [current_design]
build_clock_tree [list -clk_nets [list eco_clock_net] -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -apply_ndr none] \
    $::env(CTS_MAX_SLEW) $::env(CTS_MAX_SKEW)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set new_sinks [lmap inst $registers { $inst findITerm CLK }]
lassign [choose_joint $root $joints $leaf_sinks $new_sinks] joint target
set clock_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $start_places [$inst getName]] && [lsearch -exact $new_cells $inst] < 0} { lappend clock_cells $inst }
}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && ![dict exists $start_nets [$net getName]]} {
        $net setDoNotTouch 1
        lappend eco_touched [$net getName]
    }
}
lappend eco_touched [$joint getName]
puts "eco: the new registers' tree joins [$joint getName], [llength $clock_cells] cells, mean arrival [format %.3f [mean_arrival $new_sinks]] against [format %.3f $target]"

detailed_placement
check_placement -verbose -report_file_name $reports/eco_placement.rpt
set moved 0
dict for {name location} $start_places {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getLocation] ne $location} { incr moved }
}
if {$moved} { error "eco: $moved cells of release 1.0 moved in placement" }

# SCAN
# The new registers join the chain that passes nearest them, between two scan flops of the top's own ungated
# clk_core tree, in a short path from the nearer one. The chain's clock domain is then unchanged at both ends.
proc scan_next {inst} {
    set net [[$inst findITerm Q] getNet]
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} { return [$iterm getInst] }
    }
    return ""
}

proc core_scan_flop {inst} {
    if {![string match "sg13g2_sdfrbp*" [[$inst getMaster] getName]]} { return 0 }
    return [ungated_core_net [[$inst findITerm CLK] getNet]]
}

lassign [centre $registers] cx cy
set best ""
set best_distance inf
dict for {name location} $start_places {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![core_scan_flop $inst]} continue
    lassign $location x y
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$distance >= $best_distance} continue
    set next [scan_next $inst]
    if {$next eq "" || ![core_scan_flop $next]} continue
    set best $inst
    set best_distance $distance
}
if {$best eq ""} { error "eco: no clk_core scan flop to join" }
set after $best
set before [scan_next $best]
set scan_enable [[$after findITerm SCE] getNet]

set order {}
set left $registers
lassign [$after getLocation] x y
while {[llength $left]} {
    set nearest ""
    set nearest_distance inf
    foreach inst $left {
        lassign [$inst getLocation] ix iy
        set distance [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$distance < $nearest_distance} {
            set nearest $inst
            set nearest_distance $distance
        }
    }
    lappend order $nearest
    set left [lsearch -all -inline -not -exact $left $nearest]
    lassign [$nearest getLocation] x y
}

# The new registers take scan_en through a buffer of their own beside the joined register, which repair then
# sizes and splits for their spread.
set enable_buffer [odb::dbInst_create $block [$db findMaster $::env(ECO_BUFFER)] eco_scan_enable]
set enable_net [odb::dbNet_create $block eco_scan_enable_net]
[$enable_buffer findITerm A] connect $scan_enable
[$enable_buffer findITerm X] connect $enable_net
$enable_buffer setLocation {*}[$after getLocation]
$enable_buffer setPlacementStatus PLACED
lappend new_cells $enable_buffer
detailed_placement

set previous [[$after findITerm Q] getNet]
lappend eco_touched [$previous getName] [$scan_enable getName] [$enable_net getName]
foreach inst $order {
    [$inst findITerm SCD] connect $previous
    [$inst findITerm SCE] connect $enable_net
    set previous [[$inst findITerm Q] getNet]
}
set tail [$before findITerm SCD]
lappend eco_touched [[$tail getNet] getName] [$previous getName]
$tail disconnect
$tail connect $previous

# The chain report of release 1.0 gains the new registers on the chain that took them, found by walking back
# from the register they follow to the chain's first flop.
proc scan_previous {inst} {
    set pin "NULL"
    foreach name {SCD D A} {
        if {$pin eq "NULL"} { set pin [$inst findITerm $name] }
    }
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} { return "" }
    set driver [[$pin getNet] getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    return [$driver getInst]
}

set first $after
set walked $after
for {set step 0} {$step < 100000} {incr step} {
    set walked [scan_previous $walked]
    if {$walked eq "" || [[$walked getMaster] isBlock]} break
    if {[string match "sg13g2_sdfrbp*" [[$walked getMaster] getName]]} { set first $walked }
}
set input [open $::env(SCAN_CHAINS)]
set lines [split [string trimright [read $input] "\n"] "\n"]
close $input
set joined ""
set output [open $reports/scan_chains.rpt w]
foreach line $lines {
    if {[regexp {^chain (\d+) top_flops (\d+) (.* first (\S+) .*)$} $line -> chain count rest name]
        && $name eq [$first getName]} {
        set line "chain $chain top_flops [expr {$count + [llength $order]}] $rest"
        set joined $chain
    }
    puts $output $line
}
close $output
if {$joined eq ""} { error "eco: the joined chain starts at [$first getName], which no chain of the report names" }

# ROUTING
# Every net whose pins changed loses its wires, and the incremental global route gives those nets new guides.
set rerouted 0
foreach name [lsort -unique $eco_touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
detailed_route -output_drc $reports/eco_route_drc.rpt -droute_end_iter $::env(DRT_END_ITER) -verbose 1

# The placement's estimate leaves out much of the wire to the spread registers, so the joint is chosen again on
# the extracted wires, and if it changes the root's input is routed again.
extract_for_timing $::env(PLATFORM_DIR)/$::env(RCX_RULES)
set placed_joint $joint
lassign [choose_joint $root $joints $leaf_sinks $new_sinks] joint target
if {$joint ne $placed_joint} {
    global_route -start_incremental
    foreach net [list $placed_joint $joint] {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    detailed_route -output_drc $reports/eco_route_drc.rpt -droute_end_iter $::env(DRT_END_ITER) -verbose 1
    extract_for_timing $::env(PLATFORM_DIR)/$::env(RCX_RULES)
}
puts "eco: on routed wires the tree joins [$joint getName], mean arrival [format %.3f [mean_arrival $new_sinks]] against [format %.3f $target]"
set antennas [check_antennas -report_file $reports/eco_antenna.rpt]

set report [open $reports/eco_edit.rpt w]
puts $report "start_cells $start_count"
puts $report "new_registers [llength $eco_new_registers]"
puts $report "new_gates [llength $eco_new_cells]"
puts $report "clock_cells [llength $clock_cells]"
puts $report "swept_cells $swept"
puts $report "scan_after [$after getName]"
puts $report "scan_before [$before getName]"
puts $report "scan_joined [llength $order]"
puts $report "scan_chain $joined"
puts $report "clock_joint [$joint getName]"
puts $report "wires_removed $rerouted"
puts $report "antenna_violations $antennas"
close $report

set list [open $reports/eco_removed.txt w]
puts $list [join [lsort $removed] "\n"]
close $list

source flow/common/save.tcl
