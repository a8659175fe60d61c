# The views come from the routed slice, with the tree built, so its clock latency is in every arc.
set ::clock_tree_built 1
source flow/common/open.tcl
source flow/common/wires.tcl

# PARASITICS
extract_scaled $wire_scale [file rootname $::env(VIEW_LIB)].spef

# CLOCKS AT THIS CORNER
source flow/slice/clocks.tcl
clock_figures [file rootname $::env(VIEW_LIB)]_clocks.rpt

# TIMING VIEW
# One corner a session, and an SDC without port drivers, so that no arc carries the slow corner's or the
# driver's delay. With a second corner loaded the fast view would get the slow clock-to-output.
if {[llength $corners]} {
    error "timing views are written with one corner loaded, not [join $corners { and }]"
}
write_timing_model -library_name $::env(DESIGN)_$::env(SIGNOFF_CORNER) -cell_name $::env(DESIGN) $::env(VIEW_LIB)

# LAYOUT VIEW
if {$::env(VIEW_LEF) ne ""} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
