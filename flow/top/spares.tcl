source flow/common/open.tcl
source flow/common/spares.tcl
source flow/top/outline.tcl

# REGIONS
# T, the leg beside the notch that leads to S2 and S3, and the channels between S0 and S2 and between S2 and S3.
lassign [box_corners [[$block findInst u_slice0] getBBox]] - top_y0 top_x0 top_y1
lassign [box_corners [[$block findInst u_slice1] getBBox]] top_x1
lassign [box_corners [[$block findInst u_slice2] getBBox]] - slice2_y0 - slice2_y1
lassign [box_corners [[$block findInst u_slice3] getBBox]] - slice3_y0
set outline [level_outline $block]
lassign [dict get $outline die] die_x0 - - die_y1
set notch_x [lindex [dict get $outline notch] 0]
set regions [list \
    [list $top_x0 $top_y0 $top_x1 $top_y1] \
    [list $top_x0 $top_y1 $notch_x $die_y1] \
    [list $die_x0 $top_y1 $top_x0 $slice2_y0] \
    [list $die_x0 $slice2_y1 $top_x0 $slice3_y0]]

# KEEP-OUTS
# The clock trunk and the control clock's repeaters run along the channel between S0 and S2 at its middle, the
# legs up T's west edge, and the roots stand by the tap at T's north-west corner.
set channel_y [expr {($top_y1 + $slice2_y0) / 2}]
set tap_x [expr {$top_x0 + [dbu $::env(TAP_OFFSET)]}]
set leg_x [expr {$top_x0 + [dbu $::env(LEG_OFFSET)]}]
set keepouts [list \
    [list $die_x0 [expr {$channel_y - [dbu 15.0]}] [expr {$tap_x + [dbu 30.0]}] [expr {$channel_y + [dbu 10.0]}]] \
    [list [expr {$leg_x - [dbu 10.0]}] $top_y0 [expr {$leg_x + [dbu 20.0]}] $die_y1] \
    [list $top_x0 [expr {$top_y1 - [dbu 20.0]}] [expr {$tap_x + [dbu 30.0]}] $top_y1]]

set groups [place_spares $regions $keepouts]

# METAL REVISION
# Each bit's two tie cells stand side by side in one run of T's row nearest the register port's pins, fixed and
# kept with their nets, so that a change of metal and vias alone moves a bit from one cell to the other.
set revision [lsort -dictionary [lmap inst [$block getInsts] {
    expr {[string match u_reg_core.u_revision.* [$inst getName]] ? $inst : [continue]}
}]]
if {[llength $revision] != 16} { error "spares: [llength $revision] revision tie cells, not 16" }
set ports [lmap port [$block getBTerms] { expr {[string match reg_* [$port getName]] ? $port : [continue]} }]
set x [expr {[tcl::mathop::+ {*}[lmap port $ports { lindex [$port getFirstPinLocation] 1 }]] / [llength $ports]}]
set y [expr {[tcl::mathop::+ {*}[lmap port $ports { lindex [$port getFirstPinLocation] 2 }]] / [llength $ports]}]
set width [expr {[tcl::mathop::+ {*}[lmap inst $revision { [$inst getMaster] getWidth }]] + 2 * $site_width}]
lassign [nearest_place [free_runs [taken_boxes $keepouts]] $x $y $width] row left
set x [expr {$left + $site_width}]
foreach inst $revision {
    $inst setOrient [$row getOrient]
    $inst setLocation $x [lindex [$row getOrigin] 1]
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    [[$inst getFirstOutput] getNet] setDoNotTouch 1
    incr x [[$inst getMaster] getWidth]
}

global_connect

# REPORT
set report [open $::env(REPORTS)/spares.rpt w]
puts $report "spare_groups $groups"
puts $report "spare_misses [llength $spare_misses]"
puts $report [format "revision_run %.2f %.2f" [microns [lindex [[lindex $revision 0] getLocation] 0]] [microns [lindex [[lindex $revision 0] getLocation] 1]]]
close $report

source flow/common/save.tcl
