# Release 1.5: a restart clears the seeded flags, and REVISION reads 1, made in the metal and via layers of release
# 1.4's routed top. The limits and the rest of the configuration are the top's own; the design is the patched
# copy of the sources.
include = ["signoff/spc_top.limits.toml", "signoff/spc_top.common.toml"]
design = "build/eco/src/design.json"
patience = 2

[vars]
slice = "build/spc_slice"

[files]
synth = "build/eco/synth.v"
def = "build/eco/1_metal.def"
gds = "build/eco/spc_top.gds"

# Against release 1.4's routed top, as make rebuilds it. Ports, pins, outline, placement, the clock tree's cells
# and every layer below Metal1 stay. Metal1 to Metal5 and Via1 to Via4 may change, since the edits and the router
# work there; TopMetal1, TopMetal2 and their vias may not. No exception is taken.
[frozen]
start = "build/spc_top/10_finish.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal-only change on release 1.4's base layers: existing gates and spares are rewired, and the router changes only the touched nets and the neighbours it must move"

# GOALS OF THE ECO
# No cell is added, removed, moved or resized. The plan's edits touch 11 nets: 5 that gain an input of a spare,
# the datapath buffer's old input, the spares' tie net, the 2 new nets from the spares' outputs, and the revision
# bit's two tie nets. The bound allows half again for neighbours that the router must move.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 17
