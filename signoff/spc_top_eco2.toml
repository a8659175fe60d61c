# Release 1.6: a CTRL.ENABLE pulse behind held beats starts, a write in flight at a core reset is not performed,
# and REVISION reads 2, made in the metal and via layers of release 1.5's routed top. The limits and the rest of
# the configuration are the top's own; the design is the patched copy of the sources.
include = ["signoff/spc_top.limits.toml", "signoff/spc_top.common.toml"]
design = "build/eco2/src/design.json"
patience = 2

[vars]
slice = "build/spc_slice"

[files]
synth = "build/eco2/synth.v"
def = "build/eco2/1_metal2.def"
gds = "build/eco2/spc_top.gds"

# Against release 1.5's routed top, as make rebuilds it. Ports, pins, outline, placement, the clock tree and every
# layer below Metal1 stay. Metal1 to Metal5 and Via1 to Via4 may change, since the edits and the router work
# there; TopMetal1, TopMetal2 and their vias may not. The two spare flops that the edits clock join the tree's
# leaves and are listed.
[frozen]
start = "build/eco/1_metal.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = ["spare_23_sdfrbpq_1_0", "spare_0_sdfrbpq_1_0"]
reason = "a metal-only change on release 1.4's base layers: existing gates and spares are rewired, two spare flops are clocked from leaves within reach, and the router changes only the touched nets and the neighbours it must move"

# GOALS OF THE ECO
# No cell is added, removed, moved or resized. The plan's edits touch 24 nets: 11 for the pending fall of enable,
# 9 for the request's age and 4 tie nets of the revision bits. The bound allows half again for neighbours that
# the router must move.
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
max = 36

# The core's synchronized reset clears the control side's request_fresh (group 0's spare flop) at once. The flop
# is no synchronizer: it feeds the hold register's select and its own next value.
[[crossing]]
scheme = "other"
from = ["u_core_reset.released"]
to = ["spare_0_sdfrbpq_1_0"]
modes = ["func"]
reason = "request_fresh is cleared at once by the core's synchronized reset; a release near a clk_ctrl edge only decides whether it sets at that edge or the next, and no request can launch before the alive synchronizer has passed the release, at least two edges later"
