# LAYOUT CHECKS
# The project's own checks of what sign-off does not measure, on the final databases of both levels. Every input
# is a variable, so that a check can be pointed at any run: make skew SLICE_SIGNED=build/signoff/other.
CHECKS_DIR := build/checks
GRADE_REPORTS := build/reports
CHECK_THREADS ?= 2
CHECK_PYTHON ?= python3

# Sign-off runs of each level: netlist, parasitics, report and supply currents
SIGNOFF_RUNS ?= build/signoff
SLICE_SIGNED ?= $(SIGNOFF_RUNS)/$(SLICE)
TOP_SIGNED ?= $(SIGNOFF_RUNS)/$(TOP)
SLICE_FINAL_NETLIST ?= $(SLICE_SIGNED)/layout/final.v
TOP_FINAL_NETLIST ?= $(TOP_SIGNED)/layout/final.v
SLICE_PARASITICS ?= $(SLICE_SIGNED)/parasitics
TOP_PARASITICS ?= $(TOP_SIGNED)/parasitics
SLICE_SIGNOFF_REPORT ?= $(SLICE_SIGNED)/report.json
TOP_SIGNOFF_REPORT ?= $(TOP_SIGNED)/report.json
SLICE_IR ?= $(SLICE_SIGNED)/ir
TOP_IR ?= $(TOP_SIGNED)/ir
SLICE_SIGNED_DEF ?= $(SLICE_SIGNED)/layout/final.def
TOP_SIGNED_DEF ?= $(TOP_SIGNED)/layout/final.def

# Routed databases and GDS of the flow
SLICE_FINAL_DEF ?= $(SLICE_DIR)/10_finish.def
TOP_FINAL_DEF ?= $(TOP_DIR)/10_finish.def
TOP_FINAL_GDS ?= $(TOP_DIR)/$(TOP).gds
SLICE_MACRO_LEFS = $(foreach m,$(SLICE_MACROS),$(call memory_lef,$(m)))
TOP_MACRO_LEFS = $(foreach m,$(TOP_MACROS),$(call memory_lef,$(m))) $(TOP_SLICE_LEF)

# Limits
FLAT_CORNERS ?= slow_1p08V_125C fast_1p32V_m40C
SKEW_LIMIT := 0.7
SKEW_REGISTERS := 0.4
SKEW_MACROS := 0.3
CLOCK_SLEW_LIMIT := 0.5
CLOCK_SLEW_MODES := func shift
IR_SUM_LIMIT := 2.0
TM2_SPACE := 5.0
TM2_WIDE := 5.0
TM2_RUN := 50.0
TRUNK_LAYERS := Metal4 Metal5
TRUNK_GATES := sg13g2_slgcp_* sg13g2_lgcp_*

# TopMetal2 drawing and fill, in the GDS
TM2_LAYERS := 134/0 134/22

# Clocks are ideal only to look at a database that has no tree yet.
FLAT_CLOCKS ?= propagated

# The last stretch of a trunk net at a pin, where the router tapers it to the pin's layer and width.
TRUNK_ACCESS ?= 2.0

# $(call run_check,LOG,COMMAND): prints the verdict lines, and fails unless the command ended well with passes only.
run_check = { $(2) > $(1) 2>&1; status=$$?; grep -E '^(PASS|FAIL|    )' $(1); \
    [ $$status -eq 0 ] && grep -q '^PASS' $(1) && ! grep -q '^FAIL' $(1); }

# $(call expect_failure,LOG,PATTERN,COMMAND): the check must fail, with a line that names the fault.
expect_failure = $(3) > $(1) 2>&1; status=$$?; grep -E '^(PASS|FAIL|    )' $(1); \
    if [ $$status -ne 0 ] && grep -qE '$(2)' $(1); then echo "failed on the fault, as expected"; \
    else echo "did not fail on the fault"; exit 1; fi

# FLAT HIERARCHY
# $(call flat_env,CORNER,MODE): the whole hierarchy from each level's netlist and parasitics, with the top's SDC.
flat_role = $(if $(findstring slow,$(1)),slow,$(if $(findstring fast,$(1)),fast,typical))
flat_env = THREADS=$(CHECK_THREADS) REPORTS=$(CHECKS_DIR) TOP_DESIGN=$(TOP) BLOCK_DESIGN=$(SLICE) \
    FLAT_LIBS="$(call cell_lib,$(1)) $(foreach m,$(MEMORIES),$(call memory_lib,$(m),$(1)))" \
    SLICE_NETLIST=$(SLICE_FINAL_NETLIST) TOP_NETLIST=$(TOP_FINAL_NETLIST) \
    SLICE_SPEF=$(SLICE_PARASITICS)/$(1).spef TOP_SPEF=$(TOP_PARASITICS)/$(1).spef \
    SDC=constraints/$(TOP).$(2).sdc SIGNOFF_MODE=$(2) SIGNOFF_CORNER=$(1) SIGNOFF_ROLE=$(call flat_role,$(1)) \
    FLAT_CLOCKS=$(FLAT_CLOCKS)

