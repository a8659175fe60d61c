# RELEASE 1.7 ECO
# Metal revision 3 is made on release 1.6's routed top, which eco.mk and eco2.mk rebuild from release 1.4's. Its
# sources are a copy with release 1.5's, release 1.6's and its own patch applied in that order.
ECO3_PATCH := eco/release_edges.patch
ECO3_PATCHES := $(ECO2_PATCHES) $(ECO3_PATCH)
ECO3_DIR := build/eco3
ECO3_SRC := $(ECO3_DIR)/src

# SOURCES
$(eval $(call eco_sources,$(ECO3_DIR),$(ECO3_PATCHES)))

eco3-sources: $(ECO3_SRC)/design.json
.PHONY: eco3-sources

# SYNTHESIS
ECO3_RTL = $(ECO3_SRC)/rtl/spc_pkg.sv $(filter-out %/spc_pkg.sv,$(wildcard $(ECO3_SRC)/rtl/*.sv))

$(eval $(call eco_synth,$(ECO3_DIR),ECO3_RTL))

eco3-synth: $(ECO3_DIR)/synth.v
.PHONY: eco3-synth

# START
# Release 1.6's routed top must be the one its record gives.
ECO3_START := $(ECO2_FINAL)
ECO3_START_SHA256 := f376e178af9b9afb

eco3-start: $(ECO3_START).odb
	@digest=$$(sha256sum $(ECO3_START).def | cut -c1-16); \
	if [ "$$digest" = "$(ECO3_START_SHA256)" ]; then echo "PASS eco3/start $(ECO3_START).def is release 1.6's ($$digest)"; \
	else echo "FAIL eco3/start $(ECO3_START).def has digest $$digest, release 1.6's is $(ECO3_START_SHA256)"; exit 1; fi
.PHONY: eco3-start

# METAL STAGE
eco3_ENV = $(spc_top_ENV)
$(eval $(call pnr_stage,eco3,eco,1_metal3,$(ECO3_START).odb,$(TOP_COMMON) $(TOP_FAST_LIBS) eco/metal3.tcl eco/begin.tcl eco/end.tcl $(TOP_FLOW)/hold.tcl flow/common/wires.tcl flow/common/trunks.tcl,$(ECO_METAL)))

ECO3_FINAL := $(ECO3_DIR)/1_metal3
ECO3_GDS := $(ECO3_DIR)/$(TOP).gds

$(eval $(call eco_gds,$(ECO3_DIR),$(ECO3_FINAL)))

eco3-metal: $(ECO3_FINAL).odb
eco3-gds: $(ECO3_GDS)
.PHONY: eco3-metal eco3-gds

# SPARES TAKEN
# Release 1.6's eleven and the seven of metal revision 3. The new flop keeps its scan pins on the tie, out of the
# chains. The check must fail on release 1.6's top, where the new ones still sit on their group's tie.
ECO3_SPARES_TAKEN := $(ECO2_SPARES_TAKEN) spare_16_sdfrbpq_1_0:SCD,SCE spare_16_nor2_1_0 spare_16_nor2_1_1 \
    spare_16_a21oi_1_0 spare_23_inv_2_1 spare_23_nor2_1_1 spare_10_buf_4_0
ECO3_CHECKS := $(ECO3_DIR)/checks

eco3-spares: $(ECO3_FINAL).odb $(SPARE_LIB)
	@mkdir -p $(ECO3_CHECKS)/spares
	@$(call run_check,$(ECO3_CHECKS)/spares.log,\
	    env $(call spare_env,$(spc_top_ENV),$(TOP_SPARES)) SPARES_TAKEN="$(ECO3_SPARES_TAKEN)" STAGE_IN=$< \
	    REPORTS=$(ECO3_CHECKS)/spares $(PNR) scripts/spares.tcl)

# A pin named to stay on the tie fails where it carries logic: group 16's NOR's A on the changed top.
eco3-spares-fails: $(ECO3_START).odb $(ECO3_FINAL).odb $(SPARE_LIB)
	@mkdir -p $(CASES_DIR)/eco3_spares $(CASES_DIR)/eco3_spares_held
	@$(call expect_failure,$(CASES_DIR)/eco3_spares.log,^FAIL taken/spare_16_sdfrbpq_1_0 .*still on the group.s tie,\
	    env $(call spare_env,$(spc_top_ENV),$(TOP_SPARES)) SPARES_TAKEN="$(ECO3_SPARES_TAKEN)" STAGE_IN=$< \
	    REPORTS=$(CASES_DIR)/eco3_spares $(PNR) scripts/spares.tcl)
	@$(call expect_failure,$(CASES_DIR)/eco3_spares_held.log,^FAIL taken/spare_16_nor2_1_0 .*A is to stay on the group.s tie,\
	    env $(call spare_env,$(spc_top_ENV),$(TOP_SPARES)) \
	    SPARES_TAKEN="$(subst spare_16_nor2_1_0,spare_16_nor2_1_0:A,$(ECO3_SPARES_TAKEN))" STAGE_IN=$(ECO3_FINAL).odb \
	    REPORTS=$(CASES_DIR)/eco3_spares_held $(PNR) scripts/spares.tcl)

.PHONY: eco3-spares eco3-spares-fails

# MASKS
# The changed top keeps release 1.4's base layers, as its record gives them. Every layer is compared with release
# 1.6's GDS: the layers that differ are the masks that metal revision 3 makes again, and must lie among the
# metals and vias that an ECO may change.
eco3-base-layers: $(ECO3_GDS) $(SLICE_GDS)
	@echo "release 1.7, $(ECO3_GDS):"
	@$(MAKE) --no-print-directory base-layers-compare BASE=$(ECO_BASE_RECORD) TOP_BASE_GDS=$(ECO3_GDS) CHECKS_DIR=$(ECO3_CHECKS)

eco3-masks: $(ECO3_GDS) $(ECO2_GDS)
	@mkdir -p $(ECO3_CHECKS)
	@$(call base_layers,$(TOP),$(ECO2_GDS)) --all-layers --out $(ECO3_CHECKS)/layers_release_1.6.txt > $(ECO3_CHECKS)/layers_start.log 2>&1 \
	    || { tail -5 $(ECO3_CHECKS)/layers_start.log; exit 1; }
	@$(call run_check,$(ECO3_CHECKS)/masks.log,\
	    $(call base_layers,$(TOP),$(ECO3_GDS)) --all-layers --compare $(ECO3_CHECKS)/layers_release_1.6.txt \
	    --may-change $(ECO_MAY_CHANGE))

.PHONY: eco3-base-layers eco3-masks

# CHECKS ON THE CHANGED TOP
ECO3_SIGNED := build/signoff/spc_top_eco3
ECO3_CHECK_SETTINGS = CHECKS_DIR=$(ECO3_CHECKS) GRADE_REPORTS=build/reports TOP_SIGNED=$(ECO3_SIGNED) \
    TOP_FINAL_DEF=$(ECO3_FINAL).def TOP_FINAL_GDS=$(ECO_VIEWS_DIR)/$(TOP)/$(TOP).gds \
    TOP_SIGNOFF_CONFIG=signoff/spc_top_eco3.toml

eco3-equiv: $(ECO3_FINAL).odb $(ECO3_SRC)/design.json
	$(MAKE) --no-print-directory equiv-top TOP_NETLIST=$(ECO3_FINAL).v CHECK_RTL="$(ECO3_RTL)" CHECKS_DIR=$(ECO3_CHECKS)

# The same proof must fail with release 1.6's routed top against the patched RTL.
eco3-equiv-fails: $(ECO3_START).odb $(ECO3_SRC)/design.json
	@mkdir -p $(CASES_DIR)
	@$(call expect_failure,$(CASES_DIR)/eco3_equiv.log,NOT-EQUIVALENT,\
	    $(MAKE) --no-print-directory equiv-top TOP_NETLIST=$(ECO3_START).v CHECK_RTL="$(ECO3_RTL)" CHECKS_DIR=$(CASES_DIR)/eco3_equiv); \
	    grep -E 'Verdict|exit' $(CASES_DIR)/eco3_equiv.log

eco3-scan: $(ECO3_FINAL).odb
	$(MAKE) --no-print-directory scan-top TOP_NETLIST=$(ECO3_FINAL).v CHECKS_DIR=$(ECO3_CHECKS)

eco3-xcheck: $(ECO3_SRC)/design.json
	$(MAKE) --no-print-directory xcheck CHECK_RTL="$(ECO3_RTL)" XCHECK_BENCH=$(ECO3_SRC)/tb/xcheck_tb.sv CHECKS_DIR=$(ECO3_CHECKS)

eco3-intent-benches: $(ECO3_SRC)/design.json
	$(MAKE) --no-print-directory intent-benches INTENT_SOURCES=$(ECO3_SRC) INTENT_DIR=$(ECO3_DIR)/intent

eco3-intent-benches-fails: $(ECO3_SRC)/design.json
	$(MAKE) --no-print-directory intent-benches-fails INTENT_SOURCES=$(ECO3_SRC) INTENT_DIR=$(ECO3_DIR)/intent

eco3-checks: eco3-start eco3-equiv eco3-scan eco3-xcheck eco3-spares eco3-base-layers eco3-masks

eco3-layout-checks: $(ECO3_FINAL).odb
	$(MAKE) --no-print-directory -k layout-checks $(ECO3_CHECK_SETTINGS)

eco3-capacitance: $(ECO3_FINAL).odb
	$(MAKE) --no-print-directory check-capacitance-top TOP_FINAL_DB=$< CHECKS_DIR=$(ECO3_CHECKS)

.PHONY: eco3-equiv eco3-equiv-fails eco3-scan eco3-xcheck eco3-intent-benches eco3-intent-benches-fails eco3-checks \
    eco3-layout-checks eco3-capacitance

# HAND-OFF VIEWS AND PICTURE
ECO3_VIEW_SETTINGS = VIEWS_DIR=$(ECO_VIEWS_DIR) TOP_ROUTED=$(ECO3_FINAL) TOP_ROUTED_GDS=$(ECO3_GDS)

eco3-views: $(ECO3_GDS)
	$(MAKE) --no-print-directory views $(ECO3_VIEW_SETTINGS)

eco3-picture: $(ECO3_GDS) flow/common/picture.py
	@QT_QPA_PLATFORM=offscreen $(PYTHON) flow/common/picture.py $< $(PLATFORM_DIR)/sg13g2.lyp doc/layout_top.png 1200 740 \
	    > $(ECO3_DIR)/logs/picture.log 2>&1 || { tail -20 $(ECO3_DIR)/logs/picture.log; exit 1; }

.PHONY: eco3-views eco3-picture

# MUTANTS IN THE CHANGED LOGIC
# As for release 1.6: the draws keep every module but the two that metal revision 3 changes in logic free of
# mutants. The register core's change is its METAL value alone, so it is kept. The memory wrapper is kept with the
# equalizer and the kernel store around it, and is not named, since the flattened draw holds no instance of it.
ECO3_MUTANT_MODULES := $(filter-out spc_sram_256x64,$(ECO2_MUTANT_MODULES))
ECO3_MUTANT_SEEDS ?= 1 2 3
ECO3_CHANGED_SIGNALS := u_frame_input.enable_rise u_frame_input.enable_level u_reg_ctrl.request_fresh

$(ECO3_DIR)/mutants.toml: signoff/$(TOP)_eco3.toml eco/eco3.mk
	$(call eco_mutant_keep,$(ECO3_MUTANT_MODULES))

eco3-mutants: $(ECO3_DIR)/mutants.toml $(ECO3_SRC)/design.json eco/changed_mutants.py
	$(call eco_mutant_draws,eco3,$(ECO3_DIR),$(ECO3_MUTANT_SEEDS),$(ECO3_PATCH),$(ECO3_CHANGED_SIGNALS))

# The check must fail on a table in which a mutant on a line that release 1.7's patch adds survived.
eco3-mutants-fails: eco/changed_mutants.py tests/cases/eco3/changed_survivor.csv
	@mkdir -p $(CASES_DIR)
	@$(call expect_failure,$(CASES_DIR)/eco3_mutants.log,^FAIL mutants/changed 1 of 2 ,\
	    python3 eco/changed_mutants.py $(ECO3_PATCH) --signals $(ECO3_CHANGED_SIGNALS) \
	    --tables tests/cases/eco3/changed_survivor.csv)

.PHONY: eco3-mutants eco3-mutants-fails

# MUTANTS ON THE CHANGED LINES
# Each line that the three patches add, and what they feed, is mutated by hand, and each mutant must fail the
# bench that judges it on the release 1.7 copy: release 1.5's lines the top bench's restart run, the pending edges'
# its enable run, and the request's age the top's intent bench. Where release 1.7 changes a line that an earlier
# mutant touches, tests/cases/eco3 holds that mutant again under the same name, on the new line. The clean copy
# must pass all three. Four mutants run at a time.
ECO3_LINE_NAMES := $(sort $(notdir $(wildcard tests/cases/eco/line_*.patch tests/cases/eco2/line_*.patch \
    tests/cases/eco3/line_*.patch)))
ECO3_LINE_MUTANTS := $(foreach name,$(ECO3_LINE_NAMES),$(firstword $(wildcard tests/cases/eco3/$(name) \
    tests/cases/eco2/$(name) tests/cases/eco/$(name))))
ECO3_LINE_DIR := $(ECO3_DIR)/line_mutants

eco3-line-mutants: $(ECO3_SRC)/design.json $(ECO3_LINE_MUTANTS)
	$(call eco_line_mutants,eco3,$(ECO3_SRC),$(ECO3_LINE_MUTANTS),$(ECO3_LINE_DIR))

.PHONY: eco3-line-mutants
