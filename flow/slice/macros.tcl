source flow/common/open.tcl

# BANKS
# Bank 2p and 2p+1 belong to pipe p, which works in the west half for p = 0 and the east half for p = 1.
# Even banks sit along the north edge in R0 and odd ones along the south edge in MX, so the pins on each
# macro's bottom edge face the logic band.
set core [$block getCoreArea]
set halo $::env(MACRO_HALO)
set gap $::env(BANK_GAP)
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp {g_sram\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
        error "no bank number in [$inst getName]"
    }
    set width [microns [[$inst getMaster] getWidth]]
    set height [microns [[$inst getMaster] getHeight]]
    set x [expr {ceil(([microns [$core xMin]] + $halo + ($bank / 2) * ($width + $gap)) / 0.48) * 0.48}]
    if {$bank % 2 == 0} {
        set y [expr {[microns [$core yMax]] - $height}]
        set orientation R0
    } else {
        set y [microns [$core yMin]]
        set orientation MX
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM

    # Halo
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
        [expr {max([$box xMin] - [dbu $halo], [$core xMin])}] [expr {max([$box yMin] - [dbu $halo], [$core yMin])}] \
        [expr {min([$box xMax] + [dbu $halo], [$core xMax])}] [expr {min([$box yMax] + [dbu $halo], [$core yMax])}] \
        $inst
}

# ROWS
cut_rows -halo_width_x $halo -halo_width_y $halo

source flow/common/save.tcl
