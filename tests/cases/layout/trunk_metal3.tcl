foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(LEVEL_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDefUnits]

# A trunk net near the root gets the grade's rule and a wire of its own 40 um from the port toward the die's
# middle: 60 um up Metal4 at double width, then 30 um along Metal3, away from every pin.
set grade_procs_only 1
source constraints/grade.tcl
set rule [$block findNonDefaultRule grade_trunk]
if {$rule eq "NULL"} { set rule [$block findNonDefaultRule [grade_trunk_rule]] }
# A buffer beside the clock pin takes the port's net, which then only links two pins a few um apart and is pin
# access as a whole, so the wire goes on the first net past the buffers at the pin.
set net [[$block findBTerm $::env(TRUNK_CLOCK)] getNet]
while {[llength [$net getITerms]] == 1} {
    set load [[lindex [$net getITerms] 0] getInst]
    set outputs [lmap iterm [$load getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }]
    if {[llength $outputs] != 1 || [[lindex $outputs 0] getNet] eq "NULL"} break
    set net [[lindex $outputs 0] getNet]
}
puts "trunk_net [$net getName]"
$net setNonDefaultRule $rule
if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }

set pin [[$block findBTerm $::env(TRUNK_CLOCK)] getBBox]
set die [$block getDieArea]
set step [expr {[$pin xMin] > ([$die xMin] + [$die xMax]) / 2 ? -1 : 1}]
set x [expr {($step > 0 ? [$pin xMax] : [$pin xMin]) + $step * 40 * $units}]
set y [expr {[$pin yMin] + 10 * $units}]
set metal4 [$tech findLayer Metal4]
set metal3 [$tech findLayer Metal3]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $metal4 ROUTED [$rule getLayerRule $metal4]
$encoder addPoint $x $y
$encoder addPoint $x [expr {$y + 60 * $units}]
$encoder newPath $metal3 ROUTED
$encoder addPoint $x [expr {$y + 60 * $units}]
$encoder addPoint [expr {$x + $step * 30 * $units}] [expr {$y + 60 * $units}]
$encoder end

write_def $::env(CASE_DEF)
