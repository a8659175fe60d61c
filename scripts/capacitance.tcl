set failures 0
proc result {name passed detail {offenders {}}} {
    puts "[expr {$passed ? {PASS} : {FAIL}}] $name $detail"
    foreach line $offenders { puts "    $line" }
    if {!$passed} { incr ::failures }
}
proc stop {name detail} {
    result $name 0 $detail
    exit 1
}
proc need {file what} {
    if {$file eq "" || ![file isfile $file]} { stop input/$what "missing: '$file'" }
}

set level $::env(LEVEL)
set_thread_count $::env(THREADS)

# GRADE SHARE
set grade_procs_only 1
source constraints/grade.tcl
if {![info exists grade_capacitance_share] || ![string is double -strict $grade_capacitance_share]
    || $grade_capacitance_share <= 0 || $grade_capacitance_share > 1} {
    stop input/share "constraints/grade.tcl gives no capacitance share between 0 and 1"
}
set share $grade_capacitance_share
unset grade_procs_only

# LIBERTY LIMITS
# Each pin's max_capacitance in fF, with a bus's limit standing for its bits and the library's default for an
# output without one, as the timer takes them.
proc read_limits {path role} {
    global limits
    set file [open $path]
    set unit 1000.0
    set stack {}
    set text ""
    set comment 0
    while {[gets $file line] >= 0} {
        if {$comment} {
            if {![regexp {\*/(.*)$} $line -> line]} continue
            set comment 0
        }
        regsub -all {/\*.*?\*/} $line {} line
        if {[regexp {^(.*?)/\*} $line -> line]} { set comment 1 }
        foreach token [regexp -all -inline {[{}]|[^{}]+} $line] {
            if {$token eq "\{"} {
                if {![regexp {(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*$} $text -> kind name]} { set kind other; set name "" }
                lappend stack [list $kind [string trim $name]]
                if {$kind eq "cell"} { dict set limits $role library [string trim $name] [file tail $path] }
                set text ""
                continue
            }
            if {$token eq "\}"} {
                set stack [lrange $stack 0 end-1]
                set text ""
                continue
            }
            set text $token
            foreach statement [split $token ";"] {
                if {[regexp -nocase {capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*(pf|ff)\s*\)} $statement -> value scale]} {
                    set unit [expr {$value * ([string tolower $scale] eq "pf" ? 1000.0 : 1.0)}]
                    continue
                }
                if {![regexp {^\s*(default_max_capacitance|max_capacitance)\s*:\s*"?([-0-9.eE+]+)"?\s*$} \
                    $statement -> attribute value]} continue
                set value [expr {$value * $unit}]
                lassign [lindex $stack end] kind name
                set cell ""
                foreach group $stack {
                    if {[lindex $group 0] eq "cell"} { set cell [lindex $group 1] }
                }
                if {$attribute eq "default_max_capacitance"} {
                    if {$kind eq "library"} { dict set limits $role default [file tail $path] $value }
                } elseif {$cell eq ""} {
                    continue
                } elseif {$kind in {bus bundle}} {
                    dict set limits $role cells $cell bus:$name $value
                } elseif {$kind eq "pin" && [regexp {^(.*)\[([0-9]+):([0-9]+)\]$} $name -> base from to]} {
                    for {set bit [expr {min($from, $to)}]} {$bit <= max($from, $to)} {incr bit} {
                        dict set limits $role cells $cell $base\[$bit\] $value
                    }
                } elseif {$kind eq "pin"} {
                    dict set limits $role cells $cell $name $value
                }
            }
        }
    }
    close $file
}

# A pin's limit from its own group, else its bus's, else its library's default, else "".
proc pin_limit {role cell pin} {
    global limits
    set limit ""
    if {[dict exists $limits $role cells $cell $pin]} {
        set limit [dict get $limits $role cells $cell $pin]
    } elseif {[regexp {^(.*)\[[0-9]+\]$} $pin -> base] && [dict exists $limits $role cells $cell bus:$base]} {
        set limit [dict get $limits $role cells $cell bus:$base]
    }
    if {$limit eq "" && [dict exists $limits $role library $cell]} {
        set library [dict get $limits $role library $cell]
        if {[dict exists $limits $role default $library]} { set limit [dict get $limits $role default $library] }
    }
    return $limit
}

