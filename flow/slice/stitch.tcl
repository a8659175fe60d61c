# SCAN CHAINS
# The scan flops are cut into as many bands of equal count as there are chains, by height. Chain k runs
# through band k from scan_in[k], west along the upper half of the band and back east along the lower half, so
# both its ends are near the ports on the east edge. Each flop's Q feeds the next one's SCD.
set chains $::env(SCAN_CHAINS)
set flops {}
foreach inst [$block getInsts] {
    # Spare flops stay out of the chains.
    if {[[$inst getMaster] findMTerm SCD] eq "NULL" || [$inst isDoNotTouch]} continue
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
}
set flops [lsort -integer -index 2 $flops]
set count [llength $flops]

proc output_net {block inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $q connect $net
    }
    return $net
}

set report [open $::env(REPORTS)/scan_chains.rpt w]
for {set chain 0} {$chain < $chains} {incr chain} {
    set band [lrange $flops [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
    set half [expr {[llength $band] / 2}]
    set lower [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]]
    set upper [lsort -integer -decreasing -index 1 [lrange $band $half end]]
    set order [lmap flop [concat $upper $lower] { lindex $flop 0 }]

    # Scan input
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $port connect $net
    }

    # Flops
    foreach inst $order {
        set scd [$inst findITerm SCD]
        if {[$scd getNet] ne "NULL"} { $scd disconnect }
        $scd connect $net
        set net [output_net $block $inst]
    }

    # Scan output
    # The RTL ties scan_out low; the port leaves its tie net for the last flop's output.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tie [$port getNet]
    $port disconnect
    $port connect $net
    if {$tie ne "NULL" && [llength [$tie getITerms]] && ![llength [$tie getBTerms]]} {
        foreach iterm [$tie getITerms] {
            if {[$iterm isOutputSignal] && [llength [$tie getITerms]] == 1} {
                odb::dbInst_destroy [$iterm getInst]
            }
        }
    }
    if {$tie ne "NULL" && ![llength [$tie getITerms]] && ![llength [$tie getBTerms]]} {
        odb::dbNet_destroy $tie
    }

    puts $report "chain $chain flops [llength $order] first [[lindex $order 0] getName] last [[lindex $order end] getName]"
}
close $report
