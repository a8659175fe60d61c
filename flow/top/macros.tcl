source flow/common/open.tcl

proc box {inst} {
    set box [$inst getBBox]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { microns $value }
}

# REGION T
lassign [box [$block findInst u_slice0]] - top_y0 top_x0 top_y1
lassign [box [$block findInst u_slice1]] top_x1

# MEMORIES
# Found by master and by the unit that holds them, in name order.
proc memories {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match RM_IHPSG13_* [[$inst getMaster] getName]] && [string match $pattern [$inst getName]]} {
            lappend found [list [$inst getName] $inst]
        }
    }
    if {![llength $found]} { error "no memory matches $pattern" }
    lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }
}
lassign [memories u_equalizer.*] noise0 noise1
set kernels [memories u_kernel_store.*]
set state [memories u_detector.*]

# The memories stand in one column with a channel of rows on either side, since no upright layer crosses a memory
# and every upright wire of T runs in those channels. The column's west halo lines up with the east edge of the
# notch-side channel, so the wires between T and the legs to S2 and S3 run straight on down the west channel,
# beside S0's pins. The east channel, which takes S1's pins, gets the rest of T's width. Their pins face the
# logic: noise bank 0 down and noise bank 1 up onto the equalizer between them, the kernel store down onto the
# sequencer, and the detector state up from the south edge.
source flow/top/outline.tcl
set notch_x [microns [lindex [dict get [level_outline $block] notch] 0]]
set halo $::env(MACRO_HALO)
set memory_height [microns [[$noise0 getMaster] getHeight]]
set free [expr {($top_y1 - $top_y0) - 4 * $memory_height - 3 * $halo}]
set equalizer_band [expr {$::env(EQUALIZER_SHARE) * $free}]
set column_width [microns [[$noise0 getMaster] getWidth]]
set east [expr {$notch_x + $halo + $column_width}]
set east_channel [expr {$top_x1 - $east - $halo}]
if {$east_channel < $::env(EAST_CHANNEL_MIN)} {
    error "macros: the east channel is [format %.2f $east_channel] um, under $::env(EAST_CHANNEL_MIN) um"
}
proc place_east {inst east y orient} {
    set width [microns [[$inst getMaster] getWidth]]
    place_macro -macro_name [$inst getName] -location [list [expr {$east - $width}] $y] -orientation $orient
    $inst setPlacementStatus FIRM
}
set y [expr {$top_y1 - $halo - $memory_height}]
place_east $noise0 $east $y R0
set y [expr {$y - $equalizer_band - $memory_height}]
place_east $noise1 $east $y MX
place_east $kernels $east [expr {$y - $halo - $memory_height}] R0
place_east $state $east [expr {$top_y0 + $halo}] MX

# HALOS
# Rows stop a halo short of each memory, but only one site short of a slice, so the channels between slices
# keep theirs. The rows that touch a slice's north or south edge go too, since their rails would lie half on the
# slice.
cut_rows -halo_width_x 0.48 -halo_width_y 0.5 -row_min_width 10.0
set site_width [[lindex [$block getRows] 0] getSpacing]
foreach inst [list $noise0 $noise1 $kernels $state] {
    lassign [lmap value [box $inst] sign {-1 -1 1 1} { dbu [expr {$value + $sign * $halo}] }] x0 y0 x1 y1
    foreach row [$block getRows] {
        set span [$row getBBox]
        if {[$span yMax] <= $y0 || [$span yMin] >= $y1 || [$span xMax] <= $x0 || [$span xMin] >= $x1} continue
        lassign [$row getOrigin] origin_x origin_y
        set name [$row getName]
        set site [$row getSite]
        set orient [$row getOrient]
        set west [expr {($x0 - $origin_x) / $site_width}]
        set east_x [expr {$origin_x + int(ceil(double($x1 - $origin_x) / $site_width)) * $site_width}]
        set east [expr {([$span xMax] - $east_x) / $site_width}]
        odb::dbRow_destroy $row
        if {$west * $site_width >= [dbu 10.0]} {
            odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $west $site_width
        }
        if {$east * $site_width >= [dbu 10.0]} {
            odb::dbRow_create $block ${name}_east $site $east_x $origin_y $orient HORIZONTAL $east $site_width
        }
    }
}

# REPORT
set report [open $::env(REPORTS)/macros.rpt w]
puts $report [format "channels_um west %.2f east %.2f" [expr {$notch_x - $top_x0}] $east_channel]
foreach inst [list $noise0 $noise1 $kernels $state] {
    puts $report [format "%-40s %-3s %.2f %.2f" [$inst getName] [$inst getOrient] {*}[lrange [box $inst] 0 1]]
}
close $report

source flow/common/save.tcl
