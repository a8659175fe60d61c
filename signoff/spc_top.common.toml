# The release leaves IHP's extra rules out above 10,000 cells, and with them a run on this die takes over an hour.
[decks]
extra_rules = false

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
to = ["u_core_reset.*", "u_ctrl_reset.*"]
modes = ["func"]
reason = "outside pins; each asserts at once and is released through its own two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_ctrl_n"]
modes = ["shift"]
reason = "test_mode takes both reset pins past their synchronizers, and the tester holds them released while shifting"

# The chains that hold control-clock flops end on one of them, as the stitch by location leaves them. In release
# 1.4's layout chains 0 and 1 end on register port flops; release 1.3's also ended one on the control reset
# synchronizer's last stage, which then needs its own name here. scan_out is false-pathed in use and only shifts
# at the shared 50 ns clock.
[[crossing]]
scheme = "other"
from = ["u_reg_ctrl.*"]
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
reason = "lockup latches on the last clk_core flop's clock, where a chain hands over from its clk_core flops to its clk_ctrl flops"

# POWER
# Release 1.2 is to take power and workload energy, the slices included, at least 15% below release 1.1's
# (179.4 mW and 268,052 nJ), on the same workload at the same corner and period.
[[goal]]
figure = "power_mw"
max = 152.5

[[goal]]
figure = "workload_energy_nj"
max = 227840
