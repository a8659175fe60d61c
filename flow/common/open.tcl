# THREADS
set_thread_count $::env(THREADS)

# TOOL HOOKS
# Steps that need options of the layout tool's own call these procedures, which tools/ supplies.
source $::env(LAYOUT_HOOKS)

# LIBRARIES
# Stages that repair timing load the fast corner beside the slow one, so that hold is repaired at both corners
# that sign-off judges. Other stages, and every timing view, keep to one corner.
set corners {}
if {[info exists ::env(LIB_FAST)] && $::env(LIB_FAST) ne ""} {
    set corners {slow fast}
    define_corners {*}$corners
    foreach library $::env(LIB_SLOW) {
        read_liberty -corner slow $library
    }
    foreach library $::env(LIB_FAST) {
        read_liberty -corner fast $library
    }
} else {
    foreach library $::env(LIB_SLOW) {
        read_liberty $library
    }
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

# SETUP REPAIR
# A latch that borrows sits at zero slack, so a repair margin would count every such latch as a miss and the
# repair would stall on them. The margin goes into the clocks' setup uncertainty instead, which the borrow
# absorbs, and the SDC's own value comes back afterwards.
proc repair_setup {margin args} {
    set_clock_uncertainty -setup [expr {$::setup_uncertainty + $margin}] [all_clocks]
    repair_timing -setup -setup_margin 0 {*}$args
    set_clock_uncertainty -setup $::setup_uncertainty [all_clocks]
}

# HOLD REPAIR
# The margin goes into the clocks' hold uncertainty, and the repair aims just under zero beyond it. Aimed at a
# margin of its own, the repair also pads paths that it judges close for coupling, which took the input pin
# registers past their setup budget.
proc repair_hold {margin args} {
    set_clock_uncertainty -hold [expr {$::hold_uncertainty + $margin}] [all_clocks]
    repair_timing -hold -hold_margin -0.001 {*}$args
    set_clock_uncertainty -hold $::hold_uncertainty [all_clocks]
}

# Worst slack of each corner, as report lines with the corner appended to the name.
proc corner_slacks {channel name side} {
    foreach corner $::corners {
        puts $channel "${name}_$corner [format %.3f [worst_slack -$side -corner $corner]]"
    }
}
