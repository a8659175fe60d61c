source flow/common/open.tcl

proc box {object} {
    set box [$object getBBox]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { microns $value }
}

# Port names by patterns, bus bits in order.
proc ports {args} {
    set found {}
    foreach pattern $args {
        set names {}
        foreach term [[ord::get_db_block] getBTerms] {
            if {[string match $pattern [$term getName]]} { lappend names [$term getName] }
        }
        lappend found {*}[lsort -dictionary $names]
    }
    return $found
}

# A row of pins from x y, one step apart, on the layers in turn; returns the place after the last.
proc pin_row {names x y dx dy layers} {
    foreach name $names {
        place_pin -pin_name $name -layer [lindex $layers 0] -location [list $x $y]
        set layers [concat [lrange $layers 1 end] [lindex $layers 0]]
        set x [expr {$x + $dx}]
        set y [expr {$y + $dy}]
    }
    list $x $y
}

lassign [box [$block findInst u_slice0]] - - slice0_x1 slice0_y1
lassign [box [$block findInst u_slice2]] - slice2_y0 - slice2_y1
lassign [box [$block findInst u_slice3]] - slice3_y0
lassign [box [lindex [$block getObstructions] 0]] notch_x notch_y
set edge_layers $::env(EDGE_PIN_LAYERS)
set edge_pitch $::env(EDGE_PIN_PITCH)
set side_layers $::env(SIDE_PIN_LAYERS)
set side_pitch $::env(SIDE_PIN_PITCH)

# FRAMES
# On the notch's south edge over T, from the inner corner eastward, facing the beamformer's FFT memories.
pin_row [ports frame_valid frame_first frame_ready frame_data*] [expr {$notch_x + 10 * $edge_pitch}] \
    [expr {$notch_y - 1.0}] $edge_pitch 0 $edge_layers

# EVENTS AND REGISTER PORT
# On T's south edge, the register port next to S0 and the events east of it.
set after [pin_row [ports reg_req reg_write reg_ack reg_addr* reg_wdata* reg_rdata*] \
    [expr {$slice0_x1 + 10 * $edge_pitch}] 1.0 $edge_pitch 0 $edge_layers]
pin_row [ports event_valid event_ready event_data*] [expr {[lindex $after 0] + 10 * $edge_pitch}] 1.0 \
    $edge_pitch 0 $edge_layers

# CLOCKS, RESETS AND SCAN
# On the west edge, centred in the channels between the slices. Scan inputs enter beside the clocks and head
# east to T; scan outputs leave through the channel above S2, which S3's chain ends reach.
set names [ports clk_core clk_ctrl rst_core_n rst_ctrl_n test_mode scan_en scan_in*]
set middle [expr {($slice0_y1 + $slice2_y0) / 2}]
pin_row $names 1.0 [expr {$middle - $side_pitch * ([llength $names] - 1) / 2.0}] 0 $side_pitch $side_layers
set names [ports scan_out*]
set middle [expr {($slice2_y1 + $slice3_y0) / 2}]
pin_row $names 1.0 [expr {$middle - $side_pitch * ([llength $names] - 1) / 2.0}] 0 $side_pitch $side_layers

set unplaced {}
foreach term [$block getBTerms] {
    if {![llength [$term getBPins]]} { lappend unplaced [$term getName] }
}
if {[llength $unplaced]} { error "pins: no place for [join $unplaced]" }

source flow/common/save.tcl
