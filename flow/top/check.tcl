set ::clock_tree_built 1
source flow/common/open.tcl
source flow/common/wires.tcl
set reports $::env(REPORTS)
set failed 0
proc verdict {name count text} {
    if {$count} {
        puts "FAIL $name: $count $text"
        incr ::failed
    } else {
        puts "PASS $name"
    }
}

# CONSTRAINTS
# Unclocked register pins count unless they are spare flops' clocks, which their group's tie cell holds low.
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $reports/check_setup.rpt
set file [open $reports/check_setup.rpt]
set text [read $file]
close $file
set warnings 0
foreach warning [lrange [split [regsub -all -line {^Warning:} $text \x01] \x01] 1 end] {
    set lines [split [string trim $warning] \n]
    if {[regexp {unclocked register/latch pins} [lindex $lines 0]]} {
        foreach line [lrange $lines 1 end] {
            set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins [string trim $line]]] -filter "direction == output"]
            if {![string match spare_* [string trim $line]] || ![llength $driver]
                || [get_property [get_cells -of_objects $driver] ref_name] ni {sg13g2_tielo sg13g2_tiehi}} {
                incr warnings
            }
        }
    } else {
        incr warnings
    }
}
verdict constraints $warnings "warnings from check_setup (unconstrained endpoints, unclocked pins other than tied spare clocks, loops)"

# MACROS
# Each block and memory is fixed, inside the core, on the manufacturing grid and clear of every other.
set grid [dbu 0.005]
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]
set bad {}
foreach inst $macros {
    set box [$inst getBBox]
    lassign [$inst getOrigin] x y
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER} || [$inst getOrient] ni {R0 MX MY R180}
        || $x % $grid || $y % $grid || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend bad [$inst getName]
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend bad [$inst getName]
        }
    }
}
set bad [lsort -unique $bad]
verdict macros [llength $bad] "illegal macros: [lrange $bad 0 9]"

# SUPPLIES
set unconnected {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type} {
            lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
verdict supplies [llength $unconnected] "unconnected supply pins: [lrange $unconnected 0 9]"

# ROUTING
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
verdict routed [llength $unrouted] "unrouted nets: [lrange $unrouted 0 9]"

check_routing_rules $reports/check_drc.rpt
set file [open $reports/check_drc.rpt]
set violations [regexp -all -line {^violation type} [read $file]]
close $file
verdict router_drc $violations "router violations in $reports/check_drc.rpt"

# SLACK
# Negative slack passes only while signoff/pending lists the top's slack.
extract_scaled $wire_scale $::env(REPORTS)/check.spef
read_sdc $::env(SDC)
set setup [setup_wns]
set hold [sta::worst_slack_cmd min]
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3 > $reports/check_hold.rpt
set listed 0
set file [open $::env(PENDING)]
foreach line [split [read $file] "\n"] {
    if {[regexp {^spc_top:slack(\s|:)} $line]} { set listed 1 }
}
close $file
set negative [expr {$setup < 0 || $hold < 0}]
puts "slack setup [sta::format_time $setup 3] hold [sta::format_time $hold 3] pending [expr {$listed ? "listed" : "not listed"}]"
verdict slack [expr {$negative && !$listed}] "negative slack not listed in signoff/pending"

if {$failed} {
    puts "check-flow-top: $failed checks failed"
    exit 1
}
puts "check-flow-top: every check passed"
