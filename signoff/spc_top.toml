include = ["signoff/spc_top.limits.toml", "signoff/spc_top.common.toml"]
design = "design.json"
patience = 2

[vars]
slice = "build/spc_slice"

[files]
synth = "build/spc_top/synth.v"
def = "build/spc_top/10_finish.def"
gds = "build/spc_top/spc_top.gds"

