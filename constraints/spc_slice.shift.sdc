# CLOCK
create_clock -name clk_core -period 50.0 [get_ports clk_core]
set setup_uncertainty 0.25
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk_core]
set hold_uncertainty 0.05
set_clock_uncertainty -hold $hold_uncertainty [get_clocks clk_core]

# LATCHES
# In shift every gate is open and the frame buffer's word latches follow write_held in each high phase. Their borrow
# is held to 2 ns, as in the functional mode.
set_max_time_borrow 2.0 [get_clocks clk_core]

# TEST INPUTS
# Both are held high while shifting. scan_en selects every scan input and opens the clock gates.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
if {![info exists ::env(PORT_DRIVERS)] || $::env(PORT_DRIVERS)} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# GRADE
source constraints/grade.tcl

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# Scan chains
set_input_delay {*}$core -max 10.0 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0.1 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]

# Broadcast, return and reset
set core_in [get_ports {bc_* ret_ready rst_n}]
set core_out [get_ports {ret_valid ret_value[*] ret_complete ret_kernel[*] ret_set[*] ret_slot[*]}]
set_input_delay {*}$core -max 10.0 $core_in
set_input_delay {*}$core -min 0.1 $core_in
set_output_delay {*}$core -max 10.0 $core_out
set_output_delay {*}$core -min 0.0 $core_out
