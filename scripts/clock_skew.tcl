source scripts/flat_open.tcl

set clock $::env(SKEW_CLOCK)
set limit $::env(SKEW_LIMIT)
set scene "$::env(SIGNOFF_MODE)/$::env(SIGNOFF_CORNER)"

# SINKS
# A sink is the clock pin of a register or a memory. Clock gates drive a clock themselves and are no sinks.
# Each sink's time is the late arrival of the clock's rising edge, through either sense of the tree.
set registers {}
set macros {}
set pattern "\\($clock \\^\\) r (\\S+) f (\\S+)"
foreach pin [all_registers -clock_pins] {
    set cell [$pin instance]
    set gate 0
    foreach out [get_pins -of_objects $cell -filter "direction == output"] {
        if {[sta::is_clock $out]} { set gate 1 }
    }
    if {$gate} continue
    with_output_to_variable text { report_arrival -digits 6 $pin }
    if {![regexp $pattern $text -> rise fall]} continue
    set late {}
    foreach pair [list $rise $fall] {
        set value [lindex [split $pair :] 1]
        if {[string is double -strict $value]} { lappend late $value }
    }
    if {![llength $late]} continue
    set time [tcl::mathfunc::max {*}$late]
    if {[get_property $cell is_memory]} {
        lappend macros [list $time [get_full_name $pin]]
    } else {
        lappend registers [list $time [get_full_name $pin]]
    }
}
if {![llength $registers] || ![llength $macros]} {
    result skew/$scene 0 "found [llength $registers] register and [llength $macros] memory sinks of $clock"
    finish
}

# SKEW
set registers [lsort -real -index 0 $registers]
set macros [lsort -real -index 0 $macros]
set all [lsort -real -index 0 [concat $registers $macros]]
proc spread {sinks} { expr {[lindex $sinks end 0] - [lindex $sinks 0 0]} }
set total [spread $all]
set register_skew [spread $registers]
set macro_part [expr {$total - $register_skew}]

result skew/$scene [expr {$total <= $limit}] \
    "[format %.3f $total] ns over [llength $all] sinks of $clock (at most $limit)"
puts [format "    registers %.3f ns over %d sinks (budget %s)" $register_skew [llength $registers] $::env(SKEW_REGISTERS)]
puts [format "    memories add %.3f ns, their clocks %.3f to %.3f ns against the registers' %.3f to %.3f ns (budget %s)" \
    $macro_part [lindex $macros 0 0] [lindex $macros end 0] [lindex $registers 0 0] [lindex $registers end 0] $::env(SKEW_MACROS)]
foreach sink [lrange $all 0 2] { puts [format "    earliest %.3f %s" {*}$sink] }
foreach sink [lrange $all end-2 end] { puts [format "    latest %.3f %s" {*}$sink] }

finish
