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
TOP_MACRO_PLACEMENT := MACRO_HALO=20.0 EQUALIZER_SHARE=0.4

# PINS
TOP_PINS := EDGE_PIN_LAYERS="Metal2 Metal4" EDGE_PIN_PITCH=0.96 SIDE_PIN_LAYERS="Metal3 Metal5" SIDE_PIN_PITCH=1.26

# SCAN
TOP_SCAN :=

# POWER GRID
# TopMetal2 straps stay under 5 um wide, so TM2.bR never asks for more than their own spacing.
TOP_GRID := STRAP_TM1_WIDTH=2.2 STRAP_TM1_PITCH=50.4 STRAP_TM2_WIDTH=4.0 STRAP_TM2_PITCH=50.4

# PLACEMENT
TOP_PLACEMENT := PLACE_DENSITY=0.70 SCAN_CHAINS=8 MACRO_HALO=20.0 MACRO_CLOCK_LEAD=0.3 CAP_MARGIN=20 SLEW_MARGIN=0 SETUP_MARGIN=0.0 \
    SIGNAL_LAYERS=Metal2-Metal5 CLOCK_LAYERS=Metal2-Metal5
