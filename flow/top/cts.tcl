source flow/common/open.tcl
source flow/common/wires.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(DONT_USE)

proc box {inst} {
    set box [$inst getBBox]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { microns $value }
}

proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    list [microns $x] [microns $y]
}

# A buffer ahead of the given loads at x y; returns the new cell.
proc buffer_ahead {loads cell xy name} {
    set pins [lmap iterm $loads { get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }]
    set new [insert_buffer -buffer_cell $cell -load_pins $pins -location $xy -buffer_name $name -net_name $name]
    [ord::get_db_block] findInst [get_full_name $new]
}

# Repeaters along a path of points, the last beside the loads; returns the first, which the caller drives.
proc repeat_along {points loads cell stages name} {
    set lengths {0.0}
    foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
        lassign $a x0 y0
        lassign $b x1 y1
        lappend lengths [expr {[lindex $lengths end] + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    set total [lindex $lengths end]
    set first ""
    for {set stage $stages} {$stage >= 1} {incr stage -1} {
        set at [expr {$total * $stage / $stages}]
        for {set i 1} {$i < [llength $lengths] - 1 && [lindex $lengths $i] < $at} {incr i} {}
        set share [expr {([lindex $lengths $i] - [lindex $lengths $i-1]) > 0 ? ($at - [lindex $lengths $i-1]) / ([lindex $lengths $i] - [lindex $lengths $i-1]) : 0}]
        lassign [lindex $points $i-1] x0 y0
        lassign [lindex $points $i] x1 y1
        set first [buffer_ahead $loads $cell [list [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]] $name]
        set loads [list [$first findITerm A]]
    }
    return $first
}

# Every cell pin that a clock port reaches through buffers, inverters and clock gates.
proc clock_pins {port} {
    set block [ord::get_db_block]
    set nets [list [[$block findBTerm $port] getNet]]
    set pins {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set name "[$inst getName]/[[$iterm getMTerm] getName]"
            if {[$iterm isOutputSignal] || $name in $pins} continue
            lappend pins $name
            if {[regexp {^sg13g2_(buf|inv|slgcp|dlygate)} [[$inst getMaster] getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend pins "[$inst getName]/[[$out getMTerm] getName]"
                        lappend nets [$out getNet]
                    }
                }
            }
        }
    }
    return $pins
}

proc clock_pins_from {inst} {
    set pins {}
    set nets {}
    foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
    }
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set cell [$iterm getInst]
            lappend pins "[$cell getName]/[[$iterm getMTerm] getName]"
            if {[regexp {^sg13g2_(buf|inv|slgcp|dlygate)} [[$cell getMaster] getName]]} {
                foreach out [$cell getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
                }
            }
        }
    }
    return $pins
}

proc path_length {points} {
    set length 0.0
    foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
        set length [expr {$length + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
    }
    return $length
}

proc loads_of {inst} {
    set loads {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {![$iterm isOutputSignal]} { lappend loads $iterm }
    }
    return $loads
}

# Rising arrival of the clock at a pin, midway between early and late, as the port budgets count it. The tree is
# balanced at the slow corner, where the budgets were derived.
set balance_corner [expr {[llength $corners] ? "slow" : ""}]
proc arrival {pin {clock clk_core}} {
    set scene [expr {$::balance_corner eq "" ? {} : [list -scene $::balance_corner]}]
    with_output_to_variable text { report_arrival {*}$scene -digits 6 $pin }
    if {![regexp "\\($clock \\^\\) r (\[-0-9.]+):(\[-0-9.]+)" $text -> early late]} { error "no arrival of $clock at $pin" }
    expr {($early + $late) / 2}
}

# PLACES
lassign [box [$block findInst u_slice0]] - top_y0 top_x0 top_y1
lassign [box [$block findInst u_slice1]] top_x1
lassign [box [$block findInst u_slice2]] - slice2_y0
set channel_y [expr {($top_y1 + $slice2_y0) / 2}]
set tap [list [expr {$top_x0 + $::env(TAP_OFFSET)}] $channel_y]
set halo $::env(MACRO_HALO)
set memories {}
foreach inst [$block getInsts] {
    if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} { lappend memories $inst }
}
set slices [lmap k {0 1 2 3} { $block findInst u_slice$k }]

