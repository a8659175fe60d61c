# TOP
TOP := spc_top
TOP_DIR := build/$(TOP)
TOP_FLOW := flow/top
TOP_MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
TOP_RTL = $(SLICE_RTL)
TOP_SDC := constraints/grade.tcl constraints/spc_top.func.sdc
TOP_COMMON := flow/common/open.tcl flow/common/save.tcl flow/common/extract.tcl tools/layout_hooks.tcl $(TOP_SDC)
TOP_THREADS ?= 4

# The notch-side channel may fill at most this share of its upright tracks.
NOTCH_TRACK_SHARE ?= 0.6

# The slices enter as the placed slice's views. Other views can be named on the command line.
TOP_SLICE_LEF ?= $(SLICE_DIR)/views/$(SLICE).lef
TOP_SLICE_LIB ?= $(SLICE_DIR)/views/$(SLICE)_slow_1p08V_125C.lib
TOP_SLICE_FAST_LIB ?= $(SLICE_DIR)/views/$(SLICE)_fast_1p32V_m40C.lib
TOP_FAST_LIBS = $(call cell_lib,fast_1p32V_m40C) $(foreach m,$(TOP_MACROS),$(call memory_lib,$(m),fast_1p32V_m40C)) $(TOP_SLICE_FAST_LIB)

spc_top_ENV = THREADS=$(TOP_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) DESIGN=$(TOP) \
    TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" \
    MACRO_LEFS="$(foreach m,$(TOP_MACROS),$(call memory_lef,$(m))) $(TOP_SLICE_LEF)" \
    LIB_SLOW="$(call cell_lib,slow_1p08V_125C) $(foreach m,$(TOP_MACROS),$(call memory_lib,$(m),slow_1p08V_125C)) $(TOP_SLICE_LIB)" \
    SDC=constraints/spc_top.func.sdc SIGNOFF_MODE=func SIGNOFF_CORNER=slow_1p08V_125C SIGNOFF_ROLE=slow \
    EXTRACT="$(EXTRACT)"

include $(TOP_FLOW)/settings.mk

# SYNTHESIS
# The slices are black boxes here; their timing comes from the placed slice's views in the layout.
$(TOP_DIR)/stamps/synth.sum: $(TOP_RTL) tools/synth.tcl tools/tools.mk $(TOP_SDC) FORCE
	@$(call hash,$@,$(TOP_RTL) tools/synth.tcl tools/tools.mk $(TOP_SDC),$(TOP_SYNTH) $(spc_top_ENV))

$(TOP_DIR)/synth.v: $(TOP_DIR)/stamps/synth.sum
	@mkdir -p $(@D)/logs $(@D)/reports
	@echo "$(TOP): synthesis"
	@env $(spc_top_ENV) LIB_SLOW="$(call cell_lib,slow_1p08V_125C) $(foreach m,$(TOP_MACROS),$(call memory_lib,$(m),slow_1p08V_125C))" \
	    $(TOP_SYNTH) SYNTH_TOP=$(TOP) SYNTH_FILES="$(TOP_RTL)" SYNTH_BLACKBOXES=$(SLICE) \
	    SYNTH_NETLIST=$@ SYNTH_REPORTS=$(@D)/reports \
	    $(SYNTH) > $(@D)/logs/0_synth.log 2>&1 || { tail -20 $(@D)/logs/0_synth.log; exit 1; }

# LAYOUT
TOP_VIEWS := $(TOP_SLICE_LEF) $(TOP_SLICE_LIB)

