# SPARE CELLS
# The spare groups of each level against the level's own SPARE_GROUP, SPARE_TIE and SPARE_REACH, which its
# settings carry in SLICE_SPARES and TOP_SPARES. A group's cells must lie within two rows and 80 um.
SPARE_GROUP_ROWS := 2
SPARE_GROUP_WIDTH := 80.0
SPARE_LIB := $(call cell_lib,typ_1p20V_25C)
SLICE_SPARE_DB ?= $(SLICE_DIR)/10_finish.odb
TOP_SPARE_DB ?= $(TOP_DIR)/10_finish.odb

# $(call spare_env,LEVEL_ENV,LEVEL_SPARES)
spare_env = $(1) $(2) SPARE_GROUP_ROWS=$(SPARE_GROUP_ROWS) SPARE_GROUP_WIDTH=$(SPARE_GROUP_WIDTH) LIB_TYPICAL=$(SPARE_LIB)

check-spares-slice: $(SLICE_SPARE_DB) $(SPARE_LIB)
	@mkdir -p $(SLICE_DIR)/logs $(SLICE_DIR)/reports
	@$(call run_check,$(SLICE_DIR)/logs/check_spares.log,\
	    env $(call spare_env,$(spc_slice_ENV),$(SLICE_SPARES)) STAGE_IN=$< REPORTS=$(SLICE_DIR)/reports \
	    $(PNR) scripts/spares.tcl)

check-spares-top: $(TOP_SPARE_DB) $(SPARE_LIB)
	@mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports
	@$(call run_check,$(TOP_DIR)/logs/check_spares.log,\
	    env $(call spare_env,$(spc_top_ENV),$(TOP_SPARES)) STAGE_IN=$< REPORTS=$(TOP_DIR)/reports \
	    $(PNR) scripts/spares.tcl)

# The base must pass on every kind of fault, and the case's copy must fail on each fault that the case reports,
# by name. A chain fault is named by the spare that the chain passes.
SPARE_FAULTS := build/tests/spare_faults
SPARE_FAULT_BASE ?= $(SLICE_SPARE_DB)
SPARE_FAULT_KINDS := reach load tie tie_loads chain scan group box fixed

check-spares-fails: $(SPARE_FAULT_BASE) $(SPARE_LIB)
	@rm -rf $(SPARE_FAULTS) && mkdir -p $(SPARE_FAULTS)
	@env $(call spare_env,$(spc_slice_ENV),$(SLICE_SPARES)) STAGE_IN=$< REPORTS=$(SPARE_FAULTS)/base \
	    $(PNR) scripts/spares.tcl > $(SPARE_FAULTS)/base.log 2>&1; \
	    failed=$$(for kind in $(SPARE_FAULT_KINDS); do grep -qE "^FAIL $$kind[/ ]" $(SPARE_FAULTS)/base.log && echo $$kind; done); \
	    grep -q '^PASS spares ' $(SPARE_FAULTS)/base.log || { grep -E '^FAIL' $(SPARE_FAULTS)/base.log; echo "no spares in $<"; exit 1; }; \
	    if [ -n "$$failed" ]; then grep -E '^FAIL' $(SPARE_FAULTS)/base.log; echo "$< fails already on: $$failed"; exit 1; fi
	@env $(call spare_env,$(spc_slice_ENV),$(SLICE_SPARES)) STAGE_IN=$< STAGE_OUT=$(SPARE_FAULTS)/faults \
	    $(PNR) tests/cases/spares_faults.tcl > $(SPARE_FAULTS)/faults.log 2>&1 || { tail -5 $(SPARE_FAULTS)/faults.log; exit 1; }
	@env $(call spare_env,$(spc_slice_ENV),$(SLICE_SPARES)) STAGE_IN=$(SPARE_FAULTS)/faults.odb REPORTS=$(SPARE_FAULTS)/check \
	    $(PNR) scripts/spares.tcl > $(SPARE_FAULTS)/check.log 2>&1; status=$$?; \
	    report=$(SPARE_FAULTS)/check/spares.rpt; grep -E '^FAIL' $$report; \
	    missed=$$(grep '^fault ' $(SPARE_FAULTS)/faults.log | while read -r word kind name; do \
	        case $$kind in \
	            chain) pattern="^FAIL chain/[0-9]+ .*passes $$name" ;; \
	            reach) pattern="^FAIL reach " ;; \
	            *) pattern="^FAIL $$kind/$$name " ;; \
	        esac; \
	        grep -qE "$$pattern" $$report || echo "$$kind/$$name"; done); \
	    absent=$$(for kind in $(SPARE_FAULT_KINDS); do grep -q "^fault $$kind " $(SPARE_FAULTS)/faults.log || echo $$kind; done); \
	    if [ $$status -ne 0 ] && [ -z "$$missed$$absent" ]; then echo "the spare check failed on every kind of fault, naming each, as expected"; \
	    else echo "the spare check missed: $$missed $$absent"; exit 1; fi

.PHONY: check-spares-slice check-spares-top check-spares-fails
