source flow/common/open.tcl
proc snap {value step} { expr {ceil($value / $step - 1e-6) * $step} }

# TOP AREA
# Flops are counted at the area of their scan twins, which replace them before the grid. Memories count with
# their halos.
set cell_area 0.0
set memory_area 0.0
set halo $::env(MACRO_HALO)
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "spc_slice"} continue
    if {[$master isBlock]} {
        set memory_area [expr {$memory_area + ([microns [$master getWidth]] + 2 * $halo) * ([microns [$master getHeight]] + 2 * $halo)}]
        continue
    }
    if {[regsub {^sg13g2_dfrbp} [$master getName] sg13g2_sdfrbp twin]} {
        set master [$db findMaster $twin]
    }
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# OUTLINE
# The south arm holds S0, T and S1 side by side. T spans the slice height and is as wide as the utilization
# asks. The west arm stacks S2 and S3 over S0, and the notch-side channel runs up along their east edges.
foreach library [$db getLibs] {
    if {[set site [$library findSite CoreSite]] ne "NULL"} break
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set slice [$db findMaster spc_slice]
set slice_width [microns [$slice getWidth]]
set slice_height [microns [$slice getHeight]]
# The width is rounded down to a site, so that utilization is never under the target.
set sized_width [expr {floor(($cell_area / $::env(UTILIZATION) + $memory_area) / $slice_height / $site_width + 1e-6) * $site_width}]
set top_width $sized_width

# A released outline can be kept as long as it leaves T at or above the target: the chip's floorplan takes it.
if {[info exists ::env(TOP_WIDTH)]} {
    if {$::env(TOP_WIDTH) > $sized_width + 1e-6} {
        error "floorplan: T's kept width of $::env(TOP_WIDTH) um is over [format %.2f $sized_width] um, under the target utilization"
    }
    set top_width $::env(TOP_WIDTH)
}
set top_utilization [expr {$cell_area / ($top_width * $slice_height - $memory_area)}]

set margin_x [snap $::env(DIE_MARGIN) $site_width]
set margin_y [snap $::env(DIE_MARGIN) $row_height]
set slice_x $margin_x
set slice0_y $margin_y
set slice2_y [expr {floor(($slice0_y + $slice_height + $::env(CHANNEL)) / $row_height) * $row_height}]
set slice3_y [expr {2 * $slice2_y - $slice0_y}]
set top_x [snap [expr {$slice_x + $slice_width}] $site_width]
set slice1_x [expr {$top_x + $top_width}]
set die_width [snap [expr {$slice1_x + $slice_width + $margin_x}] $site_width]
set die_height [snap [expr {$slice3_y + $slice_height + $margin_y}] $row_height]
set notch_x [snap [expr {$slice_x + $slice_width + $::env(NOTCH_CHANNEL)}] $site_width]
set notch_y [snap [expr {$slice0_y + $slice_height + $margin_y}] $row_height]

initialize_floorplan -site [$site getName] \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]

# TRACKS
# Metal1 to Metal5 follow the site width and the row height, so every cell pin lies on a track.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# SLICES
place_macro -macro_name u_slice0 -location [list $slice_x $slice0_y] -orientation R0 -exact
place_macro -macro_name u_slice2 -location [list $slice_x $slice2_y] -orientation R0 -exact
place_macro -macro_name u_slice3 -location [list $slice_x $slice3_y] -orientation R0 -exact
place_macro -macro_name u_slice1 -location [list $slice1_x $slice0_y] -orientation MY -exact
foreach name {u_slice0 u_slice1 u_slice2 u_slice3} {
    [$block findInst $name] setPlacementStatus FIRM
}

# NOTCH
# The notch belongs to the chip's FFT memories. It gets no rows, a hard placement blockage and an obstruction
# on every metal, and rows keep one die margin from its edges.
set keep_x [dbu [expr {$notch_x - $margin_x}]]
set keep_y [dbu [expr {$notch_y - $margin_y}]]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $keep_y || [$box xMax] <= $keep_x} continue
    set sites [expr {($keep_x - [$box xMin]) / [$site getWidth]}]
    lassign [$row getOrigin] origin_x origin_y
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $origin_x $origin_y $orient HORIZONTAL $sites [$site getWidth]
}
set notch [list [dbu $notch_x] [dbu $notch_y] [dbu $die_width] [dbu $die_height]]
odb::dbBlockage_create $block {*}$notch
foreach layer [[$db getTech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        odb::dbObstruction_create $block $layer {*}$notch
    }
}

# REPORT
set bounding_area [expr {$die_width * $die_height / 1e6}]
set notch_area [expr {($die_width - $notch_x) * ($die_height - $notch_y) / 1e6}]
set report [open $::env(REPORTS)/floorplan.rpt w]
puts $report "die_um [format %.2f $die_width] x [format %.2f $die_height]"
puts $report "bounding_box_mm2 [format %.3f $bounding_area]"
puts $report "notch_um [format %.2f [expr {$die_width - $notch_x}]] x [format %.2f [expr {$die_height - $notch_y}]] from [format %.2f $notch_x] [format %.2f $notch_y]"
puts $report "l_area_mm2 [format %.3f [expr {$bounding_area - $notch_area}]] die_plan_mm2 7.000"
puts $report "slice_um [format %.2f $slice_width] x [format %.2f $slice_height]"
puts $report "top_region_um [format %.2f $top_width] x [format %.2f $slice_height]"
puts $report "top_region_utilization [format %.3f $top_utilization] width_at_target_um [format %.2f $sized_width]"
puts $report "cell_area_with_scan_um2 [format %.0f $cell_area]"
puts $report "memory_area_with_halos_um2 [format %.0f $memory_area]"
puts $report "channel_between_slices_um [format %.2f [expr {$slice2_y - $slice0_y - $slice_height}]]"
puts $report "notch_channel_um [format %.2f [expr {$notch_x - $slice_x - $slice_width}]]"
close $report

source flow/common/save.tcl
