# SCAN CHAINS
# Each chain is traced from its scan_in port, flop by flop from Q to the next SCD, to its scan_out port. Repair
# may have put buffers or inverters on the way, so each step follows the net through cells of one input and one
# output. VIA, where named, receives for each net reached that way the cell and the net it was reached from.
proc buffered_nets {net {via_name ""}} {
    if {$via_name ne ""} { upvar 1 $via_name via }
    set via {}
    set found [list $net]
    for {set i 0} {$i < [llength $found]} {incr i} {
        foreach iterm [[lindex $found $i] getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set outputs [lmap pin [$inst getITerms] { if {![$pin isOutputSignal]} continue; set pin }]
            set inputs [lmap pin [$inst getITerms] { if {![$pin isInputSignal]} continue; set pin }]
            if {[llength $inputs] != 1 || [llength $outputs] != 1} continue
            set next [[lindex $outputs 0] getNet]
            if {$next ne "NULL" && $next ni $found} {
                lappend found $next
                dict set via $next [list $inst [lindex $found $i]]
            }
        }
    }
    return $found
}

# The nets and cells from the start of a buffered_nets search to NET
proc buffered_path {via net} {
    set nets [list $net]
    set cells {}
    while {[dict exists $via $net]} {
        lassign [dict get $via $net] inst net
        set nets [linsert $nets 0 $net]
        set cells [linsert $cells 0 $inst]
    }
    list $nets $cells
}

# Every scan flop of the block by name, none of them passed yet. Spare flops are kept out of the chains.
proc scan_flop_names {block} {
    set flops {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] findMTerm SCD] ne "NULL" && ![string match spare_* [$inst getName]]} { dict set flops [$inst getName] 0 }
    }
    return $flops
}