# CORNERS
# Every corner that the wire scales name must be judged, each with its own kit Liberty.
set corners {}
set corner_names {}
foreach {corner role} $::env(CAPACITANCE_CORNERS) {
    lappend corners $role
    dict set corner_names $role $corner
}
set missing [lmap role [dict keys $::env(WIRE_CAP_SCALES)] { expr {$role in $corners ? [continue] : $role} }]
if {[llength $missing]} { stop input/corners "no corner given for [join $missing {, }]" }
define_corners {*}$corners

set limits {}
set blocks {}
foreach role $corners {
    set corner [dict get $corner_names $role]
    set kit [expr {[info exists ::env(KIT_LIBS_$corner)] ? $::env(KIT_LIBS_$corner) : ""}]
    if {![llength $kit]} { stop input/liberty "no kit Liberty for $corner" }
    set views [expr {[info exists ::env(BLOCK_LIBS_$corner)] ? $::env(BLOCK_LIBS_$corner) : ""}]
    foreach library [concat $kit $views] {
        need $library liberty
        read_liberty -corner $role $library
        read_limits $library $role
    }
    foreach library $views {
        dict for {cell file} [dict get $limits $role library] {
            if {$file eq [file tail $library]} { dict set blocks $role $cell 1 }
        }
    }
}

# A block's view gives its outputs the limits of its port buffers, from the graded copies. Such a limit is taken
# back to the kit's by the share and must then be one that a kit cell has at that corner, so that a view written
# without the share cannot pass.
proc view_kit_limit {role limit} {
    global limits blocks share
    set kit [expr {$limit / $share}]
    dict for {cell pins} [dict get $limits $role cells] {
        if {[dict exists $blocks $role $cell]} continue
        foreach value [dict values $pins] {
            if {abs($value - $kit) < 1e-3 * $kit} { return $kit }
        }
    }
    return ""
}

# DATABASE
need $::env(LEVEL_DB) database
read_db $::env(LEVEL_DB)
set block [ord::get_db_block]
set units [expr {double([$block getDefUnits])}]

# PARASITICS
# The routed wires are extracted as the flow extracts them, with a copy at each corner's capacitance scale.
source $::env(LAYOUT_HOOKS)
source flow/common/wires.tcl
file mkdir [file dirname $::env(CAPACITANCE_SPEF)]
if {[catch {extract_scaled $wire_scale $::env(CAPACITANCE_SPEF)} message]} {
    stop input/parasitics "no extraction of $::env(LEVEL_DB): $message"
}

# The SDC's loads on output ports count, as in sign-off.
foreach name {SIGNOFF_MODE SIGNOFF_CORNER SIGNOFF_ROLE} {
    set ::$name $::env($name)
}
set ::clock_tree_built 1
read_sdc $::env(SDC)

# DRIVERS
# Every output pin of a cell or a macro on a signal net. An input port has no Liberty limit, since its driver
# is outside the level, so its net is left out and counted.
set drivers {}
set input_ports 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set outputs {}
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] in {OUTPUT INOUT}} { lappend outputs $iterm }
        if {[$iterm getIoType] in {INPUT INOUT}} { incr loads }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] in {INPUT INOUT}} { incr input_ports }
        if {[$bterm getIoType] in {OUTPUT INOUT}} { incr loads }
    }
    foreach iterm $outputs {
        lappend drivers [list $iterm $net [expr {$loads + [llength $outputs] - 1}]]
    }
}

