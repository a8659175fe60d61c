# HAND-OFF VIEWS
# Views of both routed levels for chip integration, in build/views/LEVEL. They read the routed databases and
# GDS that the flow left (make top-gds, or make signoff) and never rebuild them: a view is made again when its
# level's routed DEF is newer. Every timing view, parasitics file and clock report is written in a session of
# its own corner, from the SDC without port drivers.
VIEWS_DIR := build/views
SLICE_VIEWS_DIR := $(VIEWS_DIR)/$(SLICE)
TOP_VIEWS_DIR := $(VIEWS_DIR)/$(TOP)
SLICE_ROUTED ?= $(SLICE_DIR)/10_finish
TOP_ROUTED ?= $(TOP_DIR)/10_finish
SLICE_ROUTED_GDS ?= $(SLICE_DIR)/$(SLICE).gds
TOP_ROUTED_GDS ?= $(TOP_DIR)/$(TOP).gds
VIEW_MODES := func shift
VIEW_CORNER := slow_1p08V_125C
view_role = $(if $(findstring slow,$(1)),slow,$(if $(findstring fast,$(1)),fast,typical))

# $(call view_session,LOG,COMMAND)
view_session = mkdir -p $(@D); $(2) > $(@D)/$(1) 2>&1 || { tail -20 $(@D)/$(1); exit 1; }

# SLICE
SLICE_VIEW_LIBS := $(foreach c,$(CORNERS),$(SLICE_VIEWS_DIR)/$(SLICE)_$(c).lib)

$(SLICE_VIEWS_DIR)/$(SLICE)_%.lib: $(SLICE_ROUTED).def $(SLICE_FLOW)/abstract.tcl $(SLICE_FLOW)/clocks.tcl \
    flow/common/wires.tcl flow/common/extract.tcl $(SLICE_SDC) | $(GRADED_LIBS)
	@echo "$(SLICE): views at $*"
	@$(call view_session,views_$*.log,env $(spc_slice_ENV) $(SLICE_FINISH) PORT_DRIVERS=0 LIB_FAST= \
	    SIGNOFF_CORNER=$* SIGNOFF_ROLE=$(call view_role,$*) \
	    LIB_SLOW="$(call cell_lib,$*) $(foreach m,$(SLICE_MACROS),$(call memory_lib,$(m),$*))" \
	    STAGE_IN=$(SLICE_ROUTED).odb VIEW_LIB=$@ VIEW_LEF=$(if $(findstring slow,$*),$(@D)/$(SLICE).lef) \
	    $(PNR) $(SLICE_FLOW)/abstract.tcl)

$(SLICE_VIEWS_DIR)/$(SLICE).lef: $(SLICE_VIEWS_DIR)/$(SLICE)_$(VIEW_CORNER).lib

$(SLICE_VIEWS_DIR)/$(SLICE).%.sdc: $(SLICE_ROUTED).def flow/common/mode_views.tcl flow/common/wires.tcl flow/common/extract.tcl \
    constraints/grade.tcl constraints/$(SLICE).%.sdc | $(GRADED_LIBS)
	@echo "$(SLICE): constraints of $*"
	@$(call view_session,mode_$*.log,env $(spc_slice_ENV) $(SLICE_FINISH) PORT_DRIVERS=0 LIB_FAST= \
	    SDC=constraints/$(SLICE).$*.sdc SIGNOFF_MODE=$* STAGE_IN=$(SLICE_ROUTED).odb VIEW_SDC=$@ \
	    VIEW_NETLIST=$(if $(filter func,$*),$(@D)/$(SLICE)) $(PNR) flow/common/mode_views.tcl)

$(SLICE_VIEWS_DIR)/$(SLICE).v: $(SLICE_VIEWS_DIR)/$(SLICE).func.sdc

