# BUFFER TREES
# Buffers and inverters behind the given nets, breadth first, and the other input pins that they reach, each load
# as {iterm start_net inverted depth}. A cell under dont_touch is never part of a tree: the walk ends at it as a
# load, so that spare cells and revision ties are neither walked through nor removed.
proc buffer_trees {nets} {
    set pending [lmap net $nets { list $net $net 0 0 }]
    set cells {}
    set loads {}
    while {[llength $pending]} {
        lassign [lindex $pending 0] net start inverted depth
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set cell [get_cells [$inst getName]]
            set inverter [get_property $cell is_inverter]
            if {[$inst isDoNotTouch] || !($inverter || [get_property $cell is_buffer])} {
                lappend loads [list $iterm $start $inverted $depth]
                continue
            }
            lappend cells $inst
            set output [[$inst getFirstOutput] getNet]
            if {$output ne "NULL"} {
                lappend pending [list $output $start [expr {$inverter ? !$inverted : $inverted}] [expr {$depth + 1}]]
            }
        }
    }
    list $cells $loads
}

# TIED INPUTS
# Placement repair leaves trees of buffers and inverters behind some tie cells, out to pins far apart. The flow's
# timer takes constant nets off its slew checks and sign-off does not, so every pin behind such a tree is given
# a tie of the right value and the tree is removed. The caller then gives each load a tie cell of its own.
# Ties under dont_touch, such as revision ties, keep their own loads and lend their nets to no other pin.
proc remove_tie_trees {} {
    set tie_nets {}
    set values {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {$master ni {sg13g2_tiehi sg13g2_tielo} || [$inst isDoNotTouch]} continue
        set value [expr {$master eq "sg13g2_tiehi"}]
        set net [[$inst getFirstOutput] getNet]
        dict set tie_nets $value $net
        dict set values $net $value
    }
    lassign [buffer_trees [dict keys $values]] tree loads
    foreach inst $tree {
        set nets [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] || [$iterm isOutputSignal] ? [$iterm getNet] : [continue]} }]
        odb::dbInst_destroy $inst
        foreach net $nets {
            if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
        }
    }
    foreach load $loads {
        lassign $load iterm start inverted depth
        if {!$depth} continue
        if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
        set value [dict get $values $start]
        $iterm connect [dict get $tie_nets [expr {$inverted ? !$value : $value}]]
    }
}
