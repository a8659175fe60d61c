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

# A driven net that neither file annotates would be timed as an ideal wire. An output left open, a spare's or
# an unused revision tie cell's, drives no load and needs none.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> listed]} {
    puts "FAIL input/annotation unreadable report: $annotation"
    exit 1
}
set unannotated 0
set open_outputs 0
foreach line [lrange [split [string trim $annotation] \n] 1 end] {
    if {[string trim $line] eq "" || [string match Found* [string trim $line]]} continue
    set pin [get_pins -quiet [string trim $line]]
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $pin] && (![llength $net] || ([llength [get_pins -quiet -of_objects $net]] == 1
        && ![llength [get_ports -quiet -of_objects $net]]))} {
        incr open_outputs
    } else {
        incr unannotated
    }
}
if {$unannotated + $open_outputs != $listed} {
    puts "FAIL input/annotation read [expr {$unannotated + $open_outputs}] of $listed unannotated drivers"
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
result parasitics [expr {$unannotated == 0}] "$unannotated driven nets without parasitics, $open_outputs open outputs"