flat-timing: $(GRADED_LIBS)
	@mkdir -p $(CHECKS_DIR)
	@failed=0; $(foreach c,$(FLAT_CORNERS),$(call run_check,$(CHECKS_DIR)/flat_timing_$(c).log,\
	    env $(call flat_env,$(c),func) $(PNR) scripts/flat_timing.tcl) || failed=1;) exit $$failed

skew: $(GRADED_LIBS)
	@mkdir -p $(CHECKS_DIR)
	@failed=0; $(foreach c,$(CORNERS),$(call run_check,$(CHECKS_DIR)/skew_$(c).log,\
	    env $(call flat_env,$(c),func) SKEW_CLOCK=clk_core SKEW_LIMIT=$(SKEW_LIMIT) SKEW_REGISTERS=$(SKEW_REGISTERS) \
	    SKEW_MACROS=$(SKEW_MACROS) $(PNR) scripts/clock_skew.tcl) || failed=1;) exit $$failed

clock-slew: $(GRADED_LIBS)
	@mkdir -p $(CHECKS_DIR)
	@failed=0; $(foreach m,$(CLOCK_SLEW_MODES),$(foreach c,$(CORNERS),$(call run_check,$(CHECKS_DIR)/clock_slew_$(m)_$(c).log,\
	    env $(call flat_env,$(c),$(m)) CLOCK_SLEW_LIMIT=$(CLOCK_SLEW_LIMIT) $(PNR) scripts/clock_slew.tcl) || failed=1;)) \
	    exit $$failed

# POWER GRID
ir-sum:
	@mkdir -p $(CHECKS_DIR)
	@$(call run_check,$(CHECKS_DIR)/ir_sum.log,\
	    $(CHECK_PYTHON) scripts/ir_sum.py $(IR_SUM_LIMIT) $(SLICE_SIGNOFF_REPORT) $(TOP_SIGNOFF_REPORT))

# Grid currents come from sign-off's ir check, which solves the grid of the routed DEF at the workload's power
# and leaves each supply net's segment currents in ir/NET.current.csv, beside the DEF it solved (layout/final.def).
# A level whose sign-off run is missing or older than its routed DEF gets a run of that check alone.
$(SLICE_SIGNOFF_REPORT): $(SLICE_FINAL_DEF)
	signoff run signoff/$(SLICE).toml --only ir -j $(CHECK_THREADS) --out $(SLICE_SIGNED)

TOP_SIGNOFF_CONFIG ?= signoff/$(TOP).toml

$(TOP_SIGNOFF_REPORT): $(TOP_FINAL_DEF)
	signoff run $(TOP_SIGNOFF_CONFIG) --only ir -j $(CHECK_THREADS) --out $(TOP_SIGNED)

# $(call current_env,LEVEL,DEF,MACRO_LEFS,IR_DIR,REPORT)
current_env = LEVEL=$(1) LEVEL_DEF=$(2) TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(3)" IR_DIR=$(4) \
    DENSITY_REPORT=$(5)

current-density: $(SLICE_SIGNOFF_REPORT) $(TOP_SIGNOFF_REPORT)
	@mkdir -p $(CHECKS_DIR) $(GRADE_REPORTS)
	@failed=0; \
	$(call run_check,$(CHECKS_DIR)/current_density_$(SLICE).log,\
	    env $(call current_env,$(SLICE),$(SLICE_SIGNED_DEF),$(SLICE_MACRO_LEFS),$(SLICE_IR),$(GRADE_REPORTS)/current_density_$(SLICE).rpt) \
	    $(PNR) scripts/current_density.tcl) || failed=1; \
	$(call run_check,$(CHECKS_DIR)/current_density_$(TOP).log,\
	    env $(call current_env,$(TOP),$(TOP_SIGNED_DEF),$(TOP_MACRO_LEFS),$(TOP_IR),$(GRADE_REPORTS)/current_density_$(TOP).rpt) \
	    $(PNR) scripts/current_density.tcl) || failed=1; \
	exit $$failed

# A DEF serves in place of the GDS, read with the platform's layer map.
tm2_env = TM2_SPACE=$(TM2_SPACE) TM2_WIDE=$(TM2_WIDE) TM2_RUN=$(TM2_RUN) TM2_LAYERS="$(TM2_LAYERS)" \
    LAYER_MAP=$(PLATFORM_DIR)/sg13g2.map

tm2-spacing:
	@mkdir -p $(CHECKS_DIR)
	@$(call run_check,$(CHECKS_DIR)/tm2_spacing.log,\
	    env $(tm2_env) $(CHECK_PYTHON) scripts/tm2_spacing.py $(TOP_FINAL_GDS) $(TECH_LEF) $(CELL_LEFS) $(TOP_MACRO_LEFS))

# CLOCK TRUNKS
# $(call trunk_env,LEVEL,DEF,MACRO_LEFS,REPORT)
trunk_env = LEVEL=$(1) LEVEL_DEF=$(2) TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(3)" \
    BLOCK_DESIGN=$(SLICE) TRUNK_CLOCK=clk_core TRUNK_GATES="$(TRUNK_GATES)" TRUNK_GATE_PIN=CLK \
    TRUNK_LAYERS="$(TRUNK_LAYERS)" TRUNK_ACCESS=$(TRUNK_ACCESS) TRUNK_REPORT=$(4)

