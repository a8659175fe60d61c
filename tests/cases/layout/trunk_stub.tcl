foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(LEVEL_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDefUnits]

# A trunk net near the root gets the grade's rule and a wire of its own 40 um from the port toward the die's
# middle: 60 um up Metal4 and 40 um along Metal5 at double width, with two single-width Metal5 stubs.
# One is 35 nm long at the wide wire's start, inside its end, as the router leaves them at vias. The other runs
# 2 um on past the wide wire's far end.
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
set top [expr {$y + 60 * $units}]
set far [expr {$x + $step * 40 * $units}]
set metal4 [$tech findLayer Metal4]
set metal5 [$tech findLayer Metal5]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $metal4 ROUTED [$rule getLayerRule $metal4]
$encoder addPoint $x $y
$encoder addPoint $x $top
$encoder newPath $metal5 ROUTED [$rule getLayerRule $metal5]
$encoder addPoint $x $top
$encoder addPoint $far $top
$encoder newPath $metal5 ROUTED
$encoder addPoint $x $top
$encoder addPoint [expr {$x + $step * 35}] $top
$encoder newPath $metal5 ROUTED
$encoder addPoint $far $top
$encoder addPoint [expr {$far + $step * 2 * $units}] $top
$encoder end

puts "stub_start [format %.3f [expr {double(min($x, $x + $step * 35)) / $units - 0.1}]]"
puts "stub_far [format %.3f [expr {double(min($far, $far + $step * 2 * $units)) / $units - 0.1}]]"
write_def $::env(CASE_DEF)