# Traces chain CHAIN and marks the flops it passes in the dict named by FLOPS_NAME. The result is a dict: ported
# (both ports exist), reached (scan_out was reached), length (flops), blocks (hardened blocks passed), problem
# (why the trace stopped), and nets and cells, every net and cell on the chain's way in order.
proc trace_chain {block chain flops_name} {
    upvar 1 $flops_name scan_flops
    set trace [dict create ported 0 reached 0 length 0 blocks {} problem "" nets {} cells {}]
    set port [$block findBTerm "scan_in\[$chain\]"]
    set end [$block findBTerm "scan_out\[$chain\]"]
    if {$port eq "NULL" || $end eq "NULL" || [$port getNet] eq "NULL"} {
        return $trace
    }
    dict set trace ported 1
    set net [$port getNet]
    set length 0
    set passed {}
    while {1} {
        set nets [buffered_nets $net via]
        if {[$end getNet] in $nets} {
            lassign [buffered_path $via [$end getNet]] way cells
            dict lappend trace nets {*}$way
            dict lappend trace cells {*}$cells
            dict set trace reached 1
            break
        }
        # A hardened block's chain is a segment of its own, from its scan_in pin to its scan_out pin.
        # A lockup latch between clock domains passes the chain from D to Q.
        set next {}
        set blocks {}
        set lockups {}
        set found {}
        foreach tree_net $nets {
            foreach iterm [$tree_net getITerms] {
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "SCD"} { lappend next [$iterm getInst]; lappend found $tree_net }
                if {$pin eq "D" && [string match scan_lockup_* [[$iterm getInst] getName]]} {
                    lappend lockups [$iterm getInst]
                    lappend found $tree_net
                }
                if {[[[$iterm getInst] getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
                    lappend blocks [list [$iterm getInst] $bit]
                    lappend found $tree_net
                }
            }
        }
        if {[llength $found] != 1} {
            dict lappend trace nets {*}$nets
            dict set trace problem ", [llength $found] scan inputs after flop $length"
            break
        }
        lassign [buffered_path $via [lindex $found 0]] way cells
        dict lappend trace nets {*}$way
        dict lappend trace cells {*}$cells
        if {[llength $lockups]} {
            dict lappend trace cells [lindex $lockups 0]
            set net [[[lindex $lockups 0] findITerm Q] getNet]
            continue
        }
        if {[llength $blocks]} {
            lassign [lindex $blocks 0] inst bit
            if {[$inst getName] in $passed} {
                dict set trace problem ", a loop through [$inst getName]"
                break
            }
            lappend passed [$inst getName]
            dict lappend trace cells $inst
            set net [[$inst findITerm "scan_out\[$bit\]"] getNet]
            if {$net eq "NULL"} {
                dict set trace problem ", [$inst getName] scan_out\[$bit\] is open"
                break
            }
            continue
        }
        set next [lindex $next 0]
        if {[dict get $scan_flops [$next getName]]} {
            dict set trace problem ", a loop at [$next getName]"
            break
        }
        dict set scan_flops [$next getName] 1
        dict lappend trace cells $next
        incr length
        set net [[$next findITerm Q] getNet]
        if {$net eq "NULL"} {
            dict set trace problem ", [$next getName] has no Q net"
            break
        }
    }
    dict set trace length $length
    dict set trace blocks $passed
    return $trace
}

# CLOCK DOMAINS
# The clock port that NET comes from, past buffers, inverters and clock gates (a cell with a CLK input and no Q),
# or "" with the reason in WHY_NAME.
proc clock_port {net why_name} {
    upvar 1 $why_name why
    set seen {}
    while {$net ne "NULL"} {
        if {$net in $seen} {
            set why "a loop at [$net getName]"
            return ""
        }
        lappend seen $net
        foreach term [$net getBTerms] {
            if {[$term getIoType] eq "INPUT"} { return [$term getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} {
            set why "[$net getName] has no driver"
            return ""
        }
        set master [$driver getMaster]
        if {[$master findMTerm CLK] ne "NULL" && [$master findMTerm Q] eq "NULL"} {
            set net [[$driver findITerm CLK] getNet]
            continue
        }
        set inputs [lmap pin [$driver getITerms] { if {![$pin isInputSignal]} continue; set pin }]
        if {[llength $inputs] != 1} {
            set why "it comes from [$driver getName] ([$master getName])"
            return ""
        }
        set net [[lindex $inputs 0] getNet]
    }
    set why "a clock input is open"
    return ""
}

# The clock port of a flop or latch, or of a hardened block's one clock pin.
proc scan_domain {inst why_name} {
    upvar 1 $why_name why
    if {[[$inst getMaster] isBlock]} {
        set pins [lmap iterm [$inst getITerms] { if {[[$iterm getMTerm] getSigType] ne "CLOCK"} continue; set iterm }]
        if {[llength $pins] != 1} {
            set why "it has [llength $pins] clock pins"
            return ""
        }
        set pin [lindex $pins 0]
    } else {
        foreach name {CLK GATE_N GATE} {
            if {[set pin [$inst findITerm $name]] ne "NULL"} break
        }
        if {$pin eq "NULL"} {
            set why "it has no clock pin"
            return ""
        }
    }
    if {[$pin getNet] eq "NULL"} {
        set why "its [[$pin getMTerm] getName] is open"
        return ""
    }
    clock_port [$pin getNet] why
}

# HAND-OVERS
# Where a traced chain passes from a flop or block on one clock to one on another, a lockup latch on the first
# one's clock must lie between them. The result is a dict: handovers (each one passed through a latch) and
# problems (hand-overs without one, and clocks that can't be traced).
proc chain_handovers {trace} {
    set result [dict create handovers {} problems {}]
    set last ""
    set latch ""
    foreach inst [dict get $trace cells] {
        set master [$inst getMaster]
        set name [string map {\\ {}} [$inst getName]]
        if {[$master isBlock] || [$master findMTerm SCD] ne "NULL"} {
            set kind [expr {[$master isBlock] ? "block" : "flop"}]
        } elseif {[string match scan_lockup_* $name]} {
            set kind latch
        } else {
            continue
        }
        set domain [scan_domain $inst why]
        if {$domain eq ""} {
            dict lappend result problems "the clock of $kind $name is not traced to a port, since $why"
            continue
        }
        if {$kind eq "latch"} {
            set latch [list $name $domain]
            continue
        }
        if {$last ne ""} {
            lassign $last last_kind last_name last_domain
            if {$domain ne $last_domain} {
                set pair "$last_domain $last_kind $last_name hands over to $domain $kind $name"
                if {$latch eq ""} {
                    dict lappend result problems "$pair without a lockup latch"
                } elseif {[lindex $latch 1] ne $last_domain} {
                    dict lappend result problems "$pair through [lindex $latch 0] on [lindex $latch 1]"
                } else {
                    dict lappend result handovers "$last_domain to $domain through [lindex $latch 0]"
                }
            }
        }
        set last [list $kind $name $domain]
        set latch ""
    }
    return $result
}
