foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(LEVEL_DEF)
set block [ord::get_db_block]
set units [$block getDefUnits]

# The notch's blockage loses 500 um of width and of height, which adds about 1.9 mm2 to the L.
set die [$block getDieArea]
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] != [$die xMax] || [$box yMax] != [$die yMax]} continue
    set corner [list [expr {[$box xMin] + 500 * $units}] [expr {[$box yMin] + 500 * $units}]]
    odb::dbBlockage_destroy $blockage
    odb::dbBlockage_create $block {*}$corner [$die xMax] [$die yMax]
}
write_def $::env(CASE_DEF)
