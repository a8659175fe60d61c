# FLOORPLAN TARGETS
# T lies between S0 and S1. Its utilization is the cells' area over T less its memories and their halos, 60% at
# the floorplan with flops at their scan twins' area, and up to eight points more once placement has repaired.
# T's spare groups add their 1.6 points on top of that after placement, so the bound there is 0.696.
set targets {
    settings {
        UTILIZATION 0.60
        MACRO_HALO 20.0
        SCAN_CHAINS 8
    }
    region {u_slice0 u_slice1}
    floorplan_utilization {0.60 0.62}
    utilization {0.60 0.696}
    macro_halo 20.0
    signal_layers {Metal1 Metal5}
    scan_chains 8
    chain_spread 0.02
}
