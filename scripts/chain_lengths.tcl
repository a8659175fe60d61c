proc chains {file key} {
    set channel [open $file]
    set lengths {}
    foreach line [split [read $channel] "\n"] {
        if {[regexp "^chain (\[0-9\]+) .*\\m$key (\[0-9\]+)" $line -> chain count]} {
            dict set lengths $chain $count
        }
    }
    close $channel
    if {![dict size $lengths]} {
        puts stderr "chain_lengths: no chains in $file"
        exit 1
    }
    return $lengths
}

# LENGTHS
# At the top, chain k is the top's own segment followed by chain k of every slice.
if {[llength $argv] != 1 && [llength $argv] != 3} {
    puts stderr "usage: tclsh scripts/chain_lengths.tcl SLICE_REPORT \[TOP_REPORT SLICES\]"
    exit 1
}
lassign $argv slice_report top_report slices
set lengths [chains $slice_report flops]
if {$top_report ne ""} {
    set segments [chains $top_report top_flops]
    if {[lsort [dict keys $segments]] ne [lsort [dict keys $lengths]]} {
        puts stderr "chain_lengths: the top and the slice have different chains"
        exit 1
    }
    dict for {chain count} $lengths {
        dict set lengths $chain [expr {[dict get $segments $chain] + $slices * $count}]
    }
}

# PLUSARGS AND FLOP COUNT
set total 0
set plusargs {}
foreach chain [lsort -integer [dict keys $lengths]] {
    lappend plusargs "+length$chain=[dict get $lengths $chain]"
    incr total [dict get $lengths $chain]
}
puts [join $plusargs]
puts $total
