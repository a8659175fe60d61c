# The constraints of one mode as integration reads them, written from the routed level at the slow corner, and
# in the functional mode the final netlist with and without supply pins.
set ::clock_tree_built 1
source flow/common/open.tcl
source flow/common/wires.tcl

# PARASITICS
# Extraction moves the clock arrivals, so the port budgets' reference register is picked again after it.
extract_scaled $wire_scale $::env(VIEW_SDC).spef
file delete $::env(VIEW_SDC).spef
read_sdc $::env(SDC)

# CONSTRAINTS
write_sdc $::env(VIEW_SDC)

# NETLISTS
if {$::env(VIEW_NETLIST) ne ""} {
    write_verilog $::env(VIEW_NETLIST).v
    write_verilog -include_pwr_gnd $::env(VIEW_NETLIST).pg.v
}
