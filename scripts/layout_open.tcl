# The routed DEF of one level with its LEFs. A missing input fails the check that sources this.
proc missing {what file} {
    puts "FAIL input/$what missing: '$file'"
    exit 1
}

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    if {![file isfile $lef]} { missing lef $lef }
    read_lef $lef
}
if {![file isfile $::env(LEVEL_DEF)]} { missing def $::env(LEVEL_DEF) }
read_def $::env(LEVEL_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDefUnits]
