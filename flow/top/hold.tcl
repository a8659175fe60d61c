# MEMORY HOLD
# The memories' data and address pins need over 1 ns of hold, which extraction and the fast corner move most,
# so their clock pins keep a larger hold uncertainty in the flow than the registers do.
set memory_clocks [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] -filter "name == A_CLK"]
set_clock_uncertainty -hold [expr {0.05 + $::env(MEMORY_HOLD_MARGIN) - $::env(HOLD_MARGIN)}] $memory_clocks