# TOP
# Each corner's session reads the slices' view of that corner.
TOP_VIEW_LIBS := $(foreach c,$(CORNERS),$(TOP_VIEWS_DIR)/$(TOP)_$(c).lib)
top_view_env = $(spc_top_ENV) $(TOP_FINISH) PORT_DRIVERS=0 LIB_FAST= BLOCK_DESIGN=$(SLICE) \
    SIGNOFF_CORNER=$(1) SIGNOFF_ROLE=$(call view_role,$(1)) \
    LIB_SLOW="$(call cell_lib,$(1)) $(foreach m,$(TOP_MACROS),$(call memory_lib,$(m),$(1))) $(SLICE_VIEWS_DIR)/$(SLICE)_$(1).lib" \
    STAGE_IN=$(TOP_ROUTED).odb

$(TOP_VIEWS_DIR)/$(TOP)_%.lib: $(TOP_ROUTED).def $(TOP_FLOW)/abstract.tcl $(TOP_FLOW)/outline.tcl \
    flow/common/wires.tcl flow/common/extract.tcl $(TOP_SDC) $(SLICE_VIEWS_DIR)/$(SLICE)_%.lib | $(GRADED_LIBS)
	@echo "$(TOP): views at $*"
	@$(call view_session,views_$*.log,env $(call top_view_env,$*) \
	    SLICE_CLOCKS=$(SLICE_VIEWS_DIR)/$(SLICE)_$*_clocks.rpt VIEW_LIB=$@ \
	    VIEW_LEF=$(if $(findstring slow,$*),$(@D)/$(TOP).lef) VIEW_OUTLINE=$(@D)/$(TOP).outline \
	    $(PNR) $(TOP_FLOW)/abstract.tcl)

$(TOP_VIEWS_DIR)/$(TOP).lef $(TOP_VIEWS_DIR)/$(TOP).outline: $(TOP_VIEWS_DIR)/$(TOP)_$(VIEW_CORNER).lib

$(TOP_VIEWS_DIR)/$(TOP).%.sdc: $(TOP_ROUTED).def flow/common/mode_views.tcl flow/common/wires.tcl flow/common/extract.tcl \
    constraints/grade.tcl constraints/$(TOP).%.sdc $(SLICE_VIEWS_DIR)/$(SLICE)_$(VIEW_CORNER).lib | $(GRADED_LIBS)
	@echo "$(TOP): constraints of $*"
	@$(call view_session,mode_$*.log,env $(call top_view_env,$(VIEW_CORNER)) \
	    SDC=constraints/$(TOP).$*.sdc SIGNOFF_MODE=$* VIEW_SDC=$@ \
	    VIEW_NETLIST=$(if $(filter func,$*),$(@D)/$(TOP)) $(PNR) flow/common/mode_views.tcl)

$(TOP_VIEWS_DIR)/$(TOP).v: $(TOP_VIEWS_DIR)/$(TOP).func.sdc

# The top's GDS with its boundary drawn as the L, since the flow's DEF gives the die as the bounding box.
$(TOP_VIEWS_DIR)/$(TOP).gds: $(TOP_VIEWS_DIR)/$(TOP)_$(VIEW_CORNER).lib $(TOP_VIEWS_DIR)/$(TOP).outline scripts/gds_outline.py
	@test -f $(TOP_ROUTED_GDS) || { echo "no GDS at $(TOP_ROUTED_GDS): make top-gds first"; exit 1; }
	@$(PYTHON) scripts/gds_outline.py $(TOP_ROUTED_GDS) $(TOP_VIEWS_DIR)/$(TOP).outline $(@:.gds=.tmp.gds) > $(@D)/gds.log 2>&1 \
	    || { cat $(@D)/gds.log; exit 1; }
	@mv $(@:.gds=.tmp.gds) $@

# DATABASES
# The routed DEF, database and slice GDS are those of the flow, linked.
LINKED_VIEWS := $(foreach e,def odb,$(SLICE_VIEWS_DIR)/$(SLICE).$(e) $(TOP_VIEWS_DIR)/$(TOP).$(e)) \
    $(SLICE_VIEWS_DIR)/$(SLICE).gds
link_view = test -f $(1) || { echo "no $(1): run the flow first"; exit 1; }; mkdir -p $(@D); ln -sfr $(1) $@