# Every stage times the slices through their views, so a stage reruns when their content changes, even where the
# checkpoint before it stays the same.
TOP_COMMON += $(TOP_VIEWS)
$(eval $(call pnr_stage,$(TOP),$(TOP_FLOW),1_floorplan,$(TOP_DIR)/synth.v,$(TOP_COMMON) $(TOP_FLOW)/floorplan.tcl,$(TOP_FLOORPLAN)))
$(eval $(call pnr_stage,$(TOP),$(TOP_FLOW),2_macros,$(TOP_DIR)/1_floorplan.odb,$(TOP_COMMON) $(TOP_FLOW)/macros.tcl,$(TOP_MACRO_PLACEMENT)))
$(eval $(call pnr_stage,$(TOP),$(TOP_FLOW),3_pins,$(TOP_DIR)/2_macros.odb,$(TOP_COMMON) $(TOP_FLOW)/pins.tcl,$(TOP_PINS)))
$(eval $(call pnr_stage,$(TOP),$(TOP_FLOW),4_scan,$(TOP_DIR)/3_pins.odb,$(TOP_COMMON) $(TOP_FLOW)/scan.tcl,$(TOP_SCAN)))
$(eval $(call pnr_stage,$(TOP),$(TOP_FLOW),5_grid,$(TOP_DIR)/4_scan.odb,$(TOP_COMMON) $(TOP_FLOW)/grid.tcl,$(TOP_GRID)))
$(eval $(call pnr_stage,$(TOP),$(TOP_FLOW),5_spares,$(TOP_DIR)/5_grid.odb,$(TOP_COMMON) $(TOP_FLOW)/spares.tcl $(TOP_FLOW)/outline.tcl flow/common/spares.tcl,$(TOP_SPARES)))
$(eval $(call pnr_stage,$(TOP),$(TOP_FLOW),6_place,$(TOP_DIR)/5_spares.odb,$(TOP_COMMON) $(TOP_FLOW)/place.tcl $(TOP_FLOW)/stitch.tcl,$(TOP_PLACEMENT)))
$(eval $(call pnr_stage,$(TOP),$(TOP_FLOW),7_cts,$(TOP_DIR)/6_place.odb,$(TOP_COMMON) $(TOP_FAST_LIBS) $(TOP_FLOW)/cts.tcl $(TOP_FLOW)/hold.tcl flow/common/wires.tcl flow/common/ties.tcl,$(TOP_CTS)))
$(eval $(call pnr_stage,$(TOP),$(TOP_FLOW),8_groute,$(TOP_DIR)/7_cts.odb,$(TOP_COMMON) $(TOP_FAST_LIBS) $(TOP_FLOW)/groute.tcl $(TOP_FLOW)/hold.tcl flow/common/wires.tcl flow/common/ties.tcl,$(TOP_GROUTE)))
$(eval $(call pnr_stage,$(TOP),$(TOP_FLOW),9_route,$(TOP_DIR)/8_groute.odb,$(TOP_COMMON) $(TOP_FAST_LIBS) $(TOP_FLOW)/route.tcl flow/common/trunks.tcl $(TOP_FLOW)/hold.tcl flow/common/wires.tcl,$(TOP_ROUTE)))
$(eval $(call pnr_stage,$(TOP),$(TOP_FLOW),10_finish,$(TOP_DIR)/9_route.odb,$(TOP_COMMON) $(TOP_FAST_LIBS) $(TOP_FLOW)/finish.tcl $(TOP_FLOW)/hold.tcl flow/common/wires.tcl,$(TOP_FINISH)))

top-synth: $(TOP_DIR)/synth.v
top-floorplan: $(TOP_DIR)/1_floorplan.odb
top-macros: $(TOP_DIR)/2_macros.odb
top-pins: $(TOP_DIR)/3_pins.odb
top-scan: $(TOP_DIR)/4_scan.odb
top-grid: $(TOP_DIR)/5_grid.odb
top-spares: $(TOP_DIR)/5_spares.odb
top-place: $(TOP_DIR)/6_place.odb
# The routed top as one GDS, with the kit's cells, the memories and the slices merged in.
TOP_GDS := $(TOP_DIR)/$(TOP).gds
TOP_CELL_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
    $(foreach m,$(TOP_MACROS),$(SRAM_DIR)/gds/$(m).gds)

$(TOP_GDS): $(TOP_DIR)/10_finish.odb $(TOP_FLOW)/gds.py $(SLICE_GDS)
	@echo "$(TOP): GDS"
	@LEF_FILES="$(TECH_LEF) $(CELL_LEFS) $(foreach m,$(TOP_MACROS),$(call memory_lef,$(m))) $(TOP_SLICE_LEF)" \
	    CELL_GDS="$(TOP_CELL_GDS)" BLOCK_GDS="$(SLICE_GDS)" $(PYTHON) $(TOP_FLOW)/gds.py $(TOP_DIR)/10_finish.def \
	    $(@:.gds=.tmp.gds) $(PLATFORM_DIR)/sg13g2.lyt > $(TOP_DIR)/logs/gds.log 2>&1 || { tail -20 $(TOP_DIR)/logs/gds.log; exit 1; }
	@mv $(@:.gds=.tmp.gds) $@

# A small picture of the routed top for the documents.
doc/layout_top.png: $(TOP_GDS) flow/common/picture.py
	@QT_QPA_PLATFORM=offscreen $(PYTHON) flow/common/picture.py $< $(PLATFORM_DIR)/sg13g2.lyp $@ 1200 740 > $(TOP_DIR)/logs/picture.log 2>&1 \
	    || { tail -20 $(TOP_DIR)/logs/picture.log; exit 1; }

