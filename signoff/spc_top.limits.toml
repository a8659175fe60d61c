kind = "block"
kit = "ihp-sg13g2"
cells = 42000

[limits]
ir_drop_pct = 1.0

[timing]
max_slew_ns = 1.0

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.8125
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_ctrl"
modes = ["func"]
period_ns = 31.25
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = "frame_*"
modes = ["func"]
input_ns = [0.1, 3.1]
output_ns = [0.0, 3.1]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "event_*"
modes = ["func"]
input_ns = [0.1, 3.9]
output_ns = [0.0, 3.9]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.1, 14.0]
output_ns = [0.0, 14.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.1, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[[goal]]
figure = "bench_hop_cycles"
max = 1152

# Bounding box of the L at RTL freeze; the L's own area against the die plan is measured by the project
[[goal]]
figure = "die_area_um2"
max = 12826300
