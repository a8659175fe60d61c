# FLOORPLAN TARGETS
# Utilization is the cells' area over the rows, which the banks and their halos leave free. The flow plans 62%
# for the function's cells, and repair may add up to six points by the end of placement. The spare groups add
# their own 0.9 points on top, so the bound after placement is 0.689.
set targets {
    settings {
        UTILIZATION 0.62
        MACRO_HALO 10.0
        PIN_SIDE east
        SCAN_CHAINS 8
    }
    utilization {0.60 0.689}
    macro_halo 10.0
    macros {
        {*g_sram?0?* R0 north west}
        {*g_sram?1?* MX south west}
        {*g_sram?2?* R0 north east}
        {*g_sram?3?* MX south east}
    }
    macro_count 4
    pins {
        {* east {Metal3 Metal5}}
    }
    signal_layers {Metal1 Metal5}
    supply_pin_layer TopMetal1
    scan_chains 8
    chain_spread 0.02
}
