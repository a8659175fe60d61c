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
    set slow_libraries [get_libs *]
    foreach library $::env(LIB_FAST) {
        read_liberty -corner fast $library
    }
    set fast_libraries [lmap library [get_libs *] {
        if {$library in $slow_libraries} continue
        get_name $library
    }]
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

# FAST CORNER DERATE
# The SDC's late cell derate is the slow corner's, aging included, and holds for the whole session. The fast
# corner's libraries take that corner's own, as sign-off times it, or hold into late capture clocks reads
# 0.05 ns short there.
foreach library [expr {[llength $corners] ? $fast_libraries : {}}] {
    set_timing_derate -late -cell_delay [grade_late_cell_derate fast] [get_lib_cells $library/*]
}

# CUT RESISTANCE
# The platform's RC script gives each cut a tenth of the technology LEF's resistance (2 ohm for 20 on Via1 to
# Via4), and the database keeps it for every later estimate and extraction. Sign-off takes the LEF's, so its
# values are put back.
set lef [open $::env(TECH_LEF)]
set cut 0
while {[gets $lef line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer]} { set cut 0 }
    if {[regexp {^\s*TYPE\s+CUT\s*;} $line]} { set cut 1 }
    if {[regexp {^\s*END\s} $line]} { set cut 0 }
    if {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
        set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
    }
}
close $lef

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
proc with_setup_margin {margin body} {
    set_clock_uncertainty -setup [expr {$::setup_uncertainty + $margin}] [all_clocks]
    uplevel 1 $body
    set_clock_uncertainty -setup $::setup_uncertainty [all_clocks]
}

proc repair_setup {margin args} {
    with_setup_margin $margin { repair_timing -setup -setup_margin 0 {*}$args }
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

# Worst slack of every timed endpoint, setup at the slow corner and hold at the fast one, one line each.
proc endpoint_slacks {file} {
    set report [open $file w]
    foreach {check side corner} {setup max slow hold min fast} {
        set option [expr {$corner in $::corners ? [list -corner $corner] : {}}]
        foreach end [find_timing_paths -path_delay $side {*}$option -group_path_count 10000000 -endpoint_path_count 1] {
            puts $report "$check\t[get_full_name [$end pin]]\t[sta::format_time [$end slack] 4]"
        }
    }
    close $report
}

# Worst slack of each corner, as report lines with the corner appended to the name.
proc corner_slacks {channel name side} {
    foreach corner $::corners {
        puts $channel "${name}_$corner [format %.3f [worst_slack -$side -corner $corner]]"
    }
}
