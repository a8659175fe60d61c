# TIED INPUTS
# Placement repair leaves trees of buffers and inverters behind some tie cells, out to pins far apart. The flow's
# timer takes constant nets off its slew checks and sign-off does not, so every pin behind such a tree is given
# a tie of the right value and the tree is removed. The caller then gives each load a tie cell of its own.
proc remove_tie_trees {} {
    set block [ord::get_db_block]
    set ties {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in {sg13g2_tiehi sg13g2_tielo}} { lappend ties $inst }
    }
    set tie_nets {}
    set pending {}
    foreach tie $ties {
        set value [expr {[[$tie getMaster] getName] eq "sg13g2_tiehi"}]
        set net [[$tie getFirstOutput] getNet]
        dict set tie_nets $value $net
        lappend pending [list $net $value 0]
    }
    set tree {}
    set loads {}
    while {[llength $pending]} {
        lassign [lindex $pending 0] net value depth
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set cell [get_cells [$inst getName]]
            if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
                lappend tree $inst
                set next [expr {[get_property $cell is_inverter] ? !$value : $value}]
                lappend pending [list [[$inst getFirstOutput] getNet] $next [expr {$depth + 1}]]
            } elseif {$depth > 0} {
                lappend loads [list $iterm $value]
            }
        }
    }
    foreach inst $tree {
        set nets [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] || [$iterm isOutputSignal] ? [$iterm getNet] : [continue]} }]
        odb::dbInst_destroy $inst
        foreach net $nets {
            if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
        }
    }
    foreach load $loads {
        lassign $load iterm value
        if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
        $iterm connect [dict get $tie_nets $value]
    }
}
