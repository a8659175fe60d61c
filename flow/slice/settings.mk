# SYNTHESIS
# Scan flops come in after the floorplan, and only the RTL's own clock gates are used.
SLICE_SYNTH := SYNTH_EFFORT=high \
    SYNTH_DONT_USE="sg13g2_sdfrbp_* sg13g2_sdfrbpq_* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1"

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

# PLACEMENT
# The banks' clock pins are planned 0.3 ns ahead of the registers' mean.
SLICE_PLACEMENT := PLACE_DENSITY=0.80 MACRO_CLOCK_LEAD=0.3 CAP_MARGIN=0 SLEW_MARGIN=0 $(SLICE_SCAN) $(SLICE_LAYERS)

# ALL STAGES
SLICE_SETTINGS := $(SLICE_FLOORPLAN) $(SLICE_PINS) $(SLICE_SCAN) $(SLICE_GRID) $(SLICE_PLACEMENT)