trunk-check:
	@mkdir -p $(CHECKS_DIR) $(GRADE_REPORTS)
	@failed=0; \
	$(call run_check,$(CHECKS_DIR)/trunk_$(SLICE).log,\
	    env $(call trunk_env,$(SLICE),$(SLICE_FINAL_DEF),$(SLICE_MACRO_LEFS),$(GRADE_REPORTS)/trunk_$(SLICE).rpt) \
	    $(PNR) scripts/trunk_check.tcl) || failed=1; \
	$(call run_check,$(CHECKS_DIR)/trunk_$(TOP).log,\
	    env $(call trunk_env,$(TOP),$(TOP_FINAL_DEF),$(TOP_MACRO_LEFS),$(GRADE_REPORTS)/trunk_$(TOP).rpt) \
	    $(PNR) scripts/trunk_check.tcl) || failed=1; \
	exit $$failed

layout-checks: flat-timing skew clock-slew ir-sum current-density tm2-spacing trunk-check l-area

.PHONY: flat-timing skew clock-slew ir-sum current-density tm2-spacing trunk-check layout-checks

# FAULT CASES
# Each check is run once on an input with a fault of the kind it looks for, and must fail and name the fault.
CASES_DIR := $(CHECKS_DIR)/cases
# The fast corner, where the flat checks pass on the databases that we have, so that only the fault can fail them.
CASE_CORNER := fast_1p32V_m40C

# A register's data pin in the slice gets a 10 Mohm resistor in front of it, in all four copies.
flat-timing-fails: $(GRADED_LIBS)
	@mkdir -p $(CASES_DIR)
	@register=$$($(CHECK_PYTHON) tests/cases/layout/spef_resistor.py $(SLICE_PARASITICS)/$(CASE_CORNER).spef \
	    $(CASES_DIR)/data_pin.spef D 1e7) || exit 1; echo "fault at $$register/D"; \
	$(call expect_failure,$(CASES_DIR)/flat_timing.log,^FAIL setup/,\
	    env $(call flat_env,$(CASE_CORNER),func) SLICE_SPEF=$(CASES_DIR)/data_pin.spef $(PNR) scripts/flat_timing.tcl); \
	grep -qF "$$register/D" $(CASES_DIR)/flat_timing.log || { echo "no failing path ends at the fault"; exit 1; }

# One loaded net of the slice loses its parasitics, which the flat hierarchy must report, apart from the open
# outputs that it leaves out.
flat-parasitics-fails: $(GRADED_LIBS)
	@mkdir -p $(CASES_DIR)
	@net=$$($(CHECK_PYTHON) tests/cases/layout/spef_drop_net.py $(SLICE_PARASITICS)/$(CASE_CORNER).spef \
	    $(CASES_DIR)/dropped_net.spef) || exit 1; echo "no parasitics on $$net"; \
	$(call expect_failure,$(CASES_DIR)/flat_parasitics.log,^FAIL parasitics [1-4] driven nets,\
	    env $(call flat_env,$(CASE_CORNER),func) SLICE_SPEF=$(CASES_DIR)/dropped_net.spef SKEW_CLOCK=clk_core SKEW_LIMIT=$(SKEW_LIMIT) \
	    SKEW_REGISTERS=$(SKEW_REGISTERS) SKEW_MACROS=$(SKEW_MACROS) $(PNR) scripts/clock_skew.tcl)

# A register's clock pin in the slice gets a 0.5 Mohm resistor in front of it, which makes it late and slow.
$(CASES_DIR)/clock_pin.spef: FORCE
	@mkdir -p $(@D)
	@$(CHECK_PYTHON) tests/cases/layout/spef_resistor.py $(SLICE_PARASITICS)/$(CASE_CORNER).spef $@ CLK 5e5 > $@.register

skew-fails: $(CASES_DIR)/clock_pin.spef
	@echo "fault at $$(cat $<.register)/CLK"; \
	$(call expect_failure,$(CASES_DIR)/skew.log,^FAIL skew/,\
	    env $(call flat_env,$(CASE_CORNER),func) SLICE_SPEF=$< SKEW_CLOCK=clk_core SKEW_LIMIT=$(SKEW_LIMIT) \
	    SKEW_REGISTERS=$(SKEW_REGISTERS) SKEW_MACROS=$(SKEW_MACROS) $(PNR) scripts/clock_skew.tcl); \
	grep -E '^    latest' $(CASES_DIR)/skew.log | grep -qF "$$(cat $<.register)/CLK" \
	    || { echo "the fault is not the latest sink"; exit 1; }

