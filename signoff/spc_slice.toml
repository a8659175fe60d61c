include = "signoff/spc_slice.limits.toml"
design = "designs/spc_slice.json"

[files]
synth = "build/spc_slice/synth.v"
def = "build/spc_slice/10_finish.def"
gds = "build/spc_slice/spc_slice.gds"

# The slice has over 10,000 cells, so its runs leave out the kit's extra rules, as a release does.
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/spc_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spc_slice.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The slice's bench compiles the top around it, so the top's memories need their models here too.
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# The slice has no synchronizer or other logic that test mode bypasses, so its test_mode port is read by
# nothing. The port stays so that the slice's ports are those of the architecture, and the top drives it.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice has no logic that test mode bypasses; the port is kept for the architecture's port list"

[[allow]]
what = "latch"
names = ["u_frame.g_half*"]
reason = "the frame buffer is a latch array, a 32-bit word behind each clock gate; the plan gives its timing and test"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops become scan flops after the floorplan, and the chains are stitched after the first global placement"

# PORT BUDGETS
# The slice keeps a share of the period at its pins, as the functional SDC derives from the top's floorplan.
[[timing.port]]
name = "bc_*"
modes = ["func"]
input_ns = [0.1, 6.25]

[[timing.port]]
name = "ret_ready"
modes = ["func"]
input_ns = [0.1, 5.0]

[[timing.port]]
name = "ret_*"
modes = ["func"]
output_ns = [0.0, 6.25]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.1, 3.125]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.1, 6.25]
output_ns = [0.0, 6.25]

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

# The slice alone, with noise on the inputs that its interface leaves free: every input in reset, and the pass
# fields and kernel columns outside the cycles that give them. The top never drives them so, and its bench can't.
[[extra_bench]]
top = "spc_slice_tb"
files = ["tb/spc_slice_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

# POWER
# Release 1.2 is to take power and workload energy at least 15% below release 1.1's (38.6 mW and 57,674 nJ), on the
# same workload at the same corner and period.
[[goal]]
figure = "power_mw"
max = 32.8

[[goal]]
figure = "workload_energy_nj"
max = 49020
