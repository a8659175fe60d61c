# THREADS
set_thread_count $::env(THREADS)

# TOOL HOOKS
# Steps that need options of the layout tool's own call these procedures, which tools/ supplies.
source $::env(LAYOUT_HOOKS)

# LIBRARIES
foreach library $::env(LIB_SLOW) {
    read_liberty $library
}

# DESIGN
# The first stage reads the netlist, every later one the checkpoint before it.
if {[file extension $::env(STAGE_IN)] eq ".v"} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    read_verilog $::env(STAGE_IN)
    link_design $::env(DESIGN)
} else {
    read_db $::env(STAGE_IN)
}

# CONSTRAINTS
# The SDC reads the mode and corner as sign-off sets them, and the environment holds the flow's own.
foreach name {SIGNOFF_MODE SIGNOFF_CORNER SIGNOFF_ROLE} {
    set ::$name $::env($name)
}
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set db [ord::get_db]
proc microns {value} { ord::dbu_to_microns $value }
proc dbu {value} { expr {round($value * [[ord::get_db_block] getDefUnits])} }

# SETUP SLACK
# A latch that borrows ends its path at zero slack, so the worst slack of the other paths is taken past it.
proc setup_wns {} {
    set worst [sta::worst_slack_cmd max]
    if {$worst < 0} { return $worst }
    set others {}
    foreach path [find_timing_paths -path_delay max -slack_min 0.0005 -group_path_count 1 -sort_by_slack] {
        lappend others [$path slack]
    }
    if {[llength $others]} { set worst [tcl::mathfunc::min {*}$others] }
    return $worst
}