# LOADS
# Pins and wire from the timer at each corner. The pins take in the driver's own capacitance, which a block's view
# gives its outputs for the wire inside the block.
set total_violators 0
set report [expr {[info exists ::env(CAPACITANCE_REPORT)] && $::env(CAPACITANCE_REPORT) ne ""}]
if {$report} {
    file mkdir [file dirname $::env(CAPACITANCE_REPORT)]
    set rows [open $::env(CAPACITANCE_REPORT) w]
    puts $rows "corner pin cell load_fF pins_fF wire_fF limit_fF percent"
}
foreach role $corners {
    set corner [dict get $corner_names $role]
    set scene [sta::find_scene $role]
    set judged {}
    set unjudged {}
    set unannotated {}
    foreach entry $drivers {
        lassign $entry iterm net loads
        set inst [$iterm getInst]
        set cell [[$inst getMaster] getName]
        set pin_name [[$iterm getMTerm] getName]
        set pin [string map {\\ {}} "[$inst getName]/$pin_name"]
        set limit [pin_limit $role $cell $pin_name]
        if {$limit eq "" || $limit <= 0} {
            lappend unjudged "$pin ($cell): no limit"
            continue
        }
        if {[dict exists $blocks $role $cell]} {
            set view $limit
            set limit [view_kit_limit $role $view]
            if {$limit eq ""} {
                lappend unjudged [format "%s (%s): the view's %.2f fF is no kit limit times %g" $pin $cell $view $share]
                continue
            }
        }
        set timer_net [sta::db_net_to_sta $net]
        set pins [expr {1e15 * [$timer_net pin_capacitance $scene max]}]
        set wire [expr {1e15 * [$timer_net wire_capacitance $scene max]}]
        if {$loads && $wire <= 0} {
            lappend unannotated "$pin ([$net getName])"
            continue
        }
        set load [expr {$pins + $wire}]
        lassign [$inst getLocation] x y
        lappend judged [list [expr {100.0 * $load / $limit}] $pin $load $limit $pins $wire \
            [string map {\\ {}} [$net getName]] $cell [expr {$x / $units}] [expr {$y / $units}]]
    }

    set name capacitance/$level/$corner
    if {[llength $unjudged]} {
        result $name 0 "[llength $unjudged] drivers without a limit to judge by" [lrange [lsort $unjudged] 0 19]
        continue
    }
    if {[llength $unannotated]} {
        result $name 0 "[llength $unannotated] loaded nets without parasitics" [lrange [lsort $unannotated] 0 19]
        continue
    }
    if {![llength $judged]} {
        result $name 0 "no drivers"
        continue
    }

    set judged [lsort -real -decreasing -index 0 $judged]
    lassign [lindex $judged 0] percent pin load limit
    set violators {}
    foreach row $judged {
        lassign $row percent_row pin_row load_row limit_row pins wire net cell x y
        if {$load_row <= $share * $limit_row} break
        lappend violators [format "%s %.2f fF of %.2f fF (%.1f%%), pins %.2f fF, wire %.2f fF, net %s, %s at (%.2f, %.2f)" \
            $pin_row $load_row $limit_row $percent_row $pins $wire $net $cell $x $y]
    }
    incr total_violators [llength $violators]
    set detail [format "worst %s %.2f fF of %.2f fF (%.1f%%) over %d drivers" $pin $load $limit $percent [llength $judged]]
    if {[llength $violators]} { append detail ", [llength $violators] over [format %g [expr {100 * $share}]]%" }
    result $name [expr {![llength $violators]}] $detail $violators
    if {$report} {
        foreach row [lrange $judged 0 49] {
            lassign $row percent_row pin_row load_row limit_row pins wire net cell
            puts $rows [format "%s %s %s %.2f %.2f %.2f %.2f %.1f" $corner $pin_row $cell $load_row $pins $wire $limit_row $percent_row]
        }
    }
}
if {$report} { close $rows }

# VERDICT
puts "    $input_ports input ports skipped: driven from outside $level, no Liberty limit"
set shared [format %g [expr {100 * $share}]]
if {$failures} {
    puts "FAIL capacitance/$level $total_violators violators over $shared% of the Liberty limit,\
 $failures of [llength $corners] corners failed"
    exit 1
}
puts "PASS capacitance/$level every driver within $shared% of its Liberty limit at [llength $corners] corners"
exit 0
