# The placed top with frame_valid moved off the notch onto the die's east edge, below the notch, on its own
# layer and as far inside the outline as the pin placer leaves pins.
read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set die [$block getDieArea]
set notch_y ""
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} { set notch_y [$box yMin] }
}
if {$notch_y eq ""} { error "moved_frame_pin: no notch in $::env(STAGE_IN)" }

set term [$block findBTerm frame_valid]
set pin [lindex [$term getBPins] 0]
set shape [lindex [$pin getBoxes] 0]
set layer [$shape getTechLayer]
set length [expr {max([$shape dx], [$shape dy])}]
set width [expr {min([$shape dx], [$shape dy])}]
set inset [expr {$notch_y - [$shape yMax]}]
odb::dbBPin_destroy $pin

set x1 [expr {[$die xMax] - $inset}]
set y [expr {$notch_y / 2}]
set pin [odb::dbBPin_create $term]
odb::dbBox_create $pin $layer [expr {$x1 - $length}] [expr {$y - $width / 2}] $x1 [expr {$y + $width / 2}]
$pin setPlacementStatus PLACED
puts "moved_frame_pin: frame_valid on [$layer getName] at the east edge, y [expr {$y / double([$block getDefUnits])}] um"
write_db $::env(STAGE_OUT).odb