# The height nearest y at which a horizontal run keeps clear of the memories' halos inside T.
proc clear_y {y} {
    upvar #0 memories memories halo halo
    set spans [lmap inst $memories { lassign [box $inst] - y0 - y1; list [expr {$y0 - $halo}] [expr {$y1 + $halo}] }]
    set candidates [list [list 0 $y]]
    foreach span $spans {
        foreach edge [list [expr {[lindex $span 0] - 2}] [expr {[lindex $span 1] + 2}]] {
            lappend candidates [list [expr {abs($edge - $y)}] $edge]
        }
    }
    foreach candidate [lsort -real -index 0 $candidates] {
        set at [lindex $candidate 1]
        set clear 1
        foreach span $spans {
            if {$at > [lindex $span 0] && $at < [lindex $span 1]} { set clear 0 }
        }
        if {$clear} { return $at }
    }
    return $y
}

# CORE CLOCK TRUNK
# The trunk runs from clk_core on the west edge along the channel between S0 and S2 to the tap at the north-west
# corner of T. Every load of the port starts on the tap.
set port_net [[$block findBTerm clk_core] getNet]
set port_xy [list 0.0 $channel_y]
set tap_cell [buffer_ahead [lmap iterm [$port_net getITerms] { set iterm }] $::env(TRUNK_CELL) $tap clock_tap]
set trunk_stages [expr {max(1, int(ceil([path_length [list $port_xy $tap]] / $::env(TRUNK_STEP))) - 1)}]
set last [list [expr {[lindex $tap 0] * $trunk_stages / ($trunk_stages + 1.0)}] $channel_y]
repeat_along [list $port_xy $last] [list [$tap_cell findITerm A]] $::env(TRUNK_CELL) $trunk_stages clock_trunk

# A buffer at the edge takes the pin's net, so that the trunk leaves the pin's reach at double width.
buffer_ahead [lmap iterm [$port_net getITerms] { set iterm }] $::env(TRUNK_CELL) [list 0.0 $channel_y] clock_port

# MEMORY CLOCKS
# The memories' clock pins leave the tree before it is built and get a branch of their own from the tap, which is
# trimmed below to lead the registers' mean.
set memory_pins [lmap inst $memories { $inst findITerm A_CLK }]
set memory_cells {}
foreach iterm $memory_pins {
    lassign [pin_xy $iterm] x y
    lappend memory_cells [buffer_ahead [list $iterm] $::env(MEMORY_CELL) [list [expr {$x - 5}] [clear_y $y]] clock_memory]
}
set x 0.0
set y 0.0
foreach cell $memory_cells {
    lassign [box $cell] x0 y0
    set x [expr {$x + $x0 / [llength $memory_cells]}]
    set y [expr {$y + $y0 / [llength $memory_cells]}]
}
set memory_root [buffer_ahead [lmap cell $memory_cells { $cell findITerm A }] $::env(TRUNK_CELL) [list $x [clear_y $y]] clock_memory_root]

# SLICE LEGS
# Each leg runs from the tap to a slice's clock pin with the same number of repeaters. S0, S2 and S3 face T's west
# edge. The leg to S1 crosses T below the kernel store, clear of the memories.
set legs {}
set leg_x [expr {$top_x0 + $::env(LEG_OFFSET)}]
foreach slice $slices {
    set iterm [$slice findITerm clk_core]
    lassign [pin_xy $iterm] x y
    if {$x < ($top_x0 + $top_x1) / 2} {
        set points [list $tap [list $leg_x $y] [list [expr {$x + 5}] $y]]
    } else {
        set run [clear_y $y]
        set points [list $tap [list $leg_x $run] [list [expr {$x - 10}] $run] [list [expr {$x - 10}] $y]]
    }
    dict set legs [$slice getName] $points
}
set leg_stages 1
dict for {name points} $legs {
    set leg_stages [expr {max($leg_stages, int(ceil([path_length $points] / $::env(LEG_STEP))))}]
}
set leg_heads {}
dict for {name points} $legs {
    set iterm [[$block findInst $name] findITerm clk_core]
    dict set leg_heads $name [repeat_along [lrange $points 1 end] [list $iterm] $::env(LEG_CELL) $leg_stages clock_leg_$name]
}

