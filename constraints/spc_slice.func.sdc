# CLOCK
create_clock -name clk_core -period 7.8125 [get_ports clk_core]
set setup_uncertainty 0.25
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk_core]
set hold_uncertainty 0.05
set_clock_uncertainty -hold $hold_uncertainty [get_clocks clk_core]

# LATCHES
# The frame buffer's word latches open in the high phase of the cycle after a write and take write_held, which is
# launched at the same edge, so they borrow. The borrow is held to 2 ns of the 3.9 ns high phase, and the paths
# onward from the latches are timed from there.
set_max_time_borrow 2.0 [get_clocks clk_core]

# TEST INPUTS
# Both are held low in use. scan_en then closes every scan mux and the clock gates' test enable.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LOADS
# Views of the placed slice are written with PORT_DRIVERS at 0, since a driver would count into every arc.
if {![info exists ::env(PORT_DRIVERS)] || $::env(PORT_DRIVERS)} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# GRADE
source constraints/grade.tcl

# PORT BUDGETS
# Every bc_ input and ret_ output is registered at both ends. Of the 7.8125 ns period the slice keeps 1.5625 ns
# (20%) for its pin registers and their buffers, and the top keeps 6.25 ns for its own register, the repeated
# run of about 2 mm to the farthest slice and the uncertainty.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# Output budgets are given against the registers' mean clock arrival as a number, not against a reference
# register. The layout tool times a reference register's clock pin as a capture clock (for hold its late arrival
# less the clock path shared with the launch) and sign-off's timer takes the arrival on the data's side, which put
# every output 0.06 ns apart on hold at the fast corner and 0.21 ns on setup at the slow one. A session with both
# corners takes the slow corner's mean for setup and the fast corner's for hold.
set setup_mean [mean_clock_arrival clk_core slow]
set hold_mean [mean_clock_arrival clk_core fast]

# Broadcast
set broadcast [get_ports {bc_*}]
set_input_delay {*}$core -max 6.25 $broadcast
set_input_delay {*}$core -min 0.1 $broadcast

# Return
# ret_ready selects the next value of every return FIFO entry, some 360 flops, so the slice keeps 2.8125 ns for
# it and the top drives it from a register at its arbiter.
set_input_delay {*}$core -max 5.0 [get_ports ret_ready]
set_input_delay {*}$core -min 0.1 [get_ports ret_ready]
set return [get_ports {ret_valid ret_value[*] ret_complete ret_kernel[*] ret_set[*] ret_slot[*]}]
set_output_delay -clock clk_core -max [expr {6.25 - $setup_mean}] $return
set_output_delay -clock clk_core -min [expr {0.0 - $hold_mean}] $return

# Reset
# rst_n comes from the top's reset synchronizer and reaches some 2,100 flops here, so the slice keeps 4.6875 ns
# (60%) for its reset tree and the top 3.125 ns for the run to the pin.
set_input_delay {*}$core -max 3.125 [get_ports rst_n]
set_input_delay {*}$core -min 0.1 [get_ports rst_n]

# Scan
# The chains only shift in the shift mode. Here scan_in reaches no timed pin, and scan_out carries the last
# flop of its chain, so both take the broadcast's and the return's budgets.
set_input_delay {*}$core -max 6.25 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0.1 [get_ports {scan_in[*]}]
set_output_delay -clock clk_core -max [expr {6.25 - $setup_mean}] [get_ports {scan_out[*]}]
set_output_delay -clock clk_core -min [expr {0.0 - $hold_mean}] [get_ports {scan_out[*]}]
