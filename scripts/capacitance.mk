# CAPACITANCE
# Every driver's load (its pins and its extracted wire at each corner's scale) within the grade's share of the pin's
# limit in the kit's own Liberty, at every corner. The databases are variables, so that the check can be pointed at
# another one: make check-capacitance-top TOP_FINAL_DB=build/eco/1_metal.odb
SLICE_FINAL_DB ?= $(SLICE_DIR)/10_finish.odb
TOP_FINAL_DB ?= $(TOP_DIR)/10_finish.odb
TOP_SLICE_CORNER_LIB ?= $(SLICE_DIR)/views/$(SLICE)_%.lib
CAPACITANCE_DIR = $(CHECKS_DIR)/capacitance

kit_libs = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(1).lib $(foreach m,$(2),$(SRAM_DIR)/lib/$(m)_$(call memory_corner,$(1)).lib)

# $(call capacitance_env,LEVEL,DATABASE,MEMORIES,VIEWS,OUT): VIEWS holds % for the corner, OUT names the extraction
# and the report of the highest loads.
capacitance_env = THREADS=$(CHECK_THREADS) LEVEL=$(1) LEVEL_DB=$(2) \
    CAPACITANCE_SPEF=$(5).spef CAPACITANCE_REPORT=$(5).rpt \
    CAPACITANCE_CORNERS="$(foreach c,$(CORNERS),$(c) $(call flat_role,$(c)))" \
    $(foreach c,$(CORNERS),KIT_LIBS_$(c)="$(call kit_libs,$(c),$(3))" BLOCK_LIBS_$(c)="$(subst %,$(c),$(4))")

check-capacitance-slice:
	@mkdir -p $(CAPACITANCE_DIR)
	@$(call run_check,$(CAPACITANCE_DIR)/$(SLICE).log,\
	    env $(spc_slice_ENV) $(SLICE_WIRES) \
	    $(call capacitance_env,$(SLICE),$(SLICE_FINAL_DB),$(SLICE_MACROS),,$(CAPACITANCE_DIR)/$(SLICE)) \
	    $(PNR) scripts/capacitance.tcl)

check-capacitance-top:
	@mkdir -p $(CAPACITANCE_DIR)
	@$(call run_check,$(CAPACITANCE_DIR)/$(TOP).log,\
	    env $(spc_top_ENV) $(TOP_WIRES) \
	    $(call capacitance_env,$(TOP),$(TOP_FINAL_DB),$(TOP_MACROS),$(TOP_SLICE_CORNER_LIB),$(CAPACITANCE_DIR)/$(TOP)) \
	    $(PNR) scripts/capacitance.tcl)

# Two copies of Liberty at one corner. In the first the slice's clock port buffer, its only sg13g2_buf_16, keeps a
# hundredth of its limit, and the slice must fail there on that pin alone. In the second the slice's view has lost the
# share, and the top must fail there on the slices' outputs, which it can no longer judge.
CAPACITANCE_CASE_CORNER := typ_1p20V_25C
CAPACITANCE_CASE_CELL := sg13g2_buf_16
CAPACITANCE_CASE_OTHERS := $(filter-out $(CAPACITANCE_CASE_CORNER),$(CORNERS))

check-capacitance-fails:
	@mkdir -p $(CASES_DIR)
	@tclsh tests/cases/layout/liberty_limit.tcl $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(CAPACITANCE_CASE_CORNER).lib \
	    $(CASES_DIR)/cell_limit.lib $(CAPACITANCE_CASE_CELL) 0.01
	@$(call expect_failure,$(CASES_DIR)/capacitance_cell.log,^FAIL capacitance/$(SLICE)/$(CAPACITANCE_CASE_CORNER) ,\
	    env $(spc_slice_ENV) $(SLICE_WIRES) \
	    $(call capacitance_env,$(SLICE),$(SLICE_FINAL_DB),$(SLICE_MACROS),,$(CASES_DIR)/capacitance_$(SLICE)) \
	    KIT_LIBS_$(CAPACITANCE_CASE_CORNER)="$(CASES_DIR)/cell_limit.lib \
	    $(filter-out %/sg13g2_stdcell_$(CAPACITANCE_CASE_CORNER).lib,$(call kit_libs,$(CAPACITANCE_CASE_CORNER),$(SLICE_MACROS)))" \
	    $(PNR) scripts/capacitance.tcl); \
	$(foreach c,$(CAPACITANCE_CASE_OTHERS),grep -q '^PASS capacitance/$(SLICE)/$(c) ' $(CASES_DIR)/capacitance_cell.log \
	    || { echo "the check failed at $(c) too"; exit 1; };) \
	grep -E '^    [^ ]+ [0-9.]+ fF of ' $(CASES_DIR)/capacitance_cell.log | grep -v ' $(CAPACITANCE_CASE_CELL) at ' \
	    && { echo "the check failed on other pins too"; exit 1; }; true
	@share=$$(echo 'set grade_procs_only 1; source constraints/grade.tcl; puts [expr {1.0 / $$grade_capacitance_share}]' | tclsh) \
	    && tclsh tests/cases/layout/liberty_limit.tcl $(subst %,$(CAPACITANCE_CASE_CORNER),$(TOP_SLICE_CORNER_LIB)) \
	    $(CASES_DIR)/slice_view.lib $(SLICE) $$share
	@$(call expect_failure,$(CASES_DIR)/capacitance_view.log,^FAIL capacitance/$(TOP)/$(CAPACITANCE_CASE_CORNER) [0-9]+ drivers without,\
	    env $(spc_top_ENV) $(TOP_WIRES) \
	    $(call capacitance_env,$(TOP),$(TOP_FINAL_DB),$(TOP_MACROS),$(TOP_SLICE_CORNER_LIB),$(CASES_DIR)/capacitance_$(TOP)) \
	    BLOCK_LIBS_$(CAPACITANCE_CASE_CORNER)=$(CASES_DIR)/slice_view.lib $(PNR) scripts/capacitance.tcl); \
	grep -E '^    ' $(CASES_DIR)/capacitance_view.log | grep -v "^    u_slice[0-9]/[^ ]* ($(SLICE)): the view's" | grep -v 'input ports skipped' \
	    && { echo "the check could not judge other pins either"; exit 1; }; true

.PHONY: check-capacitance-slice check-capacitance-top check-capacitance-fails