$(SLICE_VIEWS_DIR)/$(SLICE).def $(SLICE_VIEWS_DIR)/$(SLICE).odb: $(SLICE_ROUTED).def
	@$(call link_view,$(SLICE_ROUTED)$(suffix $@))
$(TOP_VIEWS_DIR)/$(TOP).def $(TOP_VIEWS_DIR)/$(TOP).odb: $(TOP_ROUTED).def
	@$(call link_view,$(TOP_ROUTED)$(suffix $@))
$(SLICE_VIEWS_DIR)/$(SLICE).gds: $(SLICE_ROUTED).def
	@$(call link_view,$(SLICE_ROUTED_GDS))

VIEWS := $(LINKED_VIEWS) $(SLICE_VIEW_LIBS) $(TOP_VIEW_LIBS) $(TOP_VIEWS_DIR)/$(TOP).gds \
    $(foreach l,$(SLICE) $(TOP),$(VIEWS_DIR)/$(l)/$(l).lef $(VIEWS_DIR)/$(l)/$(l).v \
        $(foreach m,$(VIEW_MODES),$(VIEWS_DIR)/$(l)/$(l).$(m).sdc))

# NOTCH
# The top's GDS and LEF must leave the notch free for the chip's memories.
notch-free: $(TOP_VIEWS_DIR)/$(TOP).gds $(TOP_VIEWS_DIR)/$(TOP).lef
	@mkdir -p $(CHECKS_DIR)
	@$(call run_check,$(CHECKS_DIR)/notch_free.log,\
	    $(PYTHON) scripts/notch_free.py $(TOP_VIEWS_DIR)/$(TOP).outline $^)

# A fill shape at the notch's middle in a copy of the GDS, and a Metal5 obstruction there in a copy of the LEF.
# Each copy is checked beside the good view of the other kind, and must fail on its own fault.
notch-free-fails: $(TOP_VIEWS_DIR)/$(TOP).gds $(TOP_VIEWS_DIR)/$(TOP).lef
	@mkdir -p $(CASES_DIR)
	@$(PYTHON) tests/cases/layout/notch_fill.py $(TOP_VIEWS_DIR)/$(TOP).gds $(TOP_VIEWS_DIR)/$(TOP).outline \
	    $(PLATFORM_DIR)/sg13g2.lyp $(CASES_DIR)/notch_fill.gds
	@$(call expect_failure,$(CASES_DIR)/notch_gds.log,^FAIL notch/gds 1 shapes,\
	    $(PYTHON) scripts/notch_free.py $(TOP_VIEWS_DIR)/$(TOP).outline $(CASES_DIR)/notch_fill.gds $(TOP_VIEWS_DIR)/$(TOP).lef)
	@$(CHECK_PYTHON) tests/cases/layout/notch_obstruction.py $(TOP_VIEWS_DIR)/$(TOP).lef $(TOP_VIEWS_DIR)/$(TOP).outline \
	    $(CASES_DIR)/notch_obstruction.lef
	@$(call expect_failure,$(CASES_DIR)/notch_lef.log,^FAIL notch/lef 1 of,\
	    $(PYTHON) scripts/notch_free.py $(TOP_VIEWS_DIR)/$(TOP).outline $(TOP_VIEWS_DIR)/$(TOP).gds $(CASES_DIR)/notch_obstruction.lef)

