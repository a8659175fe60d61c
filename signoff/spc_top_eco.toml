# Release 1.1: the EVENTS register, brought into release 1.0's routed top by the ECO stage. The limits are the
# top's own; the design is the patched copy of the sources.
include = "signoff/spc_top.limits.toml"
design = "build/eco/src/design.json"
patience = 2

[vars]
slice = "build/spc_slice"

[files]
synth = "build/eco/synth.v"
def = "build/eco/3_finish.def"
gds = "build/eco/views/spc_top/spc_top.gds"

# The release leaves IHP's extra rules out above 10,000 cells, and with them a run on this die takes over an hour.
[decks]
extra_rules = false

# Against release 1.0's routed top. No cell of release 1.0 moves or goes; the new registers and the root and
# buffers of their own clock tree are the tree's only new cells and sinks.
[frozen]
start = "build/spc_top/10_finish.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_reg_core.u_event_count.*", "eco_clock_root", "clkbuf_*_eco_clock_net"]
reason = "the counter's registers are new, and hang on a tree of their own that joins release 1.0's ungated core tree at one net"

# Goals set before the first ECO run, from that patch's synthesized size: its cone copy made 757 cells (725 gates
# and 32 registers) and swept the 624 cells of release 1.0's read-data cone. Repair and the clock may add up to a
# third more, and no start cell may move. The nets were the 757 made, the 485 taken from the routed design and
# about 650 that lose a load or a driver, with half again for the router's neighbours. The patch was then made
# smaller for timing (the plan's ECO section), and the goals were kept.
[[goal]]
figure = "cells_added"
max = 1000

[[goal]]
figure = "cells_removed"
max = 700

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2850

[[mode]]
name = "func"
sdc = ["constraints/spc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spc_top.shift.sdc"]

# The scan inputs are closed by scan_en in use, and get the frame budget so that none is left untimed.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.1, 3.1]
driver = "sg13g2_buf_4"
load_ff = 20

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "spc_slice"
lef = "$slice/views/spc_slice.lef"
gds = "$slice/spc_slice.gds"
lib = { slow = "$slice/views/spc_slice_slow_1p08V_125C.lib", typical = "$slice/views/spc_slice_typ_1p20V_25C.lib", fast = "$slice/views/spc_slice_fast_1p32V_m40C.lib" }
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ctrl_n"]
modes = ["func"]
reason = "outside pins; each asserts at once and is released through its own two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_ctrl_n"]
modes = ["shift"]
reason = "test_mode takes both reset pins past their synchronizers, and the tester holds them released while shifting"

# The chains end on the register port's control-clock flops in two of the eight chains. scan_out is false-pathed
# in use and only shifts at the shared 50 ns clock.
[[crossing]]
scheme = "other"
from = ["u_reg_ctrl.*", "u_ctrl_reset.released"]
to = ["scan_out"]
reason = "scan_out carries the last flop of its chain, which reaches it only while shifting, when both clocks share one 50 ns edge; in use the port is false-pathed"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_ctrl.request_level"]
reason = "register port request, a level held until the synchronized acknowledge comes back"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_core.acknowledge_level"]
reason = "register port acknowledge, a level that falls only after the request has fallen"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_core.core_alive"]
gated_by = ["u_core_reset.released"]
reason = "the core domain's reset state; the core reset clears this synchronizer at once so no acknowledge rises during it"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.released"]
to = ["u_reg_ctrl.u_alive_sync.*"]
modes = ["func"]
reason = "the core's synchronized reset clears the control side's alive synchronizer at once; its release is harmless because core_alive is still low then"

[[crossing]]
scheme = "qualified"
from = ["u_reg_ctrl.hold_write", "u_reg_ctrl.hold_addr", "u_reg_ctrl.hold_wdata"]
reason = "held in the control domain from launch until the acknowledge falls, and read in the core only after the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_reg_core.read_data"]
reason = "held in the core domain while the acknowledge level is high, and taken in the control domain only on the synchronized acknowledge"

[[allow]]
what = "latch"
names = ["u_event_fifo.entry*"]
reason = "the event buffer is a latch array, a 64-bit entry behind each clock gate; the plan gives its timing and test"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own flops become scan flops after the floorplan and are stitched behind u_slice3, ahead of the scan outputs, after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a chain hands over from clk_ctrl flops to clk_core flops"
