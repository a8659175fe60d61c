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

# Worst slack of each corner, as report lines with the corner appended to the name.
proc corner_slacks {channel name side} {
    foreach corner $::corners {
        puts $channel "${name}_$corner [format %.3f [worst_slack -$side -corner $corner]]"
    }
}
