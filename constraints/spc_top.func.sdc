# CLOCKS
create_clock -name clk_core -period 7.8125 [get_ports clk_core]
create_clock -name clk_ctrl -period 31.25 [get_ports clk_ctrl]
set setup_uncertainty 0.25
set_clock_uncertainty -setup $setup_uncertainty [get_clocks {clk_core clk_ctrl}]
set hold_uncertainty 0.05
set_clock_uncertainty -hold $hold_uncertainty [get_clocks {clk_core clk_ctrl}]

# LATCHES
# The event buffer's entry latches open in the high phase of the cycle after a write and take push_held, which is
# launched at the same edge, so they borrow. The borrow is held to 2 ns of the 3.9 ns high phase, and the paths
# onward from the latches are timed from there.
set_max_time_borrow 2.0 [get_clocks {clk_core clk_ctrl}]

# TEST INPUTS
# Both are held low in use. scan_en then closes every scan mux and the clock gates' test enable, and test_mode keeps the reset synchronizers in the reset paths.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# Frame stream
set frame_in [get_ports {frame_data[*] frame_first frame_valid}]
set_input_delay {*}$core -max 3.1 $frame_in
set_input_delay {*}$core -min 0.1 $frame_in
set_output_delay {*}$core -max 3.1 [get_ports frame_ready]
set_output_delay {*}$core -min 0.0 [get_ports frame_ready]

# Event stream
set_input_delay {*}$core -max 3.9 [get_ports event_ready]
set_input_delay {*}$core -min 0.1 [get_ports event_ready]
set event_out [get_ports {event_data[*] event_valid}]
set_output_delay {*}$core -max 3.9 $event_out
set_output_delay {*}$core -min 0.0 $event_out

# Register port
set reg_in [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_out [get_ports {reg_rdata[*] reg_ack}]
set_input_delay {*}$ctrl -max 14.0 $reg_in
set_input_delay {*}$ctrl -min 0.1 $reg_in
set_output_delay {*}$ctrl -max 14.0 $reg_out
set_output_delay {*}$ctrl -min 0.0 $reg_out

# Scan ports
# They carry data only while shifting, which the shift mode times. Here scan_en closes every path from scan_in,
# and the false path drops those from the chains' last flops to scan_out.
set_input_delay {*}$core -max 3.1 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0.1 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 3.1 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]
set_false_path -to [get_ports {scan_out[*]}]

# RESETS
# Both resets assert asynchronously at every register that they clear. The bound holds the assertion to one core period from the pin, and there is no hold relation to any clock.
set_max_delay 7.8125 -ignore_clock_latency -from [get_ports {rst_core_n rst_ctrl_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_ctrl_n}]

# REGISTER PORT CROSSING
# Request and acknowledge are levels through two-flop synchronizers, and the held address, data and read data do not move until the synchronized level has. One core period bounds every path between the domains, so the held words settle before the second synchronizer stage samples the level that qualifies them.
set ctrl_registers [all_registers -clock clk_ctrl]
set core_registers [all_registers -clock clk_core]
set_max_delay 7.8125 -ignore_clock_latency -from $ctrl_registers -to $core_registers
set_false_path -hold -from $ctrl_registers -to $core_registers
set_max_delay 7.8125 -ignore_clock_latency -from $core_registers -to $ctrl_registers
set_false_path -hold -from $core_registers -to $ctrl_registers
