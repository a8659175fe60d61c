source scripts/flat_open.tcl

set scene "$::env(SIGNOFF_MODE)/$::env(SIGNOFF_CORNER)"
set report [file join $::env(REPORTS) flat_timing_$::env(SIGNOFF_MODE)_$::env(SIGNOFF_CORNER).rpt]
file mkdir $::env(REPORTS)
file delete $report

# SLACK
# Every path group counts, those within a slice and across its boundary as well as the top's own.
foreach {side check} {max setup min hold} {
    set worst [worst_slack -$side]
    with_output_to_variable failing {
        report_checks -path_delay $side -slack_max 0 -format end -group_path_count 10 -sort_by_slack
    }
    set detail "worst [format %.3f $worst] ns"
    # A latch that borrows ends its path at zero slack; the worst of the other paths is given beside it.
    if {$side eq "max" && $worst >= 0} {
        set others [lmap path [find_timing_paths -path_delay max -slack_min 0.0005 -group_path_count 1 -sort_by_slack] {
            $path slack }]
        if {[llength $others]} {
            append detail ", [sta::format_time [tcl::mathfunc::min {*}$others] 3] ns past borrowing latches"
        }
    }
    result $check/$scene [expr {$worst >= 0}] $detail
    foreach line [split $failing \n] {
        if {[string match *VIOLATED* $line]} { puts "    [string trim $line]" }
    }
    report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} \
        -digits 3 >> $report
}

finish
