# SYNTHESIS
# Scan flops come in after the floorplan, and only the RTL's own clock gates are used. The frame buffer is
# the only latch array, and takes the plain high-transparent latch.
SLICE_SYNTH := SYNTH_EFFORT=high \
    SYNTH_DONT_USE="sg13g2_sdfrbp_* sg13g2_sdfrbpq_* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1"

# LAYERS
# Signals and clocks route on Metal2 to Metal5 over the cells' own Metal1, and never above Metal5.
SLICE_LAYERS := SIGNAL_LAYERS=Metal2-Metal5 CLOCK_LAYERS=Metal2-Metal5

# BANKS
SLICE_BANKS := MACRO_HALO=10.0 BANK_GAP=20.0

# FLOORPLAN
# Utilization counts the cells, with flops at their scan twins' area, over the core that the banks and their
# halos leave free.
SLICE_FLOORPLAN := UTILIZATION=0.62 CORE_MARGIN=5.0 $(SLICE_BANKS) $(SLICE_LAYERS)

# MACROS
SLICE_MACRO_PLACEMENT := $(SLICE_BANKS)

# PINS
SLICE_PINS := PIN_SIDE=east PIN_LAYERS="Metal3 Metal5" PIN_PITCH=2.52 CLOCK_PIN_LAYER=Metal5

# SCAN
SLICE_SCAN := SCAN_CHAINS=8

# POWER GRID
SLICE_GRID := STRAP_TM1_WIDTH=3.0 STRAP_TM1_PITCH=60.0 BANK_STRAP_WIDTH=2.0 BANK_STRAP_PITCH=20.16

# SPARES
# Groups of spare cells for a later fix in metal alone, each within reach of every cell of the band.
SPARE_GROUP := sg13g2_inv_2 2 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_xor2_1 1 sg13g2_a21oi_1 1 sg13g2_o21ai_1 1 \
    sg13g2_mux2_1 1 sg13g2_buf_4 1 sg13g2_sdfrbpq_1 1 sg13g2_tiehi 1
SLICE_SPARES := SPARE_GROUP="$(SPARE_GROUP)" SPARE_TIE=sg13g2_tielo SPARE_REACH=150.0

# PLACEMENT
# The banks' clock pins are planned 0.2 ns ahead of the registers' mean.
SLICE_PLACEMENT := PLACE_DENSITY=0.80 AREA_PER_PERIOD=20 MACRO_CLOCK_LEAD=0.2 CAP_MARGIN=0 SLEW_MARGIN=0 $(SLICE_SCAN) $(SLICE_LAYERS)

# CELLS FOR REPAIR
# Repair and the tree add buffers, sizes and delay cells only. Latches, tristates, the bus keeper and the
# antenna diode never serve there, and fill and decap cells come in at the end.
SLICE_DONT_USE := DONT_USE="sg13g2_lgcp_1 sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dlh* sg13g2_dll* sg13g2_sdfbbp_1 sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*"

# WIRES
# Sign-off extracts once and scales capacitance by corner, 1.12 at the slow corner and 0.88 at the fast one.
# Estimates and extractions from the tree on take the same scale.
SLICE_WIRES := WIRE_CAP_SCALES="slow 1.12 typical 1.0 fast 0.88" RCX_RULES=rcx_patterns.rules

# HOLD
# From the tree on, every stage times the slow and the fast corner together, and repair keeps these margins at
# both. Registers keep 0.05 ns for the routed wires, which take about 0.02 ns from the global route's figure.
# The banks keep 0.1 ns more, since the early bank clock leaves their 1 ns of hold (0.4 ns at fast) to delay
# cells.
SLICE_HOLD := LIB_FAST="$(SLICE_FAST_LIBS)" HOLD_MARGIN=0.05 BANK_HOLD_MARGIN=0.1

# CLOCK TREE
# Leaves drive at most 8 pins, the Liberty fanout limit. The tree aims well under the grade's 0.5 ns so that
# clock pins stay sharp at the typical corner too. The banks' clock buffers are placed at their pins and
# clocked 0.2 ns ahead of the registers' mean, which the routed wires took to 0.4 ns and more at 0.3. The tree
# is built of buffers up to sg13g2_buf_8: with sg13g2_buf_16 as well it took a fifth more power for the same
# slew at the pins.
SLICE_CTS := CTS_CLUSTER_SIZE=8 CTS_MAX_SLEW=0.2 CTS_MAX_SKEW=0.3 TRUNK_LAYERS=Metal4-Metal5 \
    CTS_BUFFERS="sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8" \
    CLOCK_PIN_LAYER=Metal5 \
    MACRO_CLOCK_LEAD=0.2 PORT_BUFFER=sg13g2_buf_8 CLOCK_PORT_BUFFER=sg13g2_buf_16 \
    SETUP_MARGIN=0.1 CAP_MARGIN=0 SLEW_MARGIN=0 \
    $(SLICE_HOLD) $(SLICE_WIRES) $(SLICE_DONT_USE) $(SLICE_LAYERS)

# GLOBAL ROUTE
# Capacity is cut most on Metal2 and Metal3, where pin access crowds the detailed router. Repair here aims a
# fifth of a nanosecond past the clock, which routing and extraction have taken back so far, and keeps 10% of
# the slew limit for the routed wires, which took a weak driver 4% over it.
SLICE_GROUTE := GRT_ADJUSTMENTS="Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15" ANTENNA_MARGIN=10 \
    SETUP_MARGIN=0.2 CAP_MARGIN=0 SLEW_MARGIN=10 \
    $(SLICE_HOLD) $(SLICE_WIRES) $(SLICE_DONT_USE) $(SLICE_LAYERS)

# DETAILED ROUTE
SLICE_ROUTE := TRUNK_LAYERS=Metal4-Metal5 TRUNK_ACCESS=2.0 TRUNK_ROUNDS=3 TRUNK_CROWD=3.0 DRT_END_ITER=64 ROUTE_SETUP_MARGIN=0.25 SLEW_MARGIN=5 CAP_MARGIN=5 RCX_RULES=rcx_patterns.rules $(SLICE_HOLD) $(SLICE_WIRES) $(SLICE_DONT_USE) $(SLICE_LAYERS)

# FINISH
SLICE_FINISH := FILL_CELLS="sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1" $(SLICE_HOLD) $(SLICE_WIRES) $(SLICE_LAYERS)

# ALL STAGES
SLICE_SETTINGS := $(SLICE_FLOORPLAN) $(SLICE_PINS) $(SLICE_SCAN) $(SLICE_GRID) $(SLICE_SPARES) $(SLICE_PLACEMENT) $(SLICE_CTS) $(SLICE_GROUTE) $(SLICE_ROUTE) $(SLICE_FINISH)
