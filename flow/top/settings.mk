# SYNTHESIS
# Scan flops come in after the floorplan, and only the RTL's own clock gates are used. The event buffer is
# a latch array, and takes the plain high-transparent latch.
TOP_SYNTH := SYNTH_EFFORT=high \
    SYNTH_DONT_USE="sg13g2_sdfrbp_* sg13g2_sdfrbpq_* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1"

# FLOORPLAN
# T is sized for 60% utilization of what its memories and their halos leave free, with flops at their scan
# twins' area, and its width is rounded down to a site. Channels between slices are at most 40 um. The one
# beside the notch carries the broadcast, the returns of S2 and S3, scan, resets, test and the clock. At 89.76 um
# it has 374 upright tracks on Metal2 and Metal4 (0.48 um pitch), 368 beside the two trunk legs to S2 and S3 at
# double width and spacing, so the 293 global routes that crossed the mouth of an 80.64 um channel would take 80%
# of them. The die margins carry no wires, since every pin enters straight into rows or channels, and keep to
# the slice's own 5 um. From release 1.4 T keeps release 1.3's width of 1,041.60 um, which the chip takes: the
# revision register's tie cells would widen it by one site.
TOP_FLOORPLAN := UTILIZATION=0.60 TOP_WIDTH=1041.60 MACRO_HALO=20.0 DIE_MARGIN=5.0 CHANNEL=40.0 NOTCH_CHANNEL=89.76 \
    SIGNAL_LAYERS=Metal2-Metal5 CLOCK_LAYERS=Metal2-Metal5

# MACROS
# The memory column's west halo lines up with the notch-side channel, and the channel of rows between the
# column and S1 takes the rest of T's width. Its 419 upright global routes beside the south noise bank would take
# over 80% of its tracks below 126 um, where the stage stops.
TOP_MACRO_PLACEMENT := MACRO_HALO=20.0 EQUALIZER_SHARE=0.4 EAST_CHANNEL_MIN=126.0

# PINS
TOP_PINS := EDGE_PIN_LAYERS="Metal2 Metal4" EDGE_PIN_PITCH=0.96 SIDE_PIN_LAYERS="Metal3 Metal5" SIDE_PIN_PITCH=1.26

# SCAN
# The event buffer's latches stay out of the chains.
TOP_SCAN := LATCH_ARRAYS="u_event_fifo.entry*"

# POWER GRID
# TopMetal2 straps stay under 5 um wide, so TM2.bR never asks for more than their own spacing.
TOP_GRID := STRAP_TM1_WIDTH=2.2 STRAP_TM1_PITCH=50.4 STRAP_TM2_WIDTH=4.0 STRAP_TM2_PITCH=50.4

# SPARES
# The same groups as the slice's, within reach of every row of T, the leg and the channels. The hand-built
# clock's places are kept clear of them.
TOP_TRUNK_PLACES := TAP_OFFSET=10.0 LEG_OFFSET=12.0
TOP_SPARES := SPARE_GROUP="$(SPARE_GROUP)" SPARE_TIE=sg13g2_tielo SPARE_REACH=150.0 $(TOP_TRUNK_PLACES)

# PLACEMENT
# Each slice output gets a buffer at its pin, and the memories' clocks are taken at the lead that the tree gives
# them.
TOP_PLACEMENT := PLACE_DENSITY=0.70 SLICE_OUTPUT_BUFFER=sg13g2_buf_4 SCAN_CHAINS=8 MACRO_HALO=20.0 MACRO_CLOCK_LEAD=0.1 CAP_MARGIN=20 SLEW_MARGIN=0 SETUP_MARGIN=0.0 \
    SIGNAL_LAYERS=Metal2-Metal5 CLOCK_LAYERS=Metal2-Metal5

# CELLS FOR REPAIR
# Repair and the tree add buffers, sizes and delay cells only. Latches, tristates, the bus keeper and the
# antenna diode never serve there, and fill comes in at the end.
TOP_DONT_USE := DONT_USE="sg13g2_lgcp_1 sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dlh* sg13g2_dll* sg13g2_sdfbbp_1 sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*"

