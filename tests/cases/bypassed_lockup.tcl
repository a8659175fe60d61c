# The placed top with the first lockup latch bypassed: the flops behind it take their scan input straight from
# the last clk_core flop, and the latch's D is left open.
read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set latches [lsort -dictionary [lmap inst [$block getInsts] {
    if {![regexp {^scan_lockup_\d+$} [$inst getName]]} continue
    $inst getName
}]]
if {![llength $latches]} { error "bypassed_lockup: no lockup latch in $::env(STAGE_IN)" }
set latch [$block findInst [lindex $latches 0]]

set input [[$latch findITerm D] getNet]
set output [[$latch findITerm Q] getNet]
set moved {}
foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $input
        lappend moved [$iterm getInst]
    }
}
[$latch findITerm D] disconnect

# The flops on either side, which the check must name
set first ""
foreach iterm [$input getITerms] {
    if {[$iterm isOutputSignal]} { set first [$iterm getInst] }
}
set second [lindex $moved 0]
if {$first eq "" || [llength $moved] != 1} { error "bypassed_lockup: [$latch getName] is not between two flops" }
regexp {\d+$} [$latch getName] chain
puts "bypassed_lockup: chain $chain [string map {\\ {}} [$first getName]] [string map {\\ {}} [$second getName]]"
write_db $::env(STAGE_OUT).odb
