set ::clock_tree_built 1
source flow/common/open.tcl
source flow/common/wires.tcl

# One corner a session, as sign-off times them, so that the port budgets' reference register is picked from this
# corner's clock arrivals alone. With both corners loaded the SDC helper picks one register for the two.
if {[llength $corners]} {
    error "the endpoint report is written with one corner loaded, not [join $corners { and }]"
}

# PARASITICS
# The finish stage's extraction, in its copy at this corner's capacitance scale.
read_spef $::env(ENDPOINT_SPEF)

# CONSTRAINTS
read_sdc $::env(SDC)

# ENDPOINTS
endpoint_slacks $::env(ENDPOINT_REPORT)