# WIRES
# As in the slice, estimates and extractions from the tree on take sign-off's capacitance scale for each corner.
TOP_WIRES := WIRE_CAP_SCALES="slow 1.12 typical 1.0 fast 0.88" RCX_RULES=rcx_patterns.rules

# HOLD
# From the tree on, every stage times the slow and the fast corner together, and repair keeps these margins at
# both. Registers keep 0.05 ns and the memories' inputs 0.1 ns, for the routed wires and the memories' 1 ns of
# hold (0.4 ns at fast), which delay cells meet.
TOP_HOLD := LIB_FAST="$(TOP_FAST_LIBS)" HOLD_MARGIN=0.05 MEMORY_HOLD_MARGIN=0.1

# CLOCK TREE
# The trunk and the legs to the slices are repeated every 400 um at most. The memories' clocks lead the top's
# registers' mean by 0.1 ns on the routed wires, and their branch is estimated on Metal4's values, which read
# within 0.05 ns of the routed wires, so the trims aim at that lead directly. The slices' registers are set
# 0.15 ns later than the top's estimated mean, since the top's register trees read 0.05 to 0.15 ns later on the
# routed wires and flat timing takes late arrivals where the balance takes the middle of early and late. Without
# that the top's trees were the latest sinks of the hierarchy and flat skew reached 0.769 ns (run outline-05).
# Leaves drive at most 8 pins, the Liberty fanout limit. Each cell of the hand-built trunk keeps two free sites
# (0.96 um) on both sides, so that the trunk rule's wires reach every trim's pin on Metal4 and Metal5.
TOP_CTS := $(TOP_TRUNK_PLACES) TRUNK_STEP=400 LEG_STEP=400 TRUNK_CELL=sg13g2_buf_16 \
    LEG_CELL=sg13g2_buf_16 MEMORY_CELL=sg13g2_buf_8 CTRL_CELL=sg13g2_buf_8 TRIM_CELL=sg13g2_buf_4 \
    CTS_CLUSTER_SIZE=8 TRUNK_LAYERS=Metal4-Metal5 CTS_MAX_SLEW=0.2 CTS_MAX_SKEW=0.15 CLOCK_TOLERANCE=0.06 MACRO_HALO=20.0 \
    REGISTER_TREE_ALLOWANCE=0.15 TRUNK_CELL_PADDING=2 \
    MACRO_CLOCK_LEAD=0.1 CAP_MARGIN=20 SLEW_MARGIN=40 SETUP_MARGIN=0.0 $(TOP_HOLD) $(TOP_WIRES) $(TOP_DONT_USE) \
    SIGNAL_LAYERS=Metal2-Metal5 CLOCK_LAYERS=Metal2-Metal5

# GLOBAL ROUTE
# Capacity is cut most on Metal2 and Metal3, where pin access crowds the detailed router, but far less than in the
# slice, since every upright wire between T's north and south halves shares the channels beside the memories.
# Repair here keeps 30% of the slew limit in hand, which extraction takes. The drivers of the scan and test trees,
# which have no timing in use, keep their loads within 40% of the grade's 1.0 ns.
TOP_GROUTE := GRT_ADJUSTMENTS="Metal2 0.05 Metal3 0.05 Metal4 0.05 Metal5 0.05" ANTENNA_CELL=sg13g2_antennanp \
    ANTENNA_MARGIN=10 CAP_MARGIN=20 SLEW_MARGIN=30 CASE_TREE_SLEW=0.4 SETUP_MARGIN=0.05 $(TOP_HOLD) $(TOP_WIRES) $(TOP_DONT_USE) \
    SIGNAL_LAYERS=Metal2-Metal5 CLOCK_LAYERS=Metal2-Metal5

# DETAILED ROUTE
TOP_ROUTE := TRUNK_LAYERS=Metal4-Metal5 TRUNK_ACCESS=2.0 TRUNK_ROUNDS=3 TRUNK_CROWD=3.0 DRT_END_ITER=64 SLEW_MARGIN=10 CAP_MARGIN=10 $(TOP_HOLD) $(TOP_WIRES) $(TOP_DONT_USE) \
    SIGNAL_LAYERS=Metal2-Metal5 CLOCK_LAYERS=Metal2-Metal5

# FINISH
TOP_FINISH := FILL_CELLS="sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1" $(TOP_HOLD) $(TOP_WIRES)
