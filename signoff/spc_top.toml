include = "signoff/spc_top.limits.toml"
design = "design.json"
patience = 2

[vars]
slice = "build/spc_slice"

[files]
synth = "build/spc_top/synth.v"
def = "build/spc_top/6_place.def"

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
gds = "$slice/final.gds"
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

[[crossing]]
scheme = "synchroniser"
from = ["request_level"]
reason = "register port request, a level held until the synchronized acknowledge comes back"

[[crossing]]
scheme = "synchroniser"
from = ["acknowledge_level"]
reason = "register port acknowledge, a level that falls only after the request has fallen"

[[crossing]]
scheme = "synchroniser"
from = ["core_alive"]
gated_by = ["core_rst_n"]
reason = "the core domain's reset state; the core reset clears this synchronizer at once so no acknowledge rises during it"

[[crossing]]
scheme = "qualified"
from = ["hold_write", "hold_addr", "hold_wdata"]
reason = "held in the control domain from launch until the acknowledge falls, and read in the core only after the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["core_rdata"]
reason = "held in the core domain while the acknowledge level is high, and taken in the control domain only on the synchronized acknowledge"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own flops become scan flops after the floorplan and are stitched ahead of u_slice0 after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a chain hands over from clk_ctrl flops to clk_core flops"