top-picture: doc/layout_top.png
top-cts: $(TOP_DIR)/7_cts.odb
top-groute: $(TOP_DIR)/8_groute.odb
top-route: $(TOP_DIR)/9_route.odb
top-finish: $(TOP_DIR)/10_finish.odb
top-gds: $(TOP_GDS)
top: top-route
.PHONY: top top-synth top-floorplan top-macros top-pins top-scan top-grid top-place top-cts top-groute top-route top-finish top-gds top-picture

# A checkpoint in the tool, for a look or a script: make top-open STAGE=6_place [SCRIPT=file.tcl]
top-open:
	@env $(spc_top_ENV) STAGE_IN=$(TOP_DIR)/$(STAGE).odb STAGE_OUT=$(TOP_DIR)/scratch REPORTS=$(TOP_DIR)/scratch \
	    $(if $(SCRIPT),$(PNR) $(SCRIPT),$(PNR_SHELL))
.PHONY: top-open

# CHECKS
# Until the slice's views exist, the early check reads the synthesized netlist.
early-top: $(if $(wildcard $(TOP_SLICE_LEF)),$(TOP_DIR)/6_place.odb,$(TOP_DIR)/synth.v)
	signoff run signoff/$(TOP).toml --early $(if $(filter %.odb,$<),$(<:.odb=.def),$<) --out build/signoff/$(TOP).early

notch-channel: $(TOP_DIR)/6_place.odb
	@env $(spc_top_ENV) NOTCH_TRACK_SHARE=$(NOTCH_TRACK_SHARE) STAGE_IN=$< REPORTS=$(TOP_DIR)/reports $(PNR) scripts/notch_channel.tcl \
	    2>&1 | tee $(TOP_DIR)/reports/notch_channel.rpt | grep -E '^(notch|FAIL|PASS)'

# The landing check of the routed top: constraints that match nothing or leave endpoints untimed, illegal macros,
# unconnected supplies, unrouted nets, router violations and negative slack that signoff/pending does not list.
# CHECK_DB=FILE.odb and CHECK_SDC=FILE.sdc hold another checkpoint or constraints to the same checks.
check-flow-top: $(TOP_DIR)/9_route.odb
	@mkdir -p $(TOP_DIR)/reports
	@env $(spc_top_ENV) $(TOP_ROUTE) $(if $(CHECK_SDC),SDC=$(CHECK_SDC)) PENDING=signoff/pending STAGE_IN=$(or $(CHECK_DB),$<) REPORTS=$(TOP_DIR)/reports \
	    $(PNR) $(TOP_FLOW)/check.tcl > $(TOP_DIR)/logs/check_flow.log 2>&1; status=$$?; \
	    grep -E '^(PASS|FAIL|slack)' $(TOP_DIR)/logs/check_flow.log; \
	    grep -q '^check-flow-top: every check passed' $(TOP_DIR)/logs/check_flow.log || status=1; \
	    unmatched=$$(grep -cE 'STA-[0-9]+\] .*(not found|does nothing)' $(TOP_DIR)/logs/check_flow.log); \
	    if [ $$unmatched -ne 0 ]; then grep -E 'STA-[0-9]+\] .*(not found|does nothing)' $(TOP_DIR)/logs/check_flow.log | sort -u | head; \
	        echo "FAIL unmatched: $$unmatched messages of constraints that match nothing"; status=1; \
	    else echo "PASS unmatched"; fi; \
	    if [ $$status -ne 0 ]; then echo "check-flow-top: FAIL"; exit 1; fi; echo "check-flow-top: PASS"

# T's utilization at the floorplan and after placement, its settings and routing layers, and the scan chains.
check-floorplan-top: $(TOP_DIR)/4_scan.odb $(TOP_DIR)/6_place.odb
	@failed=0; \
	env $(spc_top_ENV) $(TOP_FLOORPLAN) $(TOP_PLACEMENT) STAGE_IN=$(TOP_DIR)/4_scan.odb CHECK_STAGE=floorplan \
	    TARGETS=$(TOP_FLOW)/targets.tcl $(PNR) scripts/check_floorplan.tcl > $(TOP_DIR)/reports/check_floorplan.rpt 2>&1 \
	    || failed=1; \
	env $(spc_top_ENV) $(TOP_FLOORPLAN) $(TOP_PLACEMENT) STAGE_IN=$(TOP_DIR)/6_place.odb \
	    TARGETS=$(TOP_FLOW)/targets.tcl $(PNR) scripts/check_floorplan.tcl >> $(TOP_DIR)/reports/check_floorplan.rpt 2>&1 \
	    || failed=1; \
	grep -E '^(FAIL|PASS)' $(TOP_DIR)/reports/check_floorplan.rpt; \
	exit $$failed

.PHONY: early-top notch-channel check-flow-top check-floorplan-top