# TOP BRANCH
# The trunk goes on from the tap to the top's clock gates, each moved to the middle of its registers first. The
# ungated registers hang on a root beside the tap.
set gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} { lappend gates $inst }
}
foreach gate $gates {
    set sinks [lmap iterm [[[$gate findITerm GCLK] getNet] getITerms] { if {[$iterm isOutputSignal]} continue; pin_xy $iterm }]
    set x [expr {[tcl::mathop::+ {*}[lmap xy $sinks { lindex $xy 0 }]] / [llength $sinks]}]
    set y [expr {[tcl::mathop::+ {*}[lmap xy $sinks { lindex $xy 1 }]] / [llength $sinks]}]
    $gate setLocation [dbu $x] [dbu [clear_y $y]]
}
set x [expr {[tcl::mathop::+ {*}[lmap gate $gates { lindex [box $gate] 0 }]] / [llength $gates]}]
set y [expr {[tcl::mathop::+ {*}[lmap gate $gates { lindex [box $gate] 1 }]] / [llength $gates]}]

# A buffer drives at most 8 pins, the Liberty fanout limit, so the gates hang in groups by position under
# buffers of their own, and those groups under the gates' root.
set by_x [lsort -command {apply {{a b} { expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]} }}} $gates]
set size [expr {int(ceil([llength $by_x] / ceil([llength $by_x] / 8.0)))}]
set group_heads {}
for {set first 0} {$first < [llength $by_x]} {incr first $size} {
    set group [lrange $by_x $first [expr {$first + $size - 1}]]
    set group_x [expr {[tcl::mathop::+ {*}[lmap gate $group { lindex [box $gate] 0 }]] / [llength $group]}]
    set group_y [expr {[tcl::mathop::+ {*}[lmap gate $group { lindex [box $gate] 1 }]] / [llength $group]}]
    lappend group_heads [buffer_ahead [lmap gate $group { $gate findITerm CLK }] $::env(TRUNK_CELL) \
        [list $group_x [clear_y $group_y]] clock_gate_group]
}
set gate_root [buffer_ahead [lmap head $group_heads { $head findITerm A }] $::env(TRUNK_CELL) [list $x [clear_y $y]] clock_gate_root]
set heads [concat [dict values $leg_heads] $memory_root $gate_root]
set loads [lmap iterm [loads_of $tap_cell] { if {[$iterm getInst] in $heads} continue; set iterm }]
set top_root [buffer_ahead $loads $::env(TRUNK_CELL) [list [expr {[lindex $tap 0] + 10}] [expr {$top_y1 - 10}]] clock_top_root]

# One buffer beside the tap feeds the gates, the ungated root and the memories, so that any delay that the top
# needs against the slices lies on a path that all of them share.
set top_heads [list [$gate_root findITerm A] [$top_root findITerm A] [$memory_root findITerm A]]
set top_common [buffer_ahead $top_heads $::env(TRUNK_CELL) [list [expr {[lindex $tap 0] + 5}] [expr {$top_y1 - 5}]] clock_top_common]

# CONTROL CLOCK
# clk_ctrl reaches only the register port's control side, by its own repeaters along the channel and T's west
# edge, and a small tree from a root amid its registers.
set ctrl_net [[$block findBTerm clk_ctrl] getNet]
set ctrl_loads [lmap iterm [$ctrl_net getITerms] { set iterm }]
set x 0.0
set y 0.0
foreach iterm $ctrl_loads {
    lassign [pin_xy $iterm] px py
    set x [expr {$x + $px / [llength $ctrl_loads]}]
    set y [expr {$y + $py / [llength $ctrl_loads]}]
}
set ctrl_root [buffer_ahead $ctrl_loads $::env(CTRL_CELL) [list $x $y] clock_ctrl_root]
set points [list [list 0.0 [expr {$channel_y - 5}]] [list [expr {$leg_x + 10}] [expr {$channel_y - 5}]] [list [expr {$leg_x + 10}] $y] [list $x $y]]
set ctrl_stages [expr {max(1, int(ceil([path_length $points] / $::env(TRUNK_STEP))) - 1)}]
set share [expr {$ctrl_stages / ($ctrl_stages + 1.0)}]
set length [expr {[path_length $points] * $share}]
set cut [lindex $points 0]
set kept [list $cut]
foreach point [lrange $points 1 end] {
    set step [path_length [list $cut $point]]
    if {$step >= $length} {
        set fraction [expr {$step > 0 ? $length / $step : 0}]
        lappend kept [list [expr {[lindex $cut 0] + $fraction * ([lindex $point 0] - [lindex $cut 0])}] [expr {[lindex $cut 1] + $fraction * ([lindex $point 1] - [lindex $cut 1])}]]
        break
    }
    lappend kept $point
    set length [expr {$length - $step}]
    set cut $point
}
repeat_along $kept [list [$ctrl_root findITerm A]] $::env(CTRL_CELL) $ctrl_stages clock_ctrl_trunk

