# Every level is built in stages: synthesis, then one place-and-route script a stage under flow/LEVEL/, each
# leaving a checkpoint (.odb and .def) in build/DESIGN/. A stage reruns only when the content of its inputs
# changes: build/DESIGN/stamps/STAGE.sum holds a hash of its scripts, its settings and the checkpoint before it,
# and is rewritten only when that hash changes. Tool commands and options are in tools/tools.mk, and
# tools/README.rst describes these conventions for new levels.

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

THREADS ?= 8

# The default builds the databases, GDS and views of both levels.
.DEFAULT_GOAL := all

include tools/tools.mk

# KIT
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEFS := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

# Routed wires are extracted for timing by OpenROAD, as sign-off extracts them.
EXTRACT := openroad -no_splash -no_init -exit

# The memories' fast view is characterized at -55 C, the cells' at -40 C.
memory_corner = $(subst m40C,m55C,$(1))
memory_lef = $(SRAM_DIR)/lef/$(1).lef

# GRADED LIBERTY
# Synthesis, the flow and its reports read copies of the kit's Liberty whose capacitance limits are cut to the
# grade's share. Every stamp waits for them through FORCE.
GRADED_DIR := build/kit
MEMORIES := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
cell_lib = $(GRADED_DIR)/sg13g2_stdcell_$(1).lib
memory_lib = $(GRADED_DIR)/$(1)_$(call memory_corner,$(2)).lib
GRADED_LIBS := $(foreach c,$(CORNERS),$(call cell_lib,$(c)) $(foreach m,$(MEMORIES),$(call memory_lib,$(m),$(c))))
grade_liberty = mkdir -p $(@D); echo 'set grade_procs_only 1; source constraints/grade.tcl; \
    grade_write_liberty $(1) $@ $$grade_capacitance_share' | tclsh

$(GRADED_DIR)/sg13g2_stdcell_%.lib: $(PLATFORM_DIR)/lib/sg13g2_stdcell_%.lib constraints/grade.tcl
	@$(call grade_liberty,$<)

$(GRADED_DIR)/RM_%.lib: $(SRAM_DIR)/lib/RM_%.lib constraints/grade.tcl
	@$(call grade_liberty,$<)

# STAMPS
# $(call hash,STAMP,FILES,SETTINGS)
hash = mkdir -p $(dir $(1)); { sha1sum $(2); echo '$(3)'; } | sha1sum > $(1).new; \
       if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi

FORCE: $(GRADED_LIBS)
.PHONY: FORCE

# STAGES
# $(call pnr_stage,DESIGN,FLOW_DIR,STAGE,INPUT,FILES,SETTINGS): STAGE.odb from INPUT (a checkpoint or a netlist),
# rerun when FILES, SETTINGS or the input's content change. The checkpoint itself is hashed, not its DEF, which
# leaves out the layers and rules set on nets.
define pnr_stage
build/$(1)/stamps/$(3).sum: $(4) $(5) FORCE
	@$$(call hash,$$@,$(4) $(5),$(6) $$($(1)_ENV))

build/$(1)/$(3).odb: build/$(1)/stamps/$(3).sum
	@mkdir -p build/$(1)/logs build/$(1)/reports
	@echo "$(1): $(3)"
	@env $$($(1)_ENV) $(6) STAGE_IN=$(4) STAGE_OUT=build/$(1)/$(3) REPORTS=build/$(1)/reports \
	    $$(PNR) $(2)/$(word 2,$(subst _, ,$(3))).tcl > build/$(1)/logs/$(3).log 2>&1 \
	    || { tail -20 build/$(1)/logs/$(3).log; exit 1; }
	@test -s build/$(1)/$(3).def
endef

