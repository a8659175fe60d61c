# Release 1.7: every edge of CTRL.ENABLE behind held beats takes effect in order, a write raised after the first
# clk_ctrl edge that finds rst_core_n high is performed, and REVISION reads 3, made in the metal and via layers of
# release 1.6's routed top. The limits and the rest of the configuration are the top's own; the design is the
# patched copy of the sources.
include = ["signoff/spc_top.limits.toml", "signoff/spc_top.common.toml"]
design = "build/eco3/src/design.json"
patience = 2

[vars]
slice = "build/spc_slice"

[files]
synth = "build/eco3/synth.v"
def = "build/eco3/1_metal3.def"
gds = "build/eco3/spc_top.gds"

# Against release 1.6's routed top, as make rebuilds it. Ports, pins, outline, placement, the clock tree and every
# layer below Metal1 stay. Metal1 to Metal5 and Via1 to Via4 may change, since the edits and the router work
# there; TopMetal1, TopMetal2 and their vias may not. The spare flop that the edits clock joins a leaf of the tree
# and is listed.
[frozen]
start = "build/eco2/1_metal2.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = ["spare_16_sdfrbpq_1_0"]
reason = "a metal-only change on release 1.4's base layers: existing gates and spares are rewired, one spare flop is clocked from the leaf of the flops it works with, and the router changes only the touched nets and the neighbours it must move"

# GOALS OF THE ECO
# No cell is added, removed, moved or resized. The plan's edits touch 20 nets: 14 for the pending rise of enable,
# 4 for the request's age and 2 tie nets of a revision bit. The bound allows half again for neighbours that the
# router must move.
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
max = 30

# The reset pin clears the control side's request_fresh (group 0's spare flop) at once. The flop is no
# synchronizer: it feeds the hold register's select and its own next value.
[[crossing]]
scheme = "other"
from = ["rst_core_n"]
to = ["spare_0_sdfrbpq_1_0"]
modes = ["func"]
reason = "request_fresh is cleared at once by rst_core_n; a release within the flop's recovery window of a clk_ctrl edge only decides whether that edge or the next is the first to find the pin high, which the interface notes allow for, and the flag is read only at a launch, which waits for the alive synchronizer to pass the core domain's release, at least two clk_ctrl edges later"