detailed_placement

# TREES
# Trees are built below the top's root, behind each clock gate, and below the control root. The trunk, the legs
# and the memory branch above them are kept as placed.
set roots [list [list $top_root A] [list $ctrl_root A]]
foreach gate $gates {
    lappend roots [list $gate CLK]
}
set tree_nets [lmap root $roots {
    set out [expr {[lindex $root 1] eq "CLK" ? "GCLK" : "X"}]
    [[[lindex $root 0] findITerm $out] getNet] getName
}]
# The trunk, legs and branches above the trees are already sized and spaced, and the tree builder would buffer
# them again with small cells.
set kept {}
foreach inst [$block getInsts] {
    if {[string match clock_* [$inst getName]]} {
        lappend kept [$inst getName]
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [[$iterm getNet] getName] ni $tree_nets} { lappend kept [[$iterm getNet] getName] }
        }
    }
}
lappend kept [$port_net getName] [$ctrl_net getName]
set_dont_touch $kept
# The builder keeps the Liberty fanout limit at the leaves only unless the design states it.
set_max_fanout 8 [current_design]
build_clock_tree [list -clk_nets $tree_nets -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -apply_ndr none] \
    $::env(CTS_MAX_SLEW) $::env(CTS_MAX_SKEW)
unset_dont_touch $kept
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Nets from clk_core to the slices' pins and to the top's clock gates.
proc trunk_nets {} {
    set block [ord::get_db_block]
    set nets {}
    set ends [lmap k {0 1 2 3} { [$block findInst u_slice$k] findITerm clk_core }]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} { lappend ends [$inst findITerm CLK] }
    }
    foreach iterm $ends {
        set net [$iterm getNet]
        while {$net ne "NULL" && [$net getName] ni $nets} {
            lappend nets [$net getName]
            set driver ""
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} { set driver [$other getInst] }
            }
            if {$driver eq ""} break
            set net [[$driver findITerm A] getNet]
        }
    }
    return $nets
}
set trunk_rule [grade_trunk_rule]
foreach name [trunk_nets] {
    assign_ndr -ndr $trunk_rule -net $name
    keep_on_layers $name $::env(TRUNK_LAYERS)
}
estimate_parasitics -placement

