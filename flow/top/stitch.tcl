# SCAN CHAINS
# The top's flops form the tail of each chain, behind chain k of u_slice0 to u_slice3 that the RTL already joins,
# so the slices' scan inputs keep the nets that synthesis gave them. The flops are cut into as many bands of equal
# count as there are chains, by height. The segment of chain k runs east along the upper half of band k and back
# west along the lower half, so both its ends lie on T's west side, towards S3's chain ends and the scan outputs.
set chains $::env(SCAN_CHAINS)
# Names are compared without the escapes that the database keeps before brackets.
set ctrl_flops {}
foreach cell [all_registers -clock clk_ctrl -edge_triggered] {
    dict set ctrl_flops [string map {\\ ""} [get_full_name $cell]] 1
}
proc domain {inst} {
    expr {[dict exists $::ctrl_flops [string map {\\ ""} [$inst getName]]] ? "ctrl" : "core"}
}
proc output_net {inst} {
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
        $q connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    }
    $q getNet
}

# The cell that really drives a net, past buffers and inverters: a flop, a tie, or none for a port.
proc source_cell {net} {
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set master [[$driver getMaster] getName]
        if {![regexp {^sg13g2_(buf|inv)_} $master]} { return $driver }
        set net [[$driver findITerm A] getNet]
    }
}

# SYNCHRONIZERS
# A first stage takes its data from the other clock, a constant or a port, and feeds only the next flop on its
# own clock. It is kept right ahead of that flop in the chain, so it still feeds nothing else and no segment
# ends on it.
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL" && ![$inst isDoNotTouch]} { lappend flops $inst }
}
set second_of {}
foreach inst $flops {
    set sinks [lmap iterm [[output_net $inst] getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
    if {[llength $sinks] != 1 || [[lindex $sinks 0] getMTerm] eq "NULL"} continue
    set sink [lindex $sinks 0]
    set next [$sink getInst]
    if {[[$sink getMTerm] getName] ne "D" || [[$next getMaster] findMTerm SCD] eq "NULL"} continue
    if {[domain $next] ne [domain $inst]} continue
    set source [source_cell [[$inst findITerm D] getNet]]
    if {$source eq "" || [string match sg13g2_tie* [[$source getMaster] getName]] ||
        ([[$source getMaster] findMTerm SCD] ne "NULL" && [domain $source] ne [domain $inst])} {
        dict set second_of [$inst getName] $next
    }
}
set seconds [lmap {first second} $second_of { $second getName }]

# BANDS
set units {}
foreach inst $flops {
    if {[$inst getName] in $seconds} continue
    lassign [$inst getLocation] x y
    set unit [list $inst]
    if {[dict exists $second_of [$inst getName]]} { lappend unit [dict get $second_of [$inst getName]] }
    lappend units [list $unit $x $y [domain $inst]]
}
set units [lsort -integer -index 2 $units]
set count [llength $units]

set report [open $::env(REPORTS)/scan_chains.rpt w]
set lockups 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set band [lrange $units [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
    set half [expr {[llength $band] / 2}]
    set upper [lsort -integer -index 1 [lrange $band $half end]]
    set lower [lsort -integer -decreasing -index 1 [lrange $band 0 [expr {$half - 1}]]]
    set ordered [concat $upper $lower]

    # Core-clock flops lead, and a lockup latch on their clock hands over to the control-clock flops.
    set order {}
    foreach side {core ctrl} {
        foreach unit $ordered {
            if {[lindex $unit 3] eq $side} { lappend order {*}[lindex $unit 0] }
        }
        if {$side eq "core" && [llength $order]} { lappend order lockup }
    }
    if {[lindex $order end] eq "lockup"} { set order [lrange $order 0 end-1] }

    # The segment goes in ahead of the scan output's buffer, so the chain's end at u_slice3 now feeds its head.
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set slice_pin ""
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} { set slice_pin [[$iterm getInst] findITerm A] }
    }
    if {$slice_pin eq "" || $slice_pin eq "NULL"} { error "stitch: no buffer drives scan_out\[$chain\]" }
    set net [$slice_pin getNet]
    $slice_pin disconnect
    set last ""
    foreach inst $order {
        if {$inst eq "lockup"} {
            set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] "scan_lockup_$chain"]
            set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] "scan_lockup_tie_$chain"]
            set high [odb::dbNet_create $block "scan_lockup_high_$chain"]
            [$tie findITerm L_HI] connect $high
            [$latch findITerm RESET_B] connect $high
            [$latch findITerm GATE_N] connect [[$last findITerm CLK] getNet]
            [$latch findITerm D] connect $net
            set net [odb::dbNet_create $block "scan_lockup_q_$chain"]
            [$latch findITerm Q] connect $net
            lassign [$last getLocation] x y
            foreach cell [list $latch $tie] {
                $cell setLocation $x $y
                $cell setPlacementStatus PLACED
            }
            incr lockups
            continue
        }
        set scd [$inst findITerm SCD]
        if {[$scd getNet] ne "NULL"} { $scd disconnect }
        $scd connect $net
        set net [output_net $inst]
        set last $inst
    }
    $slice_pin connect $net

    set flop_count [llength [lsearch -all -not $order lockup]]
    puts $report "chain $chain top_flops $flop_count lockup [expr {"lockup" in $order}] first [[lindex $order 0] getName] last [$last getName]"
}
dict for {first second} $second_of {
    puts $report "synchronizer $first [$second getName]"
}
puts $report "lockup_latches $lockups"
close $report
