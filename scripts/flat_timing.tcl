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
    result $check/$scene [expr {$worst >= 0}] "worst [format %.3f $worst] ns"
    foreach line [split $failing \n] {
        if {[string match *VIOLATED* $line]} { puts "    [string trim $line]" }
    }
    report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} \
        -digits 3 >> $report
}

finish