# BALANCE
# The slices' registers sit behind the latency that their views give, so each slice pin should lead the top's
# registers' mean by that much. Legs are first evened out to the latest, then the top's root or all legs are
# delayed, and the memory branch is trimmed to its lead.
# The views give the slices' insertion delay as an early and a late table. The early one is set by the banks'
# clocks, which lead the slice's registers by design, so the legs are balanced to the late table, taken at the
# sharpest clock edge as the legs deliver it.
proc view_latency {library} {
    set file [open $library]
    set lines [split [read $file] "\n"]
    close $file
    set at [lsearch -regexp $lines {timing_type\s*:\s*max_clock_tree_path}]
    if {$at < 0} { error "no max_clock_tree_path in $library" }
    set rest [lrange $lines $at end]
    if {![regexp {values\s*\(\s*"([-0-9.eE+]+)} [lindex $rest [lsearch -regexp $rest {values\s*\(}]] -> value]} {
        error "no table of max_clock_tree_path in $library"
    }
    return $value
}
set slice_latency 0.0
foreach library $::env(LIB_SLOW) {
    if {[string match *spc_slice* [file tail $library]]} { set slice_latency [view_latency $library] }
}
set ::clock_tree_built 1
proc register_mean {} { mean_clock_arrival clk_core $::balance_corner }
proc delay_ahead {inst cell {pin A}} {
    lassign [box $inst] x y
    set new [buffer_ahead [list [$inst findITerm $pin]] $cell [list $x $y] clock_trim]
    estimate_parasitics -placement
    return $new
}

# Mean arrival at the registers that a cell's output reaches through the tree.
proc tree_mean {inst} {
    set times {}
    foreach pin [clock_pins_from $inst] {
        set cell [[ord::get_db_block] findInst [file dirname $pin]]
        if {[regexp {^sg13g2_(sdf|df|dl)} [[$cell getMaster] getName]]} { lappend times [arrival $pin] }
    }
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}
set tolerance $::env(CLOCK_TOLERANCE)

# Trees of the top
# The clock gates' trees and the ungated one are built apart, so each is delayed at its root to the latest.
set core_roots [lmap root $roots { if {[lindex $root 0] eq $ctrl_root} continue; set root }]
set late [tcl::mathfunc::max {*}[lmap root $core_roots { tree_mean [lindex $root 0] }]]
foreach root $core_roots {
    lassign $root inst pin
    for {set round 0} {$round < 16 && [tree_mean $inst] < $late - $tolerance} {incr round} {
        set head [delay_ahead $inst $::env(TRIM_CELL) $pin]
        set inst $head
        set pin A
    }
}

# Legs
# A leg's first trim can overshoot the latest, so the legs are evened out again until none is left behind.
for {set pass 0} {$pass < 4} {incr pass} {
    set late [tcl::mathfunc::max {*}[lmap slice $slices { arrival [$slice getName]/clk_core }]]
    set trimmed 0
    foreach slice $slices {
        set name [$slice getName]
        for {set round 0} {$round < 8 && [arrival $name/clk_core] < $late - $tolerance} {incr round} {
            dict set leg_heads $name [delay_ahead [dict get $leg_heads $name] $::env(TRIM_CELL)]
            incr trimmed
        }
    }
    if {!$trimmed} break
}

# Top against slices
# The slices' registers are set later than the top's estimated mean by the allowance that the settings give, so
# that both levels' registers centre on each other in flat timing. A trim moves the gap by more than the
# tolerance, so the loop ends once the gap changes sign.
set last_gap 0.0
for {set round 0} {$round < 16} {incr round} {
    set legs_mean [expr {[tcl::mathop::+ {*}[lmap slice $slices { arrival [$slice getName]/clk_core }]] / 4.0}]
    set gap [expr {$legs_mean + $slice_latency - [register_mean] - $::env(REGISTER_TREE_ALLOWANCE)}]
    if {abs($gap) <= $tolerance || $gap * $last_gap < 0} break
    set last_gap $gap
    if {$gap > 0} {
        set top_common [delay_ahead $top_common $::env(TRIM_CELL)]
    } else {
        dict for {name head} $leg_heads { dict set leg_heads $name [delay_ahead $head $::env(TRIM_CELL)] }
    }
}

# Memories
# Trims stand on top of each other until they are legalized, which moves the arrivals, so the memories are
# trimmed twice, before and after legalizing.
# The branch's long runs are routed on Metal4 and Metal5, at about a third of the resistance of the platform's
# wire estimate, which read the equalizer's banks 0.22 ns late. The branch is estimated as signal wires, so the
# memories' arrivals are read with Metal4's own values for both kinds of wire.
proc memory_arrivals {} {
    foreach corner [expr {[llength $::corners] ? $::corners : {{}}}] {
        set option [expr {$corner eq "" ? {} : [list -corner $corner]}]
        set_wire_rc -signal -layer Metal4 {*}$option
        set_wire_rc -clock -layer Metal4 {*}$option
    }
    estimate_parasitics -placement
    set times [lmap iterm $::memory_pins { arrival [[$iterm getInst] getName]/A_CLK }]
    corner_estimates
    estimate_parasitics -placement
    return $times
}
proc trim_memories {} {
    upvar #0 memory_cells memory_cells memory_root memory_root tolerance tolerance
    set target [expr {[register_mean] - $::env(MACRO_CLOCK_LEAD)}]
    for {set round 0} {$round < 12} {incr round} {
        if {[tcl::mathfunc::max {*}[memory_arrivals]] >= $target - $tolerance} break
        set memory_root [delay_ahead $memory_root $::env(TRIM_CELL)]
    }

    # One trim a round for each memory still short
    for {set round 0} {$round < 6} {incr round} {
        set short 0
        set cells {}
        foreach cell $memory_cells time [memory_arrivals] {
            if {$time < $target - $tolerance} {
                set cell [delay_ahead $cell $::env(TRIM_CELL)]
                incr short
            }
            lappend cells $cell
        }
        set memory_cells $cells
        if {!$short} break
    }
}

# The trims stand in chains, and legalized side by side their pins leave no room for the trunk rule's width and
# spacing into each of them, so the router reaches some on Metal2 and Metal3. Every cell of the hand-built
# trunk keeps free sites on both sides.
proc pad_trunk_cells {} {
    set cells [lmap inst [[ord::get_db_block] getInsts] { if {![string match clock_* [$inst getName]]} continue; $inst getName }]
    set_placement_padding -instances $cells -left $::env(TRUNK_CELL_PADDING) -right $::env(TRUNK_CELL_PADDING)
}
trim_memories
pad_trunk_cells
detailed_placement
estimate_parasitics -placement
trim_memories
pad_trunk_cells
detailed_placement
estimate_parasitics -placement
puts "balance: register mean [format %.3f [register_mean]] slices [lmap slice $slices { format %.3f [arrival [$slice getName]/clk_core] }] memories [lmap time [memory_arrivals] { format %.3f $time }] trees [lmap root $core_roots { format %.3f [tree_mean [lindex $root 0]] }]"

# TRUNK RULE
# Every net from clk_core to the slices' pins and to the top's clock gates gets the grade's trunk rule and keeps
# to its layers, before balancing so that the estimates see the wide wires, and again for the trims.
set trunk_nets [trunk_nets]
foreach name $trunk_nets {
    assign_ndr -ndr $trunk_rule -net $name
    keep_on_layers $name $::env(TRUNK_LAYERS)
}

# Repair below leaves the clock network alone.
set clock_nets {}
foreach port {clk_core clk_ctrl} {
    foreach pin [clock_pins $port] {
        set iterm [$block findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend clock_nets [[$iterm getNet] getName] }
    }
}
set_dont_touch [lsort -unique $clock_nets]

# CONSTRAINTS WITH THE TREE
# Port budgets now count from the registers' mean arrival.
estimate_parasitics -placement
read_sdc $::env(SDC)
source flow/top/hold.tcl
set_propagated_clock [all_clocks]

# REPAIR
# Buffer trees behind ties are taken out, and each tie load gets its own tie cell beside it, since repair
# buffers a shared tie across the die. The timer gives the trees of scan_en and test_mode no slew while case
# analysis holds them, so they are repaired with it lifted, as they are while shifting, and with room for the
# routes and the diodes still to come.
source flow/common/ties.tcl
remove_tie_trees
repair_tie_fanout -separation 1.0
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design_with_case_ports -cap_margin $::env(CAP_MARGIN) -slew_margin $::env(SLEW_MARGIN)
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_setup $::env(SETUP_MARGIN) -skip_buffer_removal
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set reports $::env(REPORTS)
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 3 > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 3 > $reports/cts_hold.rpt
report_checks -path_delay max -to [get_pins u_slice3/bc_*] -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $reports/cts_broadcast_s3.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt
report_cts -out_file $reports/cts.rpt

set summary [open $reports/cts_summary.rpt w]
puts $summary "wns [sta::format_time [setup_wns] 3]"
puts $summary "tns [sta::format_time [sta::total_negative_slack_cmd max] 3]"
puts $summary "hold_wns [sta::format_time [sta::worst_slack_cmd min] 3]"
corner_slacks $summary wns max
corner_slacks $summary hold_wns min
puts $summary "trunk_stages $trunk_stages ctrl_stages $ctrl_stages leg_stages $leg_stages"
puts $summary "slice_view_latency [format %.3f $slice_latency]"
set mean [register_mean]
puts $summary "register_mean_arrival [format %.3f $mean]"
foreach slice $slices {
    set at [arrival [$slice getName]/clk_core]
    puts $summary "leg [$slice getName] pin [format %.3f $at] with_view [format %.3f [expr {$at + $slice_latency}]]"
}
foreach iterm $memory_pins at [memory_arrivals] {
    puts $summary "memory [[$iterm getInst] getName] [format %.3f $at] lead [format %.3f [expr {$mean - $at}]]"
}
set times [lmap pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
    set inst [$block findInst [get_full_name [$pin instance]]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
    arrival [get_full_name $pin]
}]
puts $summary "registers [llength $times] earliest [format %.3f [tcl::mathfunc::min {*}$times]] latest [format %.3f [tcl::mathfunc::max {*}$times]]"
set worst 0.0
foreach port {clk_core clk_ctrl} {
    foreach pin [clock_pins $port] {
        set worst [expr {max($worst, [get_property [get_pins $pin] slew_max])}]
    }
}
puts $summary "worst_clock_slew [format %.3f $worst]"
puts $summary "trunk_nets [llength $trunk_nets]"
puts $summary "ctrl_mean_arrival [format %.3f [mean_clock_arrival clk_ctrl $balance_corner]]"
close $summary
report_clock_skew >> $reports/cts_summary.rpt
report_clock_latency -include_internal_latency >> $reports/cts_summary.rpt

source flow/common/save.tcl
