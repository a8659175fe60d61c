source scripts/flat_open.tcl

set limit $::env(CLOCK_SLEW_LIMIT)
set scene "$::env(SIGNOFF_MODE)/$::env(SIGNOFF_CORNER)"

# CLOCK PINS
# Every leaf pin that the timer counts in a clock network: the tree's buffers and inverters, the gates and muxes
# on both sides, and the clock pins of registers and memories, in every level.
set pins {}
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} continue
    foreach pin [get_pins -of_objects $cell] {
        if {[sta::is_clock $pin]} { lappend pins $pin }
    }
}

# SLEW
set over {}
set worst 0.0
set worst_pin ""
foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
        result slew/$scene 0 "no slew at [get_full_name $pin]"
        finish
    }
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
    if {$slew > $limit} { lappend over [list $slew [get_full_name $pin]] }
}
result slew/$scene [expr {[llength $pins] > 0 && ![llength $over]}] \
    "[llength $over] of [llength $pins] clock pins over $limit ns, worst [format %.3f $worst] ns at $worst_pin"
foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 9] {
    puts [format "    %.3f %s" {*}$entry]
}

finish
