set_thread_count $::env(THREADS)

set failures 0
proc result {name passed detail} {
    puts "[expr {$passed ? {PASS} : {FAIL}}] $name $detail"
    if {!$passed} { incr ::failures }
}
proc finish {} {
    if {$::failures} { exit 1 }
    exit 0
}
proc need {file what} {
    if {$file eq "" || ![file isfile $file]} {
        puts "FAIL input/$what missing: '$file'"
        exit 1
    }
}

# LIBRARIES
foreach library $::env(FLAT_LIBS) {
    need $library liberty
    read_liberty $library
}

# NETLISTS
# The block's netlist comes first, so that the top links its instances to it and not to a view.
need $::env(SLICE_NETLIST) slice_netlist
need $::env(TOP_NETLIST) top_netlist
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $::env(TOP_DESIGN)

set blocks [get_cells -filter "ref_name == $::env(BLOCK_DESIGN)" *]
if {![llength $blocks]} {
    puts "FAIL input/blocks no instance of $::env(BLOCK_DESIGN) in $::env(TOP_DESIGN)"
    exit 1
}

# PARASITICS
# Every level's file is read before the constraints, since the port budgets count from the mean clock arrival.
need $::env(TOP_SPEF) top_spef
need $::env(SLICE_SPEF) slice_spef
read_spef $::env(TOP_SPEF)
foreach block $blocks {
    read_spef -path [get_full_name $block] $::env(SLICE_SPEF)
}

# A driven net that neither file annotates would be timed as an ideal wire.
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> unannotated]} {
    puts "FAIL input/annotation unreadable report: $annotation"
    exit 1
}

# CONSTRAINTS
foreach name {SIGNOFF_MODE SIGNOFF_CORNER SIGNOFF_ROLE} {
    set ::$name $::env($name)
}
if {$::env(FLAT_CLOCKS) ni {propagated ideal}} {
    puts "FAIL input/clocks FLAT_CLOCKS is '$::env(FLAT_CLOCKS)', not propagated or ideal"
    exit 1
}
set propagated [expr {$::env(FLAT_CLOCKS) eq "propagated"}]
set ::clock_tree_built $propagated
read_sdc $::env(SDC)
if {$propagated} {
    set_propagated_clock [all_clocks]
}
puts "flat $::env(TOP_DESIGN) with [llength $blocks] blocks, $::env(SIGNOFF_MODE) at $::env(SIGNOFF_CORNER),\
 clocks $::env(FLAT_CLOCKS)"
result parasitics [expr {$unannotated == 0}] "$unannotated driven nets without parasitics"
