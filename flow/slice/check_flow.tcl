# FLOW CHECK
# Holds the routed slice to what CI asks of every landing, from the reports and logs that the flow's own
# stages wrote: tclsh flow/slice/check_flow.tcl DESIGN REPORTS LOGS PENDING. A report or figure that is
# missing or can't be read fails.
lassign $argv design reports logs pending
set failed 0

proc verdict {name ok text} {
    global failed
    if {$ok} {
        puts "PASS $name $text"
    } else {
        puts "FAIL $name $text"
        set failed 1
    }
}

proc slurp {path} {
    if {![file readable $path]} { return -code error "missing $path" }
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

# A figure from a report of 'name value' lines.
proc figure {path name} {
    if {![regexp -line "^$name\\s+(\\S+)" [slurp $path] -> value] || ![string is double -strict $value]} {
        return -code error "no figure $name in $path"
    }
    return $value
}

proc check {name script} {
    if {[catch {uplevel 1 $script} message]} { verdict $name 0 $message }
}

# UNCONSTRAINED ENDPOINTS
# Unclocked register pins count unless they are spare flops' clocks, which their group's tie cell holds low.
check constrained {
    set text [slurp $reports/finish_check_setup.rpt]
    set tied [split [string trim [slurp $reports/finish_tied_clocks.rpt]] \n]
    set warnings {}
    foreach warning [lrange [split [regsub -all -line {^Warning:} $text \x01] \x01] 1 end] {
        set lines [split [string trim $warning] \n]
        set head [lindex $lines 0]
        if {[regexp {unclocked register/latch pins} $head]} {
            set open [lmap line [lrange $lines 1 end] { expr {[string trim $line] in $tied ? [continue] : [string trim $line]} }]
            if {![llength $open]} continue
            set head "[llength $open] unclocked register/latch pins other than tied spare clocks, [lindex $open 0] first"
        }
        lappend warnings "Warning: $head"
    }
    verdict constrained [expr {![llength $warnings]}] \
        [expr {[llength $warnings] ? [join $warnings "; "] : "check_setup is clean"}]
}

# CONSTRAINTS THAT MATCH NOTHING
check constraints {
    set text [slurp $logs/10_finish.log]
    set misses [regexp -all -inline -line {^\[WARNING STA-\d+\].*(?:not found|does nothing).*$} $text]
    verdict constraints [expr {![llength $misses]}] \
        [expr {[llength $misses] ? [join [lrange $misses 0 4] "; "] : "every constraint matches"}]
}

# MACROS
check macros {
    set count [figure $reports/finish_checks.rpt macros]
    set illegal [figure $reports/finish_checks.rpt illegal_macros]
    set placement [figure $reports/finish_checks.rpt placement_faults]
    verdict macros [expr {$count > 0 && $illegal == 0 && $placement == 0}] \
        "[format %.0f $illegal] of [format %.0f $count] macros illegal, [format %.0f $placement] lines of placement faults"
}

# SUPPLIES
check supplies {
    set count [figure $reports/finish_checks.rpt unconnected_supply_pins]
    verdict supplies [expr {$count == 0}] "[format %.0f $count] supply pins off the grid"
}

# UNROUTED NETS
check unrouted {
    set count [figure $reports/finish_checks.rpt unrouted_nets]
    verdict unrouted [expr {$count == 0}] "[format %.0f $count] nets without wires"
}

# ROUTER VIOLATIONS
check router {
    set count [figure $reports/finish_checks.rpt router_violations]
    set routed [figure $reports/route_summary.rpt router_violations]
    verdict router [expr {$count == 0 && $routed == 0}] \
        "[format %.0f $routed] after detailed routing, [format %.0f $count] on the final database"
}

# SLACK
# Negative slack passes only while signoff/pending holds a slack row for the design.
check slack {
    set setup [figure $reports/finish_summary.rpt wns]
    set hold [figure $reports/finish_summary.rpt hold_wns]
    set listed [regexp -line "^$design:slack(:\\S*)?\\s" [slurp $pending]]
    set text "setup $setup ns, hold $hold ns, the worst of the final stage's corners"
    if {$setup < 0 || $hold < 0} {
        verdict slack $listed "$text, [expr {$listed ? "listed" : "not listed"} ] in pending"
    } else {
        verdict slack 1 $text
    }
}

exit $failed