# PINS AGAINST AN EARLIER RELEASE
# Every pin of the earlier release's LEFs must keep its edge, its layers, its direction and its order along the
# edge; the pins that moved are listed. The top's pins may move along their edge, but the top routes to the slice's
# pins in four places, so every slice pin, supply straps included, must keep its shapes exactly. The earlier LEFs
# are built from that release's commit: make pin-compare OLD_LEF=FILE OLD_SLICE_LEF=FILE.
pin-compare: $(TOP_VIEWS_DIR)/$(TOP).lef $(SLICE_VIEWS_DIR)/$(SLICE).lef
	@test -n "$(OLD_LEF)" || { echo "pin-compare: name the earlier release's top LEF as OLD_LEF"; exit 1; }
	@test -n "$(OLD_SLICE_LEF)" || { echo "pin-compare: name the earlier release's slice LEF as OLD_SLICE_LEF"; exit 1; }
	@mkdir -p $(CHECKS_DIR)
	@failed=0; \
	$(call run_check,$(CHECKS_DIR)/pin_compare_$(TOP).log,$(CHECK_PYTHON) scripts/pin_compare.py $(OLD_LEF) $<) || failed=1; \
	grep -E '^(outline|moved|[0-9]+ pins)' $(CHECKS_DIR)/pin_compare_$(TOP).log; \
	$(call run_check,$(CHECKS_DIR)/pin_compare_$(SLICE).log,\
	    $(CHECK_PYTHON) scripts/pin_compare.py --exact $(OLD_SLICE_LEF) $(word 2,$^)) || failed=1; \
	grep -E '^(outline|[0-9]+ pins)' $(CHECKS_DIR)/pin_compare_$(SLICE).log; \
	exit $$failed

# A copy of the top's LEF with two frame data pins traded along the notch's edge, and a copy of the slice's LEF
# with one pin moved along its edge, in its place in the order.
pin-compare-fails: $(TOP_VIEWS_DIR)/$(TOP).lef $(SLICE_VIEWS_DIR)/$(SLICE).lef
	@mkdir -p $(CASES_DIR)
	@$(CHECK_PYTHON) tests/cases/layout/pins_swapped.py $< $(CASES_DIR)/pins_swapped.lef
	@$(call expect_failure,$(CASES_DIR)/pin_compare.log,^FAIL order/y=869.400 changes at frame_data,\
	    $(CHECK_PYTHON) scripts/pin_compare.py $< $(CASES_DIR)/pins_swapped.lef)
	@$(CHECK_PYTHON) tests/cases/layout/pin_moved.py $(word 2,$^) $(CASES_DIR)/pin_moved.lef
	@$(call expect_failure,$(CASES_DIR)/pin_compare_$(SLICE).log,^FAIL moved bc_clear x=,\
	    $(CHECK_PYTHON) scripts/pin_compare.py --exact $(word 2,$^) $(CASES_DIR)/pin_moved.lef)

.PHONY: pin-compare pin-compare-fails

views: $(VIEWS) notch-free
	@for level in $(SLICE) $(TOP); do echo "$(VIEWS_DIR)/$$level:"; ls $(VIEWS_DIR)/$$level | grep -v '\.log$$' | column -c 110; done

.PHONY: views notch-free notch-free-fails

# INTEGRATION FIGURES
# Outline, notch, pins by side and layer, supply pins and clock latencies of each routed level, for the
# integration notes.
# $(call figures,LEVEL)
define figures
$(VIEWS_DIR)/$(1)/figures.txt: $(VIEWS_DIR)/$(1)/$(1).odb $(foreach c,$(CORNERS),$(VIEWS_DIR)/$(1)/$(1)_$(c).lib) \
    scripts/handoff_figures.tcl flow/top/outline.tcl
	@env LEVEL=$(1) STAGE_IN=$(VIEWS_DIR)/$(1)/$(1).odb \
	    CLOCK_REPORTS="$(foreach c,$(CORNERS),$(VIEWS_DIR)/$(1)/$(1)_$(c)_clocks.rpt)" \
	    $$(PNR) scripts/handoff_figures.tcl > $$@.log 2>&1 || { tail -20 $$@.log; exit 1; }
	@grep -v '^\[\|^read \|generated-by' $$@.log > $$@
endef
$(eval $(call figures,$(SLICE)))
$(eval $(call figures,$(TOP)))

integration-figures: $(VIEWS_DIR)/$(SLICE)/figures.txt $(VIEWS_DIR)/$(TOP)/figures.txt
	@cat $(VIEWS_DIR)/$(SLICE)/figures.txt $(VIEWS_DIR)/$(TOP)/figures.txt

.PHONY: integration-figures

# GRADE REPORTS
# Trunk compliance and grid current density of both levels, one line a net or layer, in build/reports.
grade-reports: trunk-check current-density
	@ls $(GRADE_REPORTS)/*.rpt

.PHONY: grade-reports
