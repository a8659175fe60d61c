# The placed slice with bank 1 turned to R0, so its pins face the south edge instead of the logic band.
read_db $::env(STAGE_IN)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match {*g_sram?1?*} [string map {\\ {}} [$inst getName]]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setPlacementStatus FIRM
    }
}
write_db $::env(STAGE_OUT).odb
