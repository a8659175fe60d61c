read_db $::env(LEVEL_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDefUnits]
source flow/common/trunks.tcl

# Two trunk nets each get one Metal5 segment of at least 10 um, away from their pins, written again without the
# rule, as the router writes a taper. Beside the second a Metal5 obstruction stands 0.3 um from the tapered wire,
# where the rule's width would come within 0.2 um of it. The route's widening must widen the first, leave the
# second with no room, and the trunk check must then fail on the second alone.
set metal5 [$tech findLayer Metal5]
set access [expr {round($::env(TRUNK_ACCESS) * $units)}]
set chosen {}
foreach net [trunk_nets] {
    set pins [concat [lmap iterm [$net getITerms] { box_of [$iterm getBBox] }] \
        [lmap bterm [$net getBTerms] { box_of [$bterm getBBox] }]]
    set index 0
    foreach path [wire_paths $net] {
        lassign $path layer type rule steps
        if {$layer eq $metal5 && $rule ne "NULL" && [llength $steps] == 2
                && [lindex $steps 0 0] eq "POINT" && [lindex $steps 1 0] eq "POINT"} {
            lassign [lindex $steps 0] - x0 y0
            lassign [lindex $steps 1] - x1 y1
            set box [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
            if {abs($x1 - $x0) + abs($y1 - $y0) >= 10 * $units && ![grade_trunk_pin_access $pins $box $access]} {
                lappend chosen [list $net $index $x0 $y0 $x1 $y1]
                break
            }
        }
        incr index
    }
    if {[llength $chosen] == 2} break
}
if {[llength $chosen] != 2} { error "no two trunk nets with a long Metal5 segment away from their pins" }

proc taper {net index} {
    set paths [wire_paths $net]
    lset paths $index 2 NULL
    write_wire $net $paths
}

foreach entry $chosen {
    lassign $entry net index
    taper $net $index
}
lassign [lindex $chosen 1] net index x0 y0 x1 y1
set half [expr {[$metal5 getWidth] / 2}]
set gap [expr {round(0.3 * $units)}]
if {$y0 == $y1} {
    set mid [expr {($x0 + $x1) / 2}]
    set obstruction [list [expr {$mid - $units}] [expr {$y0 + $half + $gap}] [expr {$mid + $units}] [expr {$y0 + $half + $gap + $units}]]
} else {
    set mid [expr {($y0 + $y1) / 2}]
    set obstruction [list [expr {$x0 + $half + $gap}] [expr {$mid - $units}] [expr {$x0 + $half + $gap + $units}] [expr {$mid + $units}]]
}
odb::dbObstruction_create $block $metal5 {*}$obstruction
puts "tapered [[lindex $chosen 0 0] getName]"
puts "blocked [$net getName]"

set report [open $::env(CASE_REPORT) w]
puts "widen: [widen_narrow_trunks [string map {- " "} $::env(TRUNK_LAYERS)] $::env(TRUNK_ACCESS) $report]"
close $report
write_def $::env(CASE_DEF)
