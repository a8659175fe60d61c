set ::clock_tree_built 1
source flow/common/open.tcl
source flow/common/wires.tcl
source flow/top/hold.tcl
source flow/common/trunks.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set reports $::env(REPORTS)

# CELLS AT THE START
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
        [$inst getPlacementStatus]]
}

# The edits touch don't-touch cells and nets: the spares, their tie nets and the revision pairs. Each object is
# opened for its edit and closed again, so that no repair can size or buffer it later.
set touched {}

proc edit_pin {inst_name pin net_name} {
    set block [ord::get_db_block]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { error "eco: no cell $inst_name" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: no pin $pin on $inst_name" }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $block $net_name] }
    set old [$iterm getNet]
    set held [list $inst $net]
    if {$old ne "NULL"} { lappend held $old }
    set guarded {}
    foreach object $held {
        if {[$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend guarded $object
        }
    }
    if {$old ne "NULL"} {
        $iterm disconnect
        lappend ::touched $old
    }
    $iterm connect $net
    lappend ::touched $net
    foreach object $guarded { $object setDoNotTouch 1 }
    puts "eco: $inst_name/$pin [expr {$old eq "NULL" ? "open" : [$old getName]}] -> [$net getName]"
}

proc changed_paths {file title} {
    set report [open $file w]
    puts $report "# $title"
    puts $report [format "%-24s %-6s %8s %8s  %s" path corner setup hold "worst endpoints (setup, hold)"]
    foreach {name options} $::changed_paths {
        foreach corner $::corners {
            set slacks {}
            set ends {}
            foreach side {max min} {
                set path [find_timing_paths {*}$options -path_delay $side -corner $corner -group_path_count 1]
                if {[llength $path]} {
                    lappend slacks [sta::format_time [$path slack] 3]
                    lappend ends [get_full_name [$path pin]]
                } else {
                    lappend slacks none
                    lappend ends -
                }
            }
            puts $report [format "%-24s %-6s %8s %8s  %s" $name $corner {*}$slacks [join [lsort -unique $ends] ", "]]
        }
    }
    close $report
}

extract_scaled $wire_scale $reports/eco_start.spef
read_sdc $::env(SDC)
source flow/top/hold.tcl
changed_paths $reports/eco_paths_start.rpt $start_title

global_route -start_incremental
