# CLOCK FIGURES
# Register latencies are midway between the early and the late arrival, as sign-off takes them. Macros and
# clock gates are no registers here. Slew is the worst at any pin of the tree, register and bank pins too.
# With two corners loaded the latencies are those of the slow corner, since the pin's own figures would pair
# the slow late arrival with the fast early one.
proc clock_arrival {pin} {
    if {![llength $::corners]} {
        return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
    }
    with_output_to_variable text { report_arrival -scene slow -digits 6 $pin }
    if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no arrival of clk_core at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

proc clock_figures {file} {
    set registers {}
    set banks {}
    foreach pin [all_registers -clock clk_core -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_clock_gate]} continue
        set arrival [clock_arrival $pin]
        if {[get_property $cell is_memory]} {
            lappend banks [list [get_full_name $pin] $arrival]
        } else {
            lappend registers $arrival
        }
    }
    set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    set slew 0.0
    set slew_pin ""
    foreach pin [concat [all_registers -clock_pins] [get_pins -of_objects [get_cells -filter "is_clock_gate == 1" *]]] {
        if {![sta::is_clock $pin]} continue
        set value [get_property $pin slew_max]
        if {$value > $slew} { set slew $value; set slew_pin [get_full_name $pin] }
    }
    foreach inst [get_cells -filter "is_buffer == 1" *] {
        foreach pin [get_pins -of_objects $inst] {
            if {![sta::is_clock $pin]} continue
            set value [get_property $pin slew_max]
            if {$value > $slew} { set slew $value; set slew_pin [get_full_name $pin] }
        }
    }
    set report [open $file w]
    puts $report "registers [llength $registers]"
    puts $report "register_latency_mean_ns [format %.3f $mean]"
    puts $report "register_latency_min_ns [format %.3f [tcl::mathfunc::min {*}$registers]]"
    puts $report "register_latency_max_ns [format %.3f [tcl::mathfunc::max {*}$registers]]"
    puts $report "register_skew_ns [format %.3f [expr {[tcl::mathfunc::max {*}$registers] - [tcl::mathfunc::min {*}$registers]}]]"
    foreach bank $banks {
        lassign $bank name arrival
        puts $report "bank_lead_ns $name [format %.3f [expr {$mean - $arrival}]]"
    }
    puts $report "clock_slew_worst_ns [format %.3f $slew] $slew_pin"
    close $report
}
