# The placed top with the kernel store turned from R0 to MX in its place, so its pins face away from the
# sequencer.
read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set turned 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match {*u_kernel_store*} [$inst getName]]} {
        set box [$inst getBBox]
        set x [$box xMin]
        set y [$box yMin]
        $inst setPlacementStatus PLACED
        $inst setOrient MX
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        puts "turned_memory: [$inst getName] [$inst getOrient] at $x $y"
        incr turned
    }
}
if {$turned != 1} { error "turned_memory: $turned kernel store memories found" }
write_db $::env(STAGE_OUT).odb
