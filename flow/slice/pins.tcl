source flow/common/open.tcl

# ORDER
# Every signal pin is on one edge, in the band between the rows of banks, bottom to top: scan outputs, return,
# reset and test, the clock, then the broadcast and the scan inputs.
set groups {
    {scan_out[*]}
    {ret_valid ret_ready ret_complete ret_kernel[*] ret_set[*] ret_slot[*] ret_value[*]}
    {rst_n test_mode scan_en}
    {clk_core}
    {bc_pass_start bc_pass_set[*] bc_pass_pair[*] bc_pass_slot[*] bc_pass_half bc_clear bc_kernel[*]}
    {bc_frame_we bc_frame_half bc_frame_beat[*] bc_flank_we bc_frame_data[*]}
    {scan_in[*]}
}
set pins {}
foreach group $groups {
    foreach pattern $group {
        foreach port [lsort -dictionary [lmap item [get_ports $pattern] { get_full_name $item }]] {
            if {$port ni $pins} { lappend pins $port }
        }
    }
}
set missing {}
foreach item [get_ports *] {
    if {[get_full_name $item] ni $pins} { lappend missing [get_full_name $item] }
}
if {[llength $missing]} {
    error "ports with no place on the edge: $missing"
}

# PLACES
# The row of pins is centred on the band. Signals are on Metal3, and the clock is on Metal5 with its trunk.
set die [$block getDieArea]
set band_bottom 0
set band_top [$die yMax]
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box yMin] <= [$die yMin] + [dbu 20]} { set band_bottom [expr {max($band_bottom, [$box yMax])}] }
    if {[$box yMax] >= [$die yMax] - [dbu 20]} { set band_top [expr {min($band_top, [$box yMin])}] }
}
set pitch $::env(PIN_PITCH)
set signal_layer [lindex $::env(PIN_LAYERS) 0]
set span [expr {([llength $pins] - 1) * $pitch}]
set first [expr {round((([microns $band_bottom] + [microns $band_top] - $span) / 2) / $pitch) * $pitch}]
if {$first < [microns $band_bottom] || $first + $span > [microns $band_top]} {
    error "[llength $pins] pins at $pitch um do not fit the band"
}
set x [microns [dict get [list east [$die xMax] west [$die xMin]] $::env(PIN_SIDE)]]
set y $first
foreach port $pins {
    set layer [expr {$port eq "clk_core" ? $::env(CLOCK_PIN_LAYER) : $signal_layer}]
    place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size {1.0 0.4} -force_to_die_boundary
    set y [expr {$y + $pitch}]
}

source flow/common/save.tcl
