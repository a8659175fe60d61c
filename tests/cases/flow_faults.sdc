# The slice's functional constraints with two faults for the flow check: a false path to a port that does not
# exist, and a setup uncertainty that leaves negative slack.
source constraints/spc_slice.func.sdc

set_false_path -to [get_ports no_such_port]
set_clock_uncertainty -setup 2.0 [get_clocks clk_core]
