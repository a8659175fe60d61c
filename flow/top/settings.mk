# SYNTHESIS
# Scan flops come in after the floorplan, and only the RTL's own clock gates are used.
TOP_SYNTH := SYNTH_EFFORT=high \
    SYNTH_DONT_USE="sg13g2_sdfrbp_* sg13g2_sdfrbpq_* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1"

# FLOORPLAN
# T is sized for 60% utilization of what its memories and their halos leave free, with flops at their scan
# twins' area. Channels between slices are at most 40 um. The one beside the notch carries the broadcast (86),
# the returns of S2 and S3 (47 each), scan, resets, test and the clock, about 192 wires, which at half of the
# upright tracks on Metal2 and Metal4 (0.48 um pitch) need 92 um.
TOP_FLOORPLAN := UTILIZATION=0.60 MACRO_HALO=20.0 DIE_MARGIN=10.0 CHANNEL=40.0 NOTCH_CHANNEL=96.0 \
    SIGNAL_LAYERS=Metal2-Metal5 CLOCK_LAYERS=Metal2-Metal5

# MACROS
# The channel of rows between the memories and S1 takes S1's pins and half of T's upright wires. At 100 to 120 um
# the global route overflowed at the kernel store's south-east corner, and at 140 um in the narrower west channel.
TOP_MACRO_PLACEMENT := MACRO_HALO=20.0 EQUALIZER_SHARE=0.4 EAST_CHANNEL=130.0

# PINS
TOP_PINS := EDGE_PIN_LAYERS="Metal2 Metal4" EDGE_PIN_PITCH=0.96 SIDE_PIN_LAYERS="Metal3 Metal5" SIDE_PIN_PITCH=1.26

# SCAN
TOP_SCAN :=

# POWER GRID
# TopMetal2 straps stay under 5 um wide, so TM2.bR never asks for more than their own spacing.
TOP_GRID := STRAP_TM1_WIDTH=2.2 STRAP_TM1_PITCH=50.4 STRAP_TM2_WIDTH=4.0 STRAP_TM2_PITCH=50.4

# PLACEMENT
# Each slice output gets a buffer at its pin.
TOP_PLACEMENT := PLACE_DENSITY=0.70 SLICE_OUTPUT_BUFFER=sg13g2_buf_4 SCAN_CHAINS=8 MACRO_HALO=20.0 MACRO_CLOCK_LEAD=0.3 CAP_MARGIN=20 SLEW_MARGIN=0 SETUP_MARGIN=0.0 \
    SIGNAL_LAYERS=Metal2-Metal5 CLOCK_LAYERS=Metal2-Metal5

# CELLS FOR REPAIR
# Repair and the tree add buffers, sizes and delay cells only. Latches, tristates, the bus keeper and the
# antenna diode never serve there, and fill comes in at the end.
TOP_DONT_USE := DONT_USE="sg13g2_lgcp_1 sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dlh* sg13g2_dll* sg13g2_sdfbbp_1 sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*"

# HOLD
# From the tree on, every stage times the slow and the fast corner together, and repair keeps these margins at
# both. Registers keep 0.05 ns and the memories' inputs 0.1 ns, for the routed wires and the memories' 1 ns of
# hold (0.4 ns at fast), which delay cells meet.
TOP_HOLD := LIB_FAST="$(TOP_FAST_LIBS)" HOLD_MARGIN=0.05 MEMORY_HOLD_MARGIN=0.1

# CLOCK TREE
# The trunk and the legs to the slices are repeated every 400 um at most. The memories' clocks lead the registers'
# mean by 0.3 ns. Leaves drive at most 8 pins, the Liberty fanout limit.
TOP_CTS := TAP_OFFSET=10.0 LEG_OFFSET=12.0 TRUNK_STEP=400 LEG_STEP=400 TRUNK_CELL=sg13g2_buf_16 \
    LEG_CELL=sg13g2_buf_16 MEMORY_CELL=sg13g2_buf_8 CTRL_CELL=sg13g2_buf_8 TRIM_CELL=sg13g2_buf_4 \
    CTS_CLUSTER_SIZE=8 TRUNK_LAYERS=Metal4-Metal5 CTS_MAX_SLEW=0.2 CTS_MAX_SKEW=0.15 CLOCK_TOLERANCE=0.06 MACRO_HALO=20.0 \
    MACRO_CLOCK_LEAD=0.3 CAP_MARGIN=20 SLEW_MARGIN=40 SETUP_MARGIN=0.0 $(TOP_HOLD) $(TOP_DONT_USE) \
    SIGNAL_LAYERS=Metal2-Metal5 CLOCK_LAYERS=Metal2-Metal5

# GLOBAL ROUTE
# Capacity is cut most on Metal2 and Metal3, where pin access crowds the detailed router, but far less than in the
# slice, since every upright wire between T's north and south halves shares the channels beside the memories.
# Repair here keeps 30% of the slew limit in hand, which extraction takes.
TOP_GROUTE := GRT_ADJUSTMENTS="Metal2 0.05 Metal3 0.05 Metal4 0.05 Metal5 0.05" ANTENNA_CELL=sg13g2_antennanp \
    ANTENNA_MARGIN=10 CAP_MARGIN=20 SLEW_MARGIN=30 SETUP_MARGIN=0.05 $(TOP_HOLD) $(TOP_DONT_USE) \
    SIGNAL_LAYERS=Metal2-Metal5 CLOCK_LAYERS=Metal2-Metal5

# DETAILED ROUTE
TOP_ROUTE := DRT_END_ITER=64 RCX_RULES=rcx_patterns.rules $(TOP_HOLD) $(TOP_DONT_USE) \
    SIGNAL_LAYERS=Metal2-Metal5 CLOCK_LAYERS=Metal2-Metal5

# FINISH
TOP_FINISH := FILL_CELLS="sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1" RCX_RULES=rcx_patterns.rules $(TOP_HOLD)
