source flow/common/open.tcl

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails reach TopMetal1 straps upright and TopMetal2 straps across, whose shapes are the block's
# supply pins. The notch's obstructions keep every strap out of it.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(STRAP_TM1_WIDTH) -pitch $::env(STRAP_TM1_PITCH) -offset 13.6
add_pdn_stripe -grid core -layer TopMetal2 -width $::env(STRAP_TM2_WIDTH) -pitch $::env(STRAP_TM2_PITCH) -offset 10.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SLICES
# A slice brings its grid up to TopMetal1 supply pins, which the TopMetal2 straps join from above.
define_pdn_grid -name slices -macro -cells spc_slice -grid_over_boundary
add_pdn_connect -grid slices -layers {TopMetal1 TopMetal2}

# MEMORIES
# Each memory's Metal4 supply stripes (VDD!, VDDARRAY!, VSS!, 2.81 um wide) get a TopMetal1 strap of the same
# shape laid straight over them, joined by stacked vias, so Metal5 only lands the vias. The stripes' spacing
# changes in the middle of the macro, so the straps are copied from the pin shapes after the main grid rather
# than drawn at a pitch. Until then, obstructions keep the core's TopMetal1 straps off the memories.
set strap_layer [[ord::get_db_tech] findLayer TopMetal1]
set memories {}
foreach inst [$block getInsts] {
    if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} { lappend memories $inst }
}
set keep_off {}
foreach inst $memories {
    set box [$inst getBBox]
    lappend keep_off [odb::dbObstruction_create $block $strap_layer [expr {[$box xMin] - [dbu 2.0]}] \
        [expr {[$box yMin] - [dbu 2.0]}] [expr {[$box xMax] + [dbu 2.0]}] [expr {[$box yMax] + [dbu 2.0]}]]
}
pdngen

foreach obstruction $keep_off {
    odb::dbObstruction_destroy $obstruction
}
foreach inst $memories {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set wire [odb::dbSWire_create [$iterm getNet] ROUTED]
        foreach shape [$iterm getGeometries] {
            lassign $shape layer box
            if {[$layer getName] eq "Metal4"} {
                odb::dbSBox_create $wire $strap_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
            }
        }
    }
}
pdngen -reset
define_pdn_grid -name memory_straps -existing
add_pdn_connect -grid memory_straps -layers {Metal4 TopMetal1}
add_pdn_connect -grid memory_straps -layers {TopMetal1 TopMetal2}
pdngen

# CHECKS
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $::env(REPORTS)/grid_$net.rpt
}

source flow/common/save.tcl