# SLICE
SLICE := spc_slice
SLICE_DIR := build/$(SLICE)
SLICE_FLOW := flow/slice
SLICE_MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist
SLICE_RTL = rtl/spc_pkg.sv $(filter-out rtl/spc_pkg.sv,$(wildcard rtl/*.sv))
SLICE_SDC := constraints/grade.tcl constraints/spc_slice.func.sdc
SLICE_LIBS := $(call cell_lib,slow_1p08V_125C) $(foreach m,$(SLICE_MACROS),$(call memory_lib,$(m),slow_1p08V_125C))
SLICE_COMMON := flow/common/open.tcl flow/common/save.tcl flow/common/extract.tcl tools/layout_hooks.tcl $(SLICE_SDC) $(SLICE_LIBS)
SLICE_FAST_LIBS := $(call cell_lib,fast_1p32V_m40C) $(foreach m,$(SLICE_MACROS),$(call memory_lib,$(m),fast_1p32V_m40C))
include $(SLICE_FLOW)/settings.mk

spc_slice_ENV = THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) DESIGN=$(SLICE) \
    TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" \
    MACRO_LEFS="$(foreach m,$(SLICE_MACROS),$(call memory_lef,$(m)))" \
    LIB_SLOW="$(SLICE_LIBS)" SDC=constraints/spc_slice.func.sdc SIGNOFF_MODE=func SIGNOFF_CORNER=slow_1p08V_125C SIGNOFF_ROLE=slow \
    EXTRACT="$(EXTRACT)"

SLICE_SYNTH_FILES = $(SLICE_RTL) tools/synth.tcl tools/tools.mk $(SLICE_SDC) $(SLICE_LIBS)

$(SLICE_DIR)/stamps/synth.sum: $(SLICE_SYNTH_FILES) FORCE
	@$(call hash,$@,$(SLICE_SYNTH_FILES),$(SLICE_SYNTH) $(spc_slice_ENV))

$(SLICE_DIR)/synth.v: $(SLICE_DIR)/stamps/synth.sum
	@mkdir -p $(@D)/logs $(@D)/reports
	@echo "$(SLICE): synthesis"
	@env $(spc_slice_ENV) $(SLICE_SYNTH) SYNTH_TOP=$(SLICE) SYNTH_FILES="$(SLICE_RTL)" SYNTH_BLACKBOXES= \
	    SYNTH_NETLIST=$@ SYNTH_REPORTS=$(@D)/reports \
	    $(SYNTH) > $(@D)/logs/0_synth.log 2>&1 || { tail -20 $(@D)/logs/0_synth.log; exit 1; }

$(eval $(call pnr_stage,$(SLICE),$(SLICE_FLOW),1_floorplan,$(SLICE_DIR)/synth.v,$(SLICE_COMMON) $(SLICE_FLOW)/floorplan.tcl,$(SLICE_FLOORPLAN)))
$(eval $(call pnr_stage,$(SLICE),$(SLICE_FLOW),2_macros,$(SLICE_DIR)/1_floorplan.odb,$(SLICE_COMMON) $(SLICE_FLOW)/macros.tcl,$(SLICE_MACRO_PLACEMENT)))
$(eval $(call pnr_stage,$(SLICE),$(SLICE_FLOW),3_pins,$(SLICE_DIR)/2_macros.odb,$(SLICE_COMMON) $(SLICE_FLOW)/pins.tcl,$(SLICE_PINS)))
$(eval $(call pnr_stage,$(SLICE),$(SLICE_FLOW),4_scan,$(SLICE_DIR)/3_pins.odb,$(SLICE_COMMON) $(SLICE_FLOW)/scan.tcl,$(SLICE_SCAN)))
$(eval $(call pnr_stage,$(SLICE),$(SLICE_FLOW),5_grid,$(SLICE_DIR)/4_scan.odb,$(SLICE_COMMON) $(SLICE_FLOW)/grid.tcl,$(SLICE_GRID)))
$(eval $(call pnr_stage,$(SLICE),$(SLICE_FLOW),5_spares,$(SLICE_DIR)/5_grid.odb,$(SLICE_COMMON) $(SLICE_FLOW)/spares.tcl flow/common/spares.tcl,$(SLICE_SPARES)))
$(eval $(call pnr_stage,$(SLICE),$(SLICE_FLOW),6_place,$(SLICE_DIR)/5_spares.odb,$(SLICE_COMMON) $(SLICE_FLOW)/place.tcl $(SLICE_FLOW)/stitch.tcl,$(SLICE_PLACEMENT)))
$(eval $(call pnr_stage,$(SLICE),$(SLICE_FLOW),7_cts,$(SLICE_DIR)/6_place.odb,$(SLICE_COMMON) $(SLICE_FAST_LIBS) $(SLICE_FLOW)/cts.tcl $(SLICE_FLOW)/clocks.tcl flow/common/wires.tcl flow/common/ties.tcl,$(SLICE_CTS)))
$(eval $(call pnr_stage,$(SLICE),$(SLICE_FLOW),8_groute,$(SLICE_DIR)/7_cts.odb,$(SLICE_COMMON) $(SLICE_FAST_LIBS) $(SLICE_FLOW)/groute.tcl $(SLICE_FLOW)/clocks.tcl flow/common/wires.tcl,$(SLICE_GROUTE)))
$(eval $(call pnr_stage,$(SLICE),$(SLICE_FLOW),9_route,$(SLICE_DIR)/8_groute.odb,$(SLICE_COMMON) $(SLICE_FAST_LIBS) $(SLICE_FLOW)/route.tcl flow/common/trunks.tcl $(SLICE_FLOW)/clocks.tcl flow/common/wires.tcl,$(SLICE_ROUTE)))
$(eval $(call pnr_stage,$(SLICE),$(SLICE_FLOW),10_finish,$(SLICE_DIR)/9_route.odb,$(SLICE_COMMON) $(SLICE_FAST_LIBS) $(SLICE_FLOW)/finish.tcl $(SLICE_FLOW)/clocks.tcl flow/common/wires.tcl,$(SLICE_FINISH)))

# The routed slice as one GDS, with the kit's layouts of the cells and banks merged in.
SLICE_GDS := $(SLICE_DIR)/$(SLICE).gds
SLICE_CELL_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
    $(foreach m,$(SLICE_MACROS),$(SRAM_DIR)/gds/$(m).gds)
PYTHON ?= $(or $(PYTHON_EXE),python3)

$(SLICE_GDS): $(SLICE_DIR)/10_finish.odb $(SLICE_FLOW)/gds.py
	@echo "$(SLICE): GDS"
	@LEF_FILES="$(TECH_LEF) $(CELL_LEFS) $(foreach m,$(SLICE_MACROS),$(call memory_lef,$(m)))" \
	    CELL_GDS="$(SLICE_CELL_GDS)" $(PYTHON) $(SLICE_FLOW)/gds.py $(SLICE_DIR)/10_finish.def $(@:.gds=.tmp.gds) \
	    $(PLATFORM_DIR)/sg13g2.lyt > $(SLICE_DIR)/logs/gds.log 2>&1 || { tail -20 $(SLICE_DIR)/logs/gds.log; exit 1; }
	@mv $(@:.gds=.tmp.gds) $@

slice-synth: $(SLICE_DIR)/synth.v
slice-floorplan: $(SLICE_DIR)/1_floorplan.odb
slice-macros: $(SLICE_DIR)/2_macros.odb
slice-pins: $(SLICE_DIR)/3_pins.odb
slice-scan: $(SLICE_DIR)/4_scan.odb
slice-grid: $(SLICE_DIR)/5_grid.odb
slice-spares: $(SLICE_DIR)/5_spares.odb
slice-place: $(SLICE_DIR)/6_place.odb
slice-cts: $(SLICE_DIR)/7_cts.odb
slice-groute: $(SLICE_DIR)/8_groute.odb
slice-route: $(SLICE_DIR)/9_route.odb
slice-finish: $(SLICE_DIR)/10_finish.odb
slice-gds: $(SLICE_GDS)
slice: slice-finish
.PHONY: slice slice-synth slice-floorplan slice-macros slice-pins slice-scan slice-grid slice-spares slice-place slice-cts slice-groute slice-route slice-finish slice-gds

# Views of the routed slice for the top: one LEF, and Liberty for each corner from its own session, since a
# session with several corners gives every view the slow clock-to-output. The final stage's fast corner is
# therefore left out here.
SLICE_VIEWS := $(SLICE_DIR)/views/$(SLICE).lef $(foreach c,$(CORNERS),$(SLICE_DIR)/views/$(SLICE)_$(c).lib)

$(SLICE_DIR)/views/$(SLICE)_%.lib: $(SLICE_DIR)/10_finish.odb $(SLICE_FLOW)/abstract.tcl $(SLICE_FLOW)/clocks.tcl \
    flow/common/wires.tcl flow/common/extract.tcl
	@mkdir -p $(@D) $(SLICE_DIR)/logs
	@echo "$(SLICE): views at $*"
	@env $(spc_slice_ENV) $(SLICE_FINISH) LIB_FAST= PORT_DRIVERS=0 SIGNOFF_CORNER=$* \
	    SIGNOFF_ROLE=$(if $(findstring slow,$*),slow,$(if $(findstring fast,$*),fast,typical)) \
	    LIB_SLOW="$(call cell_lib,$*) $(foreach m,$(SLICE_MACROS),$(call memory_lib,$(m),$*))" \
	    STAGE_IN=$< VIEW_LIB=$@ VIEW_LEF=$(if $(findstring slow,$*),$(SLICE_DIR)/views/$(SLICE).lef) \
	    $(PNR) $(SLICE_FLOW)/abstract.tcl > $(SLICE_DIR)/logs/views_$*.log 2>&1 \
	    || { tail -20 $(SLICE_DIR)/logs/views_$*.log; exit 1; }

$(SLICE_DIR)/views/$(SLICE).lef: $(SLICE_DIR)/views/$(SLICE)_slow_1p08V_125C.lib

doc/layout_slice.png: $(SLICE_GDS) flow/common/picture.py
	@QT_QPA_PLATFORM=offscreen $(PYTHON) flow/common/picture.py $< $(PLATFORM_DIR)/sg13g2.lyp $@ 1200 640 > $(SLICE_DIR)/logs/picture.log 2>&1 \
	    || { tail -20 $(SLICE_DIR)/logs/picture.log; exit 1; }

slice-picture: doc/layout_slice.png
.PHONY: slice-picture

slice-abstract: $(SLICE_VIEWS)
.PHONY: slice-abstract

# A checkpoint in the tool, for a look or a script: make slice-open STAGE=6_place [SCRIPT=file.tcl]
slice-open:
	@mkdir -p $(SLICE_DIR)/scratch
	@env $(spc_slice_ENV) STAGE_IN=$(SLICE_DIR)/$(STAGE).odb STAGE_OUT=$(SLICE_DIR)/scratch REPORTS=$(SLICE_DIR)/scratch \
	    $(if $(SCRIPT),$(PNR) $(SCRIPT),$(PNR_SHELL))
.PHONY: slice-open

# CHECKS
early-slice: $(SLICE_DIR)/6_place.odb
	signoff run signoff/$(SLICE).toml --early $(SLICE_DIR)/6_place.def --out build/signoff/$(SLICE).early

check-floorplan-slice: $(SLICE_DIR)/6_place.odb
	@env $(spc_slice_ENV) $(SLICE_SETTINGS) STAGE_IN=$< TARGETS=$(SLICE_FLOW)/targets.tcl \
	    $(PNR) scripts/check_floorplan.tcl 2>&1 | tee $(SLICE_DIR)/reports/check_floorplan.rpt | grep -E '^(FAIL|PASS)'

# The case's database has bank 1 turned to R0 in the south row. The check must run and fail on that bank.
check-floorplan-fails: $(SLICE_DIR)/6_place.odb
	@mkdir -p build/tests
	@env $(spc_slice_ENV) STAGE_IN=$< STAGE_OUT=build/tests/bad_orientation \
	    $(PNR) tests/cases/bad_orientation.tcl > build/tests/bad_orientation.log 2>&1
	@env $(spc_slice_ENV) $(SLICE_SETTINGS) STAGE_IN=build/tests/bad_orientation.odb \
	    TARGETS=$(SLICE_FLOW)/targets.tcl $(PNR) scripts/check_floorplan.tcl > build/tests/check_bad.log 2>&1; \
	    status=$$?; grep '^FAIL' build/tests/check_bad.log; \
	    if [ $$status -ne 0 ] && grep -q '^FAIL macro/g_sram\[1\]' build/tests/check_bad.log; \
	    then echo "check failed on the turned bank, as expected"; \
	    else echo "check did not fail on the turned bank"; exit 1; fi

.PHONY: early-slice check-floorplan-slice check-floorplan-fails

# Holds the routed slice to what CI asks of a landing, from the flow's own reports and logs: no unconstrained
# endpoint, no constraint that matches nothing, legal macros, every supply pin on the grid, no unrouted net,
# no router violation, and no negative slack that signoff/pending does not list.
check-flow-slice: $(SLICE_DIR)/10_finish.odb
	@tclsh $(SLICE_FLOW)/check_flow.tcl $(SLICE) $(SLICE_DIR)/reports $(SLICE_DIR)/logs signoff/pending

# The case's database and constraints hold one fault of each kind, and an empty pending list stands in for
# signoff/pending. The final stage's checks run on them, and the flow check must fail on every kind.
SLICE_FAULTS := build/tests/flow_faults
SLICE_FAULT_KINDS := constrained constraints macros supplies unrouted router slack

check-flow-fails-slice: $(SLICE_DIR)/10_finish.odb $(SLICE_FLOW)/check_flow.tcl
	@rm -rf $(SLICE_FAULTS) && mkdir -p $(SLICE_FAULTS)/reports $(SLICE_FAULTS)/logs
	@env $(spc_slice_ENV) THREADS=1 STAGE_IN=$< STAGE_OUT=$(SLICE_FAULTS)/faults \
	    $(PNR) tests/cases/flow_faults.tcl > $(SLICE_FAULTS)/logs/faults.log 2>&1
	@env $(spc_slice_ENV) $(SLICE_FINISH) THREADS=1 SDC=tests/cases/flow_faults.sdc \
	    STAGE_IN=$(SLICE_FAULTS)/faults.odb STAGE_OUT=$(SLICE_FAULTS)/10_finish REPORTS=$(SLICE_FAULTS)/reports \
	    $(PNR) $(SLICE_FLOW)/finish.tcl > $(SLICE_FAULTS)/logs/10_finish.log 2>&1 || true
	@cp $(SLICE_DIR)/reports/route_summary.rpt $(SLICE_FAULTS)/reports/
	@tclsh $(SLICE_FLOW)/check_flow.tcl $(SLICE) $(SLICE_FAULTS)/reports $(SLICE_FAULTS)/logs /dev/null \
	    > $(SLICE_FAULTS)/check.log; status=$$?; cat $(SLICE_FAULTS)/check.log; \
	    missed=$$(for kind in $(SLICE_FAULT_KINDS); do grep -q "^FAIL $$kind " $(SLICE_FAULTS)/check.log || echo $$kind; done); \
	    if [ $$status -ne 0 ] && [ -z "$$missed" ]; then echo "the flow check failed on every kind of fault, as expected"; \
	    else echo "the flow check missed: $$missed"; exit 1; fi

.PHONY: check-flow-slice check-flow-fails-slice

# TOP
-include flow/top/top.mk
-include eco/eco.mk
-include eco/eco2.mk
-include eco/eco3.mk

# TOP FLOORPLAN CASES
# Copies of the placed top with frame_valid moved onto the east edge and with the kernel store turned to MX. The
# check must run and fail on each, naming the pin and the memory.
TOP_FLOORPLAN_CASES := moved_frame_pin:pin/frame_valid turned_memory:macro/u_kernel_store.u_store.u_macro
check_top_floorplan = env $(spc_top_ENV) $(TOP_FLOORPLAN) $(TOP_PLACEMENT) STAGE_IN=$(1) TARGETS=$(TOP_FLOW)/targets.tcl \
    $(PNR) scripts/check_floorplan.tcl

check-floorplan-fails-top: $(TOP_DIR)/6_place.odb
	@mkdir -p build/tests
	@missed=0; for case in $(TOP_FLOORPLAN_CASES); do name=$${case%%:*}; fault=$${case#*:}; \
	    env $(spc_top_ENV) STAGE_IN=$< STAGE_OUT=build/tests/$$name $(PNR) tests/cases/$$name.tcl \
	        > build/tests/$$name.log 2>&1 || { tail -5 build/tests/$$name.log; exit 1; }; \
	    $(call check_top_floorplan,build/tests/$$name.odb) > build/tests/check_$$name.log 2>&1; \
	    status=$$?; grep '^FAIL' build/tests/check_$$name.log; \
	    if [ $$status -ne 0 ] && grep -qF "FAIL $$fault " build/tests/check_$$name.log; \
	    then echo "check failed on $$fault ($$name), as expected"; \
	    else echo "check did not fail on $$fault ($$name)"; missed=1; fi; done; exit $$missed

# A copy of the placed top with the first lockup latch bypassed, so that a clk_core flop feeds a clk_ctrl flop's
# scan input directly. The check must fail on that chain and name both flops.
check-lockup-fails: $(TOP_DIR)/6_place.odb
	@mkdir -p build/tests
	@env $(spc_top_ENV) STAGE_IN=$< STAGE_OUT=build/tests/bypassed_lockup $(PNR) tests/cases/bypassed_lockup.tcl \
	    > build/tests/bypassed_lockup.log 2>&1 || { tail -5 build/tests/bypassed_lockup.log; exit 1; }
	@read -r chain first second <<< "$$(sed -n 's/^bypassed_lockup: chain //p' build/tests/bypassed_lockup.log)"; \
	    $(call check_top_floorplan,build/tests/bypassed_lockup.odb) > build/tests/check_bypassed_lockup.log 2>&1; \
	    status=$$?; grep '^FAIL' build/tests/check_bypassed_lockup.log; \
	    line=$$(grep "^FAIL chain/$$chain " build/tests/check_bypassed_lockup.log); \
	    if [ $$status -ne 0 ] && [ -n "$$chain" ] && [[ "$$line" == *"$$first hands over to "*"$$second without a lockup latch"* ]]; \
	    then echo "check failed on chain $$chain between $$first and $$second, as expected"; \
	    else echo "check did not fail on the bypassed lockup latch of chain $$chain"; exit 1; fi

.PHONY: check-floorplan-fails-top check-lockup-fails


# CHECKS
include tools/checks.mk
include tools/intent.mk
include scripts/checks.mk
include scripts/base_layers.mk
include scripts/spares.mk
include scripts/handoff.mk
include scripts/capacitance.mk

# LANDING CHECKS
# The test command: function at both levels beside the flow, then the checks on its databases.
ci:
	@scripts/ci.sh
.PHONY: ci

all: slice-gds slice-abstract top-gds
.PHONY: all

# SIGN-OFF
# Every level from its sources to GDS, release 1.4's top, release 1.5's ECO on it, release 1.6's on that and
# release 1.7's on release 1.6's, the whole sign-off run of the slice, release 1.4's top and release 1.7's top (the
# slice first, since the tops' check of levels needs its pass), then our own checks on the results. Release 1.4's
# grade reports go to build/reports/release-1.4, and the hand-off views, grade reports and picture are release
# 1.7's. A miss of any of them fails the target.
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=

signoff:
	$(MAKE) slice-gds slice-abstract top-gds eco3-gds eco3-synth
	signoff run signoff/$(SLICE).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/$(SLICE)
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/$(TOP)
	signoff run signoff/$(TOP)_eco3.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(ECO3_SIGNED)
	$(MAKE) -k layout-checks GRADE_REPORTS=build/reports/release-1.4 checks intent-benches check-floorplan-slice \
	    check-floorplan-top check-spares-slice check-spares-top base-layers notch-channel check-capacitance-slice \
	    check-capacitance-top; first=$$?; \
	    $(MAKE) -k eco2-start eco3-checks eco3-intent-benches eco3-views eco3-layout-checks eco3-picture eco3-capacitance; \
	    exit $$(( first | $$? ))

# RELEASE
# The whole sign-off under the release bars, under which nothing may stand open. A release run compares its
# figures with runs/signoff.csv, which a recording run (make signoff SIGNOFF_FLAGS=--record) renews when the
# figures move.
release:
	$(MAKE) signoff SIGNOFF_FLAGS=--release
.PHONY: signoff release
