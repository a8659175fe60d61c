# CLOCKS
# Both clock ports shift at the same rate and phase, so chains cross between the domains through lockup latches.
create_clock -name clk_core -period 50.0 [get_ports clk_core]
create_clock -name clk_ctrl -period 50.0 [get_ports clk_ctrl]
set setup_uncertainty 0.25
set_clock_uncertainty -setup $setup_uncertainty [get_clocks {clk_core clk_ctrl}]
set hold_uncertainty 0.05
set_clock_uncertainty -hold $hold_uncertainty [get_clocks {clk_core clk_ctrl}]

# LATCHES
# In shift every gate is open and the event buffer's entry latches follow push_held in each high phase. Their borrow
# is held to 2 ns, as in the functional mode.
set_max_time_borrow 2.0 [get_clocks {clk_core clk_ctrl}]

# TEST INPUTS
# Both are held high while shifting. scan_en selects every scan input and opens the clock gates, and test_mode takes the reset pins past the synchronizers so the tester controls every register's reset.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
# Views of the routed top are written with PORT_DRIVERS at 0, since a driver would count into every arc.
if {![info exists ::env(PORT_DRIVERS)] || $::env(PORT_DRIVERS)} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# GRADE
source constraints/grade.tcl

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set ctrl [at_mean_arrival clk_ctrl]

# Scan chains
set_input_delay {*}$core -max 10.0 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0.1 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]

# Core ports
set core_in [get_ports {frame_data[*] frame_first frame_valid event_ready rst_core_n}]
set core_out [get_ports {frame_ready event_data[*] event_valid}]
set_input_delay {*}$core -max 10.0 $core_in
set_input_delay {*}$core -min 0.1 $core_in
set_output_delay {*}$core -max 10.0 $core_out
set_output_delay {*}$core -min 0.0 $core_out

# Register port
set ctrl_in [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] rst_ctrl_n}]
set ctrl_out [get_ports {reg_rdata[*] reg_ack}]
set_input_delay {*}$ctrl -max 10.0 $ctrl_in
set_input_delay {*}$ctrl -min 0.1 $ctrl_in
set_output_delay {*}$ctrl -max 10.0 $ctrl_out
set_output_delay {*}$ctrl -min 0.0 $ctrl_out

# REGISTER PORT CROSSING
# While shifting, the crossing's D paths are closed by scan_en, and the chains cross from clk_core to clk_ctrl only
# through the lockup latches, which stay timed. Hold between the domains' flops is therefore not checked; setup
# keeps the bound of the shared 50 ns period.
set ctrl_flops [all_registers -clock clk_ctrl -edge_triggered]
set core_flops [all_registers -clock clk_core -edge_triggered]
set_false_path -hold -from $ctrl_flops -to $core_flops
set_false_path -hold -from $core_flops -to $ctrl_flops
