source scripts/layout_open.tcl
proc mm2 {value} { expr {double($value) / $::units / $::units / 1e6} }

# NOTCH
# The placement blockage that reaches the die's north-east corner.
set die [$block getDieArea]
set notch {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} { set notch $box }
}
if {$notch eq ""} {
    puts "FAIL notch: no placement blockage at the die's north-east corner"
    exit 1
}

# L AREA
set box_area [expr {[$die dx] * [$die dy]}]
set notch_area [expr {[$notch dx] * [$notch dy]}]
set l_area [mm2 [expr {$box_area - $notch_area}]]
set limit $::env(DIE_PLAN_MM2)
puts [format "bounding_box_mm2 %.3f notch_mm2 %.3f l_area_mm2 %.3f" [mm2 $box_area] [mm2 $notch_area] $l_area]
if {$l_area > $limit} {
    puts [format "FAIL l_area: %.3f mm2 over the die plan's %.3f mm2" $l_area $limit]
    exit 1
}
puts [format "PASS l_area: %.3f mm2 within the die plan's %.3f mm2" $l_area $limit]
