# BASE LAYERS
# A digest of every layer below Metal1 in both levels' GDS, so that a later metal-only change can be held to the
# base layers of a release. The GDS files are read as the flow left them and never rebuilt.
BASE_LAYER_TABLE ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
BASE_REPORTS ?= build/reports
SLICE_BASE_GDS ?= $(SLICE_DIR)/$(SLICE).gds
TOP_BASE_GDS ?= $(TOP_DIR)/$(TOP).gds
BASE_LEVELS ?= $(SLICE) $(TOP)

base_gds = $(if $(filter $(SLICE),$(1)),$(SLICE_BASE_GDS),$(TOP_BASE_GDS))

# $(call base_layers,LEVEL,GDS)
base_layers = $(PYTHON) scripts/base_layers.py --table $(BASE_LAYER_TABLE) --cell $(1) $(2)

base-layers:
	@mkdir -p $(BASE_REPORTS)
	@failed=0; $(foreach l,$(BASE_LEVELS),rm -f $(BASE_REPORTS)/base_layers_$(l).txt; \
	    $(call base_layers,$(l),$(call base_gds,$(l))) --out $(BASE_REPORTS)/base_layers_$(l).txt || failed=1;) \
	    exit $$failed

# The recorded digests are a folder that holds base_layers_LEVEL.txt, or files whose first line names their level:
# make base-layers-compare BASE=DIR, or BASE="FILE FILE".
base_recorded = if [ -d "$(BASE)" ]; then echo $(BASE)/base_layers_$(1).txt; \
    else grep -l '^\# $(1):' $(BASE) | head -1; fi

base-layers-compare:
	@test -n "$(BASE)" \
	    || { echo "base-layers-compare: name the recorded digests as BASE=DIR or BASE=\"FILE FILE\""; exit 1; }
	@mkdir -p $(CHECKS_DIR)
	@failed=0; $(foreach l,$(BASE_LEVELS),recorded=$$($(call base_recorded,$(l))); \
	    if [ -z "$$recorded" ]; then echo "FAIL base/$(l) no digests of $(l) in $(BASE)"; failed=1; \
	    else $(call run_check,$(CHECKS_DIR)/base_layers_$(l).log,\
	        $(call base_layers,$(l),$(call base_gds,$(l))) --compare $$recorded) || failed=1; fi;) \
	    exit $$failed

# The slice's digests are recorded afresh, then held against two copies: one with only its bytes changed, which
# must pass, and one with a single Activ square added, which must fail on Activ.drawing alone.
base-layers-fails:
	@mkdir -p $(CASES_DIR)
	@$(PYTHON) tests/cases/layout/base_layer_edit.py $(SLICE_BASE_GDS) $(BASE_LAYER_TABLE) \
	    $(CASES_DIR)/base_unchanged.gds $(CASES_DIR)/base_activ.gds
	@$(call base_layers,$(SLICE),$(SLICE_BASE_GDS)) --out $(CASES_DIR)/base_layers_$(SLICE).txt \
	    > $(CASES_DIR)/base_record.log || { cat $(CASES_DIR)/base_record.log; exit 1; }
	@! cmp -s $(SLICE_BASE_GDS) $(CASES_DIR)/base_unchanged.gds \
	    || { echo "the unchanged copy has the same bytes"; exit 1; }
	@$(call run_check,$(CASES_DIR)/base_unchanged.log,\
	    $(call base_layers,$(SLICE),$(CASES_DIR)/base_unchanged.gds) --compare $(CASES_DIR)/base_layers_$(SLICE).txt) \
	    && echo "passed on the unchanged copy, as expected"
	@$(call expect_failure,$(CASES_DIR)/base_activ.log,^FAIL base/$(SLICE) 1 of,\
	    $(call base_layers,$(SLICE),$(CASES_DIR)/base_activ.gds) --compare $(CASES_DIR)/base_layers_$(SLICE).txt); \
	test "$$(grep -c '^    ' $(CASES_DIR)/base_activ.log)" = 1 \
	    && grep -q '^    Activ.drawing 1/0: ' $(CASES_DIR)/base_activ.log \
	    || { echo "the failure does not name Activ.drawing 1/0 alone"; exit 1; }

layout-checks-fail: base-layers-fails

.PHONY: base-layers base-layers-compare base-layers-fails
