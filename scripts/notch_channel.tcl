source flow/common/open.tcl

proc box {object} {
    set box [$object getBBox]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { microns $value }
}

# CHANNEL
# The notch-side channel runs from S2's east edge to the notch, and its mouth is the line level with S2's
# south edge. Every wire between T and S2 or S3 passes that mouth.
lassign [box [$block findInst u_slice2]] - mouth_y channel_x0
set channel_x1 ""
foreach obstruction [$block getObstructions] {
    lassign [box $obstruction] x0 y0
    if {$y0 > $mouth_y - 100 && ($channel_x1 eq "" || $x0 < $channel_x1)} { set channel_x1 $x0 }
}
if {$channel_x1 eq ""} { error "notch_channel: no notch obstruction found" }
set width [expr {$channel_x1 - $channel_x0}]

# WIRES
# A signal net crosses the mouth when it has pins on both sides of it, counted by the slice pin or port it
# serves.
set line [dbu $mouth_y]
set groups {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set above 0
    set below 0
    set group ""
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set center [[$iterm getInst] getBBox]
            set y [expr {([$center yMin] + [$center yMax]) / 2}]
        }
        if {$y >= $line} { incr above } else { incr below }
        if {[string match u_slice* [[$iterm getInst] getName]]} {
            set group [lindex [split [[$iterm getMTerm] getName] "_\["] 0]
        }
    }
    foreach term [$net getBTerms] {
        set pin [lindex [$term getBPins] 0]
        if {$pin eq ""} continue
        set y [[$pin getBBox] yMin]
        if {$y >= $line} { incr above } else { incr below }
        if {$group eq ""} { set group port }
    }
    if {$above && $below} {
        if {$group eq ""} { set group other }
        dict incr groups $group
    }
}
set wires [tcl::mathop::+ 0 {*}[dict values $groups]]

# TRACKS
# Wires run upright through the channel on Metal2 and Metal4.
set tracks 0
foreach layer {Metal2 Metal4} {
    incr tracks [expr {int($width / [microns [[[ord::get_db_tech] findLayer $layer] getPitch]])}]
}
set share [expr {double($wires) / $tracks}]
set limit $::env(NOTCH_TRACK_SHARE)

puts "notch_channel_um [format %.2f $width]"
puts "notch_mouth_y_um [format %.2f $mouth_y]"
dict for {group count} [lsort -stride 2 -index 0 $groups] {
    puts "notch_wires_$group $count"
}
puts "notch_wires $wires"
puts "notch_vertical_tracks $tracks"
puts "notch_track_share [format %.3f $share]"
if {$share > $limit} {
    puts "FAIL notch channel: $wires wires use [format %.0f [expr {100 * $share}]]% of $tracks tracks, over [format %.0f [expr {100 * $limit}]]%"
    exit 1
}
puts "PASS notch channel: $wires wires in $tracks tracks"