clock-slew-fails: $(CASES_DIR)/clock_pin.spef
	@echo "fault at $$(cat $<.register)/CLK"; \
	$(call expect_failure,$(CASES_DIR)/clock_slew.log,^FAIL slew/,\
	    env $(call flat_env,$(CASE_CORNER),func) SLICE_SPEF=$< CLOCK_SLEW_LIMIT=$(CLOCK_SLEW_LIMIT) \
	    $(PNR) scripts/clock_slew.tcl); \
	grep -qF "$$(cat $<.register)/CLK" $(CASES_DIR)/clock_slew.log || { echo "the fault is not among the slowest pins"; exit 1; }

# The slice drops 0.96% on VDD and the top 1.12%.
ir-sum-fails:
	@mkdir -p $(CASES_DIR)
	@$(call expect_failure,$(CASES_DIR)/ir_sum.log,^FAIL ir/VDD 2.080,\
	    $(CHECK_PYTHON) scripts/ir_sum.py $(IR_SUM_LIMIT) tests/cases/layout/ir_over.$(SLICE).json tests/cases/layout/ir_over.$(TOP).json)

# The slice's grid carries twenty times its currents.
current-density-fails: $(SLICE_SIGNOFF_REPORT)
	@mkdir -p $(CASES_DIR)/ir
	@$(CHECK_PYTHON) tests/cases/layout/scale_currents.py 20 $(CASES_DIR)/ir $(wildcard $(SLICE_IR)/*.current.csv) || exit 1; \
	$(call expect_failure,$(CASES_DIR)/current_density.log,^FAIL $(SLICE)/density/,\
	    env $(call current_env,$(SLICE),$(SLICE_SIGNED_DEF),$(SLICE_MACRO_LEFS),$(CASES_DIR)/ir,$(CASES_DIR)/current_density.rpt) \
	    $(PNR) scripts/current_density.tcl); \
	grep -E '^[A-Za-z0-9]+ .* FAIL ' $(CASES_DIR)/current_density.rpt || { echo "the report fails no layer"; exit 1; }

tm2-spacing-fails:
	@mkdir -p $(CASES_DIR)
	@$(CHECK_PYTHON) tests/cases/layout/tm2_pair.py $(CASES_DIR)/tm2_pair.gds
	@$(call expect_failure,$(CASES_DIR)/tm2_spacing.log,^FAIL tm2/tm2_pair 1 places.*,\
	    env $(tm2_env) $(CHECK_PYTHON) scripts/tm2_spacing.py $(CASES_DIR)/tm2_pair.gds); \
	grep -qF '(0.00, 6.00) to (100.00, 10.00), 4.00 um apart' $(CASES_DIR)/tm2_spacing.log \
	    || { echo "the place is not that of the close pair"; exit 1; }

# A trunk net near the slice's root is rerouted with a 30 um Metal3 segment away from any pin.
trunk-check-fails:
	@mkdir -p $(CASES_DIR)
	@env $(call trunk_env,$(SLICE),$(SLICE_FINAL_DEF),$(SLICE_MACRO_LEFS)) CASE_DEF=$(CASES_DIR)/trunk_metal3.def \
	    $(PNR) tests/cases/layout/trunk_metal3.tcl > $(CASES_DIR)/trunk_metal3_make.log 2>&1 \
	    || { tail -5 $(CASES_DIR)/trunk_metal3_make.log; exit 1; }
	@net=$$(sed -n 's/^trunk_net //p' $(CASES_DIR)/trunk_metal3_make.log); \
	$(call expect_failure,$(CASES_DIR)/trunk.log,^    [^ ]+: 30.000 um on Metal3,\
	    env $(call trunk_env,$(SLICE),$(CASES_DIR)/trunk_metal3.def,$(SLICE_MACRO_LEFS),$(CASES_DIR)/trunk.rpt) \
	    $(PNR) scripts/trunk_check.tcl); \
	grep -q "^    $$net: 30.000 um on Metal3" $(CASES_DIR)/trunk.log || { echo "the Metal3 is not on the case's net"; exit 1; }; \
	grep -E "^$$net .*FAIL Metal3" $(CASES_DIR)/trunk.rpt || { echo "the report does not fail the net"; exit 1; }
	@env $(call trunk_env,$(SLICE),$(SLICE_FINAL_DEF),$(SLICE_MACRO_LEFS)) CASE_DEF=$(CASES_DIR)/trunk_stub.def \
	    $(PNR) tests/cases/layout/trunk_stub.tcl > $(CASES_DIR)/trunk_stub_make.log 2>&1 \
	    || { tail -5 $(CASES_DIR)/trunk_stub_make.log; exit 1; }
	@$(call expect_failure,$(CASES_DIR)/trunk_stub.log,^FAIL $(SLICE)/trunk/width,\
	    env $(call trunk_env,$(SLICE),$(CASES_DIR)/trunk_stub.def,$(SLICE_MACRO_LEFS),$(CASES_DIR)/trunk_stub.rpt) \
	    $(PNR) scripts/trunk_check.tcl); \
	far=$$(sed -n 's/^stub_far //p' $(CASES_DIR)/trunk_stub_make.log); \
	net=$$(sed -n 's/^trunk_net //p' $(CASES_DIR)/trunk_stub_make.log); \
	test "$$(grep -c "^    $$net: .* wide on Metal5" $(CASES_DIR)/trunk_stub.log)" = 1 \
	    && grep -q "^    $$net: 0.200 um wide on Metal5 at ($$far," $(CASES_DIR)/trunk_stub.log \
	    || { echo "the stub past the wide wire is not the one root net fault on Metal5"; exit 1; }

# Two trunk nets of the routed slice get a tapered Metal5 segment each, one of them beside an obstruction, and the
# route's widening runs on them. It must widen the first and find no room for the second, on which alone the trunk
# check must then fail.
trunk-widen-fails:
	@mkdir -p $(CASES_DIR)
	@env LEVEL_DB=$(SLICE_DIR)/9_route.odb TRUNK_ACCESS=$(TRUNK_ACCESS) TRUNK_LAYERS="$(TRUNK_LAYERS)" \
	    CASE_REPORT=$(CASES_DIR)/trunk_taper_widen.rpt CASE_DEF=$(CASES_DIR)/trunk_taper.def \
	    $(PNR) tests/cases/layout/trunk_taper.tcl > $(CASES_DIR)/trunk_taper_make.log 2>&1 \
	    || { tail -5 $(CASES_DIR)/trunk_taper_make.log; exit 1; }
	@tapered=$$(sed -n 's/^tapered //p' $(CASES_DIR)/trunk_taper_make.log); \
	blocked=$$(sed -n 's/^blocked //p' $(CASES_DIR)/trunk_taper_make.log); \
	grep -E "^(widened|no room) " $(CASES_DIR)/trunk_taper_widen.rpt; \
	grep -q "^widened     $$tapered on Metal5" $(CASES_DIR)/trunk_taper_widen.rpt \
	    || { echo "the tapered segment was not widened"; exit 1; }; \
	test "$$(grep -c '^no room ' $(CASES_DIR)/trunk_taper_widen.rpt)" = 1 \
	    && grep -q "^no room     $$blocked on Metal5" $(CASES_DIR)/trunk_taper_widen.rpt \
	    || { echo "the segment beside the obstruction is not the one left"; exit 1; }; \
	$(call expect_failure,$(CASES_DIR)/trunk_taper.log,^FAIL $(SLICE)/trunk/width 1 segments,\
	    env $(call trunk_env,$(SLICE),$(CASES_DIR)/trunk_taper.def,$(SLICE_MACRO_LEFS),$(CASES_DIR)/trunk_taper.rpt) \
	    $(PNR) scripts/trunk_check.tcl); \
	grep -q "^    $$blocked: 0.200 um wide on Metal5" $(CASES_DIR)/trunk_taper.log \
	    || { echo "the trunk check does not fail on the segment that was left"; exit 1; }

layout-checks-fail: flat-timing-fails flat-parasitics-fails skew-fails clock-slew-fails ir-sum-fails current-density-fails tm2-spacing-fails \
    trunk-check-fails trunk-widen-fails l-area-fails

.PHONY: flat-timing-fails flat-parasitics-fails skew-fails clock-slew-fails ir-sum-fails current-density-fails tm2-spacing-fails \
    trunk-check-fails trunk-widen-fails layout-checks-fail

# TIMING AGAINST SIGN-OFF
# The flow's routed slack of sign-off's worst endpoints, setup at the slow corner and hold at the fast one, beside
# sign-off's own from a run of its slack check in a folder of its own. Sign-off's verdict on the slack is only
# printed: the comparison fails on a pair further apart than the limit, and on a report that can't be read.
COMPARE_COUNT ?= 50
COMPARE_LIMIT ?= 0.05
COMPARE_JOBS ?= 4
COMPARE_SLOW := slow_1p08V_125C
COMPARE_FAST := fast_1p32V_m40C

# $(call timing_compare,FLOW_REPORT,SIGN-OFF OUT,SLOW REPORT,FAST REPORT)
timing_compare = $(CHECK_PYTHON) scripts/timing_compare.py --count $(COMPARE_COUNT) --limit $(COMPARE_LIMIT) $(1) \
    $(or $(3),$(2)/timing/func/$(COMPARE_SLOW)/sta.tsv) $(or $(4),$(2)/timing/func/$(COMPARE_FAST)/sta.tsv)

# $(call signoff_slack,LEVEL): sign-off's slack check of a level, in LEVEL.compare
signoff_slack = signoff run signoff/$(1).toml --only slack -j $(COMPARE_JOBS) --out $(SIGNOFF_RUNS)/$(1).compare \
    > $(CHECKS_DIR)/signoff_slack_$(1).log 2>&1; echo "sign-off's slack check of $(1) ended with status $$?"; \
    grep -E '^(PASS|FAIL|SIGNOFF)' $(CHECKS_DIR)/signoff_slack_$(1).log

# Flow endpoints by corner
# The finish stage times both corners in one session, where the SDC helper picks one reference register for the
# port budgets of both. Sign-off runs a session a corner, so the flow's side of the comparison is written the same
# way, from the finished database and the finish stage's SPEF at that corner's scale. The comparison takes setup
# from the slow corner's report and hold from the fast one's.
# $(call corner_endpoints,LEVEL_DIR): the recipe's end for reports/endpoints_CORNER.rpt
corner_endpoints = THREADS=$(CHECK_THREADS) LIB_FAST= SIGNOFF_CORNER=$* SIGNOFF_ROLE=$(call flat_role,$*) \
    STAGE_IN=$< ENDPOINT_SPEF=$(1)/10_finish_$(call flat_role,$*).spef ENDPOINT_REPORT=$@ \
    $(PNR) flow/common/endpoints.tcl > $(1)/logs/endpoints_$*.log 2>&1 || { tail -20 $(1)/logs/endpoints_$*.log; exit 1; }

$(SLICE_DIR)/reports/endpoints_%.rpt: $(SLICE_DIR)/10_finish.odb flow/common/endpoints.tcl
	@echo "$(SLICE): endpoints at $*"
	@env $(spc_slice_ENV) $(SLICE_FINISH) \
	    LIB_SLOW="$(call cell_lib,$*) $(foreach m,$(SLICE_MACROS),$(call memory_lib,$(m),$*))" \
	    $(call corner_endpoints,$(SLICE_DIR))

top_slice_lib = $(if $(findstring fast,$(1)),$(TOP_SLICE_FAST_LIB),$(TOP_SLICE_LIB))

$(TOP_DIR)/reports/endpoints_%.rpt: $(TOP_DIR)/10_finish.odb $(SLICE_VIEWS) flow/common/endpoints.tcl
	@echo "$(TOP): endpoints at $*"
	@env $(spc_top_ENV) $(TOP_FINISH) \
	    LIB_SLOW="$(call cell_lib,$*) $(foreach m,$(TOP_MACROS),$(call memory_lib,$(m),$*)) $(call top_slice_lib,$*)" \
	    $(call corner_endpoints,$(TOP_DIR))

# $(call compared_endpoints,LEVEL_DIR)
compared_endpoints = $(1)/reports/endpoints_$(COMPARE_SLOW).rpt $(1)/reports/endpoints_$(COMPARE_FAST).rpt
merge_endpoints = { grep '^setup' $(word 1,$^) && grep '^hold' $(word 2,$^); } > $@

$(SLICE_DIR)/reports/corner_endpoints.rpt: $(call compared_endpoints,$(SLICE_DIR))
	@$(merge_endpoints)

$(TOP_DIR)/reports/corner_endpoints.rpt: $(call compared_endpoints,$(TOP_DIR))
	@$(merge_endpoints)

timing-compare-slice: $(SLICE_DIR)/reports/corner_endpoints.rpt
	@mkdir -p $(CHECKS_DIR)
	@$(call signoff_slack,$(SLICE))
	@$(call timing_compare,$<,$(SIGNOFF_RUNS)/$(SLICE).compare) | tee $(CHECKS_DIR)/timing_compare_$(SLICE).log

timing-compare-top: $(TOP_DIR)/reports/corner_endpoints.rpt
	@mkdir -p $(CHECKS_DIR)
	@$(call signoff_slack,$(TOP))
	@$(call timing_compare,$<,$(SIGNOFF_RUNS)/$(TOP).compare) | tee $(CHECKS_DIR)/timing_compare_$(TOP).log

# On the slice's last comparison: its worst setup endpoint moved by 0.1 ns in a copy of the flow's report, and
# sign-off's fast report cut short.
timing-compare-fails: $(SLICE_DIR)/reports/corner_endpoints.rpt
	@mkdir -p $(CASES_DIR)
	@pin=$$($(CHECK_PYTHON) tests/cases/layout/timing_moved.py $< \
	    $(SIGNOFF_RUNS)/$(SLICE).compare/timing/func/$(COMPARE_SLOW)/sta.tsv $(CASES_DIR)/endpoints_moved.rpt 0.1) \
	    || exit 1; echo "moved $$pin"; \
	$(call expect_failure,$(CASES_DIR)/timing_moved.log,^FAIL setup .*apart,\
	    $(call timing_compare,$(CASES_DIR)/endpoints_moved.rpt,$(SIGNOFF_RUNS)/$(SLICE).compare)); \
	grep -qF "FAIL setup $$pin:" $(CASES_DIR)/timing_moved.log || { echo "the moved pair is not the one named"; exit 1; }
	@head -n 5000 $(SIGNOFF_RUNS)/$(SLICE).compare/timing/func/$(COMPARE_FAST)/sta.tsv > $(CASES_DIR)/fast_cut.tsv
	@$(call expect_failure,$(CASES_DIR)/timing_cut.log,^FAIL .*cut short,\
	    $(call timing_compare,$<,$(SIGNOFF_RUNS)/$(SLICE).compare,,$(CASES_DIR)/fast_cut.tsv))

.PHONY: timing-compare-slice timing-compare-top timing-compare-fails

# L AREA
# The top's outline less the notch, against the die plan.
DIE_PLAN_MM2 := 7.0
l_area_env = LEVEL_DEF=$(1) TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(TOP_MACRO_LEFS)" \
    DIE_PLAN_MM2=$(DIE_PLAN_MM2)

l-area:
	@mkdir -p $(CHECKS_DIR)
	@$(call run_check,$(CHECKS_DIR)/l_area.log,env $(call l_area_env,$(TOP_FINAL_DEF)) $(PNR) scripts/l_area.tcl)

# The notch's blockage is narrowed and lowered by 500 um.
l-area-fails:
	@mkdir -p $(CASES_DIR)
	@env $(call l_area_env,$(TOP_FINAL_DEF)) CASE_DEF=$(CASES_DIR)/notch_narrowed.def \
	    $(PNR) tests/cases/layout/notch_narrowed.tcl > $(CASES_DIR)/notch_narrowed_make.log 2>&1 \
	    || { tail -5 $(CASES_DIR)/notch_narrowed_make.log; exit 1; }
	@$(call expect_failure,$(CASES_DIR)/l_area.log,^FAIL l_area: .* over the die plan,\
	    env $(call l_area_env,$(CASES_DIR)/notch_narrowed.def) $(PNR) scripts/l_area.tcl)

.PHONY: l-area l-area-fails

# POWER
# Each level's sign-off power by group, unit and kind of cell, in tables for the documents.
power-breakdown:
	@mkdir -p $(CHECKS_DIR)
	@failed=0; \
	$(call run_check,$(CHECKS_DIR)/power_$(SLICE).txt,$(CHECK_PYTHON) scripts/power_breakdown.py $(SLICE_SIGNED)) || failed=1; \
	$(call run_check,$(CHECKS_DIR)/power_$(TOP).txt,\
	    $(CHECK_PYTHON) scripts/power_breakdown.py $(TOP_SIGNED) --block $(SLICE)=$(SLICE_SIGNED)) || failed=1; \
	exit $$failed

# The slice's instance table is cut off in the middle of a line halfway through.
power-breakdown-fails:
	@mkdir -p $(CASES_DIR)/power
	@line=$$($(CHECK_PYTHON) tests/cases/power/truncated_table.py $(SLICE_SIGNED) $(CASES_DIR)/power) || exit 1; \
	$(call expect_failure,$(CASES_DIR)/power_breakdown.log,^FAIL input .*instances.tsv line [0-9]+: cut off,\
	    $(CHECK_PYTHON) scripts/power_breakdown.py $(CASES_DIR)/power); \
	grep -q "instances.tsv line $$line: cut off" $(CASES_DIR)/power_breakdown.log || { echo "the failure is not at the cut"; exit 1; }

.PHONY: power-breakdown power-breakdown-fails

# EVENT COUNT MUTANTS
# Sign-off mutates a flattened copy of the top, where no bench of the top can take the 2^24 records that step the
# count's fourth byte, and a second instance of the count in another bench stays unmutated. The count therefore
# has a configuration of its own, with its own bench, and no mutant drawn in it may survive.
# The bench's upper_bits run takes about 3 minutes in the bench check and up to an hour for one mutant in a draw,
# so CI draws with COUNT_RUNS=short, which leaves it out. The full draw also runs the wrap run (count-wrap).
COUNT_DIR := build/count_mutants
COUNT_SEEDS := 1 2 3
COUNT_JOBS ?= 4
COUNT_RUNS ?= full
COUNT_LONG_RUNS := +test=upper_bits
$(if $(filter full short,$(COUNT_RUNS)),,$(error COUNT_RUNS must be full or short))

$(COUNT_DIR)/short/spc_event_count.json: designs/spc_event_count.json
	@mkdir -p $(@D)
	@python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); bench = design["bench"]; \
	    bench["plusargs"] = [run for run in bench["plusargs"] if run not in sys.argv[3:]]; \
	    json.dump(design, open(sys.argv[2], "w"), indent=2)' $< $@ $(COUNT_LONG_RUNS)

$(COUNT_DIR)/full/spc_event_count.toml: designs/spc_event_count.json
$(COUNT_DIR)/short/spc_event_count.toml: $(COUNT_DIR)/short/spc_event_count.json
$(COUNT_DIR)/%/spc_event_count.toml:
	@mkdir -p $(@D)
	@printf 'kind = "block"\nkit = "ihp-sg13g2"\ndesign = "%s"\n' $< > $@

count-mutants: $(COUNT_DIR)/$(COUNT_RUNS)/spc_event_count.toml $(if $(filter full,$(COUNT_RUNS)),count-wrap) count-proof
	@mkdir -p $(COUNT_DIR)/logs
	@start=$$(date +%s); \
	    signoff run $< -j $(COUNT_JOBS) --only design,bench --out build/signoff/count_bench \
	    > $(COUNT_DIR)/logs/bench.log 2>&1; \
	    grep -E '^(PASS|FAIL|ERROR) ' $(COUNT_DIR)/logs/bench.log; \
	    echo "bench: $$(( $$(date +%s) - start )) s"; \
	    grep -q '^SIGNOFF PARTIAL' $(COUNT_DIR)/logs/bench.log
	@for seed in $(COUNT_SEEDS); do \
	    start=$$(date +%s); \
	    signoff run $< -j $(COUNT_JOBS) --only mutants --seed $$seed --out build/signoff/count_mutants_$$seed \
	        > $(COUNT_DIR)/logs/mutants_$$seed.log 2>&1; \
	    grep -E '^(PASS|FAIL|ERROR) ' $(COUNT_DIR)/logs/mutants_$$seed.log | sed "s/^/seed $$seed: /"; \
	    echo "seed $$seed: $$(( $$(date +%s) - start )) s"; \
	done
	@python3 scripts/count_mutant_table.py --proofs $(COUNT_PROOF_DIR) \
	    $(foreach s,$(COUNT_SEEDS),build/signoff/count_mutants_$(s)/mutants/mutants.csv)

# The first case holds the count's rows of the top's draw with seed 2 and every other module kept, where mutant 98
# survived. The second holds rows of the count's own draw with seed 1, where mutant 103 is the kind that
# count-proof proves equivalent, beside proof folders that end undecided and bounded.
count-mutants-fails:
	@mkdir -p $(CASES_DIR)
	@$(call expect_failure,$(CASES_DIR)/count_mutants.log,^survived in .*mutant 98: rtl/spc_event_count.sv,\
	    python3 scripts/count_mutant_table.py tests/cases/count_mutants_survivor.csv)
	@$(call expect_failure,$(CASES_DIR)/count_mutants_unproved.log,^survived in .*mutant 103: .*clear_held is never reset,\
	    python3 scripts/count_mutant_table.py --proofs tests/cases/count_proof_unproved tests/cases/count_mutants_unproved.csv)

.PHONY: count-mutants count-mutants-fails

# EVENT COUNT PROOF
# A case patches a copy of the count with one mutant, and the proof compares that copy with the count in every
# cycle from a reset. The survivor's case must be proved in prove mode by k-induction and by PDR, which
# scripts/proof_passed.py judges here and in the draw's table. The case of a mutant that the bench catches must
# fail with a counterexample in which the counts differ, and must not pass that test.
COUNT_PROOF_DIR := build/count_proof
COUNT_PROOF_SBY := formal/spc_event_count_proof.sby
COUNT_PROOF_SURVIVOR := count_clear_held_unreset
COUNT_PROOF_CAUGHT := count_gate_open

# $(call count_mutant_copy,CASE): fails unless the patch applies and changes the count
count_mutant_copy = rm -rf $(COUNT_PROOF_DIR)/$(1) && mkdir -p $(COUNT_PROOF_DIR)/$(1) && cp -r rtl $(COUNT_PROOF_DIR)/$(1)/ \
    && patch -s -d $(COUNT_PROOF_DIR)/$(1) -p1 < tests/cases/$(1).patch \
    && ! cmp -s rtl/spc_event_count.sv $(COUNT_PROOF_DIR)/$(1)/rtl/spc_event_count.sv \
    || { echo "no mutant from tests/cases/$(1).patch"; exit 1; }

# $(call count_proof_lines,TASK): the solver's verdict lines
count_proof_lines = grep -E 'summary: (engine_0|successful|  failed)|DONE' $(COUNT_PROOF_DIR)/$(1).log | sed 's/^SBY .*\] //'

count-proof:
	@mkdir -p $(COUNT_PROOF_DIR)
	@$(call count_mutant_copy,$(COUNT_PROOF_SURVIVOR))
	@for task in survivor survivor_pdr; do \
	    start=$$(date +%s); \
	    rm -f $(COUNT_PROOF_DIR)/$$task/status; \
	    sby -f -d $(COUNT_PROOF_DIR)/$$task $(COUNT_PROOF_SBY) $$task > $(COUNT_PROOF_DIR)/$$task.log 2>&1; \
	    $(call count_proof_lines,$$task); \
	    echo "$$task: $$(( $$(date +%s) - start )) s"; \
	    python3 scripts/proof_passed.py $(COUNT_PROOF_DIR)/$$task || { echo "count-proof: FAIL, $$task proved nothing"; exit 1; }; \
	done
	@echo "count-proof: PASS, $(COUNT_PROOF_SURVIVOR) gives the count's output in every cycle from reset, with scan_en low"

count-proof-fails:
	@mkdir -p $(COUNT_PROOF_DIR)
	@$(call count_mutant_copy,$(COUNT_PROOF_CAUGHT))
	@start=$$(date +%s); \
	$(call expect_failure,$(COUNT_PROOF_DIR)/caught.log,summary: +failed assertion spc_event_count_miter.count_equal .* step [0-9]+,\
	    sby -f -d $(COUNT_PROOF_DIR)/caught $(COUNT_PROOF_SBY) caught); \
	$(call count_proof_lines,caught); \
	echo "caught: $$(( $$(date +%s) - start )) s"; \
	! python3 scripts/proof_passed.py $(COUNT_PROOF_DIR)/caught || { echo "count-proof-fails: the caught mutant's proof counts as passed"; exit 1; }

.PHONY: count-proof count-proof-fails
