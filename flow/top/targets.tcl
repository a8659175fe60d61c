# FLOORPLAN TARGETS
# T lies between S0 and S1. Its utilization is the cells' area over T less its memories and their halos, 60% at
# the floorplan with flops at their scan twins' area, and up to eight points more once placement has repaired.
# T's spare groups add their 1.6 points on top of that after placement, so the bound there is 0.696.
# The memory halo is cut from T's rows, and the slices keep no halo. Frame pins stand on the notch's inner edges.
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
    macros {
        {u_slice0 R0 any any}
        {u_slice1 MY any any}
        {u_slice2 R0 any any}
        {u_slice3 R0 any any}
        {*u_equalizer*g_bank?0?* R0 any any}
        {*u_equalizer*g_bank?1?* MX any any}
        {*u_kernel_store* R0 any any}
        {*u_detector* MX any any}
    }
    macro_count 8
    pins {
        {frame_* notch {Metal2 Metal4}}
        {event_* south {Metal2 Metal4}}
        {reg_* south {Metal2 Metal4}}
        {clk_* west {Metal3 Metal5}}
        {rst_* west {Metal3 Metal5}}
        {test_mode west {Metal3 Metal5}}
        {scan_* west {Metal3 Metal5}}
    }
    supply_pin_layer TopMetal2
    signal_layers {Metal1 Metal5}
    scan_chains 8
    chain_spread 0.02
}
