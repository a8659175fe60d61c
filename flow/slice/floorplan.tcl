source flow/common/open.tcl
proc snap {value step} { expr {ceil($value / $step - 1e-6) * $step} }

# CELL AREA
# Flops are counted at the area of their scan twins, which replace them before the grid.
set cell_area 0.0
set synthesized_area 0.0
set buffers 0
set banks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend banks $inst
        continue
    }
    set synthesized_area [expr {$synthesized_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[string match sg13g2_buf_* [$master getName]]} { incr buffers }
    if {[regsub {^sg13g2_dfrbp} [$master getName] sg13g2_sdfrbp twin]} {
        set master [$db findMaster $twin]
    }
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# OUTLINE
# Two banks side by side span the width, with their halos as the side margins and the gap between them. The
# logic band between the north and south rows of banks is as high as the utilization asks for.
foreach library [$db getLibs] {
    if {[set site [$library findSite CoreSite]] ne "NULL"} break
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set bank [[lindex $banks 0] getMaster]
set bank_width [microns [$bank getWidth]]
set bank_height [microns [$bank getHeight]]
set halo $::env(MACRO_HALO)
set gap $::env(BANK_GAP)
set margin_x [snap $::env(CORE_MARGIN) $site_width]
set margin_y [snap $::env(CORE_MARGIN) $row_height]

set core_width [snap [expr {2 * $bank_width + $gap + 2 * $halo}] $site_width]
set band_height [snap [expr {$cell_area / $::env(UTILIZATION) / $core_width}] $row_height]
set core_height [snap [expr {2 * ($bank_height + $halo) + $band_height}] $row_height]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

initialize_floorplan -site [$site getName] \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# TRACKS
# Metal1 to Metal5 follow the site width and the row height, so every cell pin lies on a track.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# LAYERS
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# REPORT
set free_area [expr {$core_width * ($core_height - 2 * ($bank_height + $halo))}]
set report [open $::env(REPORTS)/floorplan.rpt w]
set cells [expr {[llength [$block getInsts]] - [llength $banks]}]
puts $report "synthesized_cells $cells"
puts $report "synthesized_cells_without_buffers [expr {$cells - $buffers}]"
puts $report "synthesized_cell_area_um2 [format %.0f $synthesized_area]"
puts $report "macros [llength $banks]"
puts $report "die_um [format %.2f $die_width] x [format %.2f $die_height]"
puts $report "core_um [format %.2f $core_width] x [format %.2f $core_height]"
puts $report "band_um [format %.2f $band_height]"
puts $report "cell_area_with_scan_um2 [format %.0f $cell_area]"
puts $report "free_area_um2 [format %.0f $free_area]"
puts $report "utilization [format %.3f [expr {$cell_area / $free_area}]]"
close $report

source flow/common/save.tcl
