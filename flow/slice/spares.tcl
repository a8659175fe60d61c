source flow/common/open.tcl
source flow/common/spares.tcl

# REGION
# The logic band between the banks holds every row of the slice.
set x0 {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x0 eq ""} {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    }
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
}

# KEEP-OUTS
# The clock port's buffer stands 8 um inside the pin, where the trunk leaves the edge.
set pin [[$block findBTerm clk_core] getBBox]
set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
set keepouts [list [list [expr {[$pin xMin] - [dbu 40.0]}] [expr {$pin_y - [dbu 15.0]}] [$pin xMax] [expr {$pin_y + [dbu 15.0]}]]]

set groups [place_spares [list [list $x0 $y0 $x1 $y1]] $keepouts]
global_connect

# REPORT
set report [open $::env(REPORTS)/spares.rpt w]
puts $report "spare_groups $groups"
puts $report "spare_misses [llength $spare_misses]"
close $report

source flow/common/save.tcl
