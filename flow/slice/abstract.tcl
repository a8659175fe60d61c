source flow/common/open.tcl

# TIMING VIEW
# One corner a session, and an SDC without port drivers, so that no arc carries the slow corner's or the
# driver's delay.
estimate_parasitics -placement
write_timing_model -library_name $::env(DESIGN)_$::env(SIGNOFF_CORNER) -cell_name $::env(DESIGN) $::env(VIEW_LIB)

# LAYOUT VIEW
if {$::env(VIEW_LEF) ne ""} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
