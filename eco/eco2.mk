# RELEASE 1.6 ECO
# Metal revision 2 is made on release 1.5's routed top, which eco.mk rebuilds from release 1.4's. Its sources are
# a copy with release 1.5's patch and then its own applied.
ECO2_PATCHES := eco/restart.patch eco/enable_replay.patch
ECO2_DIR := build/eco2
ECO2_SRC := $(ECO2_DIR)/src

# SOURCES
$(eval $(call eco_sources,$(ECO2_DIR),$(ECO2_PATCHES)))

eco2-sources: $(ECO2_SRC)/design.json
.PHONY: eco2-sources

# SYNTHESIS
ECO2_RTL = $(ECO2_SRC)/rtl/spc_pkg.sv $(filter-out %/spc_pkg.sv,$(wildcard $(ECO2_SRC)/rtl/*.sv))

$(eval $(call eco_synth,$(ECO2_DIR),ECO2_RTL))

eco2-synth: $(ECO2_DIR)/synth.v
.PHONY: eco2-synth

# START
# Release 1.5's routed top must be the one its record gives.
ECO2_START := $(ECO_FINAL)
ECO2_START_SHA256 := 7598c9bad8d7b979

eco2-start: $(ECO2_START).odb
	@digest=$$(sha256sum $(ECO2_START).def | cut -c1-16); \
	if [ "$$digest" = "$(ECO2_START_SHA256)" ]; then echo "PASS eco2/start $(ECO2_START).def is release 1.5's ($$digest)"; \
	else echo "FAIL eco2/start $(ECO2_START).def has digest $$digest, release 1.5's is $(ECO2_START_SHA256)"; exit 1; fi
.PHONY: eco2-start

# METAL STAGE
eco2_ENV = $(spc_top_ENV)
$(eval $(call pnr_stage,eco2,eco,1_metal2,$(ECO2_START).odb,$(TOP_COMMON) $(TOP_FAST_LIBS) eco/metal2.tcl eco/begin.tcl eco/end.tcl $(TOP_FLOW)/hold.tcl flow/common/wires.tcl flow/common/trunks.tcl,$(ECO_METAL)))

ECO2_FINAL := $(ECO2_DIR)/1_metal2
ECO2_GDS := $(ECO2_DIR)/$(TOP).gds

$(eval $(call eco_gds,$(ECO2_DIR),$(ECO2_FINAL)))

eco2-metal: $(ECO2_FINAL).odb
eco2-gds: $(ECO2_GDS)
.PHONY: eco2-metal eco2-gds

# SPARES TAKEN
# Release 1.5's two and the nine of metal revision 2. The flops keep their scan pins on the tie, out of the
# chains, and each mux selects the tie as its constant 0. The check must fail on release 1.5's top, where the
# new ones still sit on their group's tie.
ECO2_SPARES_TAKEN := $(ECO_SPARES_TAKEN) spare_23_sdfrbpq_1_0:SCD,SCE spare_23_mux2_1_0:A1 spare_23_nor2_1_0 \
    spare_23_nand2_1_0 spare_23_inv_2_0 spare_0_sdfrbpq_1_0:SCD,SCE spare_0_mux2_1_0:A0 spare_0_inv_2_0 \
    spare_0_nand2_1_0
ECO2_CHECKS := $(ECO2_DIR)/checks

eco2-spares: $(ECO2_FINAL).odb $(SPARE_LIB)
	@mkdir -p $(ECO2_CHECKS)/spares
	@$(call run_check,$(ECO2_CHECKS)/spares.log,\
	    env $(call spare_env,$(spc_top_ENV),$(TOP_SPARES)) SPARES_TAKEN="$(ECO2_SPARES_TAKEN)" STAGE_IN=$< \
	    REPORTS=$(ECO2_CHECKS)/spares $(PNR) scripts/spares.tcl)

# A pin named to stay on the tie fails where it carries logic: group 23's XOR's A on the changed top.
eco2-spares-fails: $(ECO2_START).odb $(ECO2_FINAL).odb $(SPARE_LIB)
	@mkdir -p $(CASES_DIR)/eco2_spares $(CASES_DIR)/eco2_spares_held
	@$(call expect_failure,$(CASES_DIR)/eco2_spares.log,^FAIL taken/spare_23_sdfrbpq_1_0 .*still on the group.s tie,\
	    env $(call spare_env,$(spc_top_ENV),$(TOP_SPARES)) SPARES_TAKEN="$(ECO2_SPARES_TAKEN)" STAGE_IN=$< \
	    REPORTS=$(CASES_DIR)/eco2_spares $(PNR) scripts/spares.tcl)
	@$(call expect_failure,$(CASES_DIR)/eco2_spares_held.log,^FAIL taken/spare_23_xor2_1_0 .*A is to stay on the group.s tie,\
	    env $(call spare_env,$(spc_top_ENV),$(TOP_SPARES)) \
	    SPARES_TAKEN="$(subst spare_23_xor2_1_0,spare_23_xor2_1_0:A,$(ECO2_SPARES_TAKEN))" STAGE_IN=$(ECO2_FINAL).odb \
	    REPORTS=$(CASES_DIR)/eco2_spares_held $(PNR) scripts/spares.tcl)

.PHONY: eco2-spares eco2-spares-fails

# MASKS
# The changed top keeps release 1.4's base layers, as its record gives them. Every layer is compared with release
# 1.5's GDS: the layers that differ are the masks that metal revision 2 makes again, and must lie among the
# metals and vias that an ECO may change.
eco2-base-layers: $(ECO2_GDS) $(SLICE_GDS)
	@echo "release 1.6, $(ECO2_GDS):"
	@$(MAKE) --no-print-directory base-layers-compare BASE=$(ECO_BASE_RECORD) TOP_BASE_GDS=$(ECO2_GDS) CHECKS_DIR=$(ECO2_CHECKS)

eco2-masks: $(ECO2_GDS) $(ECO_GDS)
	@mkdir -p $(ECO2_CHECKS)
	@$(call base_layers,$(TOP),$(ECO_GDS)) --all-layers --out $(ECO2_CHECKS)/layers_release_1.5.txt > $(ECO2_CHECKS)/layers_start.log 2>&1 \
	    || { tail -5 $(ECO2_CHECKS)/layers_start.log; exit 1; }
	@$(call run_check,$(ECO2_CHECKS)/masks.log,\
	    $(call base_layers,$(TOP),$(ECO2_GDS)) --all-layers --compare $(ECO2_CHECKS)/layers_release_1.5.txt \
	    --may-change $(ECO_MAY_CHANGE))

.PHONY: eco2-base-layers eco2-masks

# CHECKS ON THE CHANGED TOP
ECO2_SIGNED := build/signoff/spc_top_eco2
ECO2_CHECK_SETTINGS = CHECKS_DIR=$(ECO2_CHECKS) GRADE_REPORTS=build/reports TOP_SIGNED=$(ECO2_SIGNED) \
    TOP_FINAL_DEF=$(ECO2_FINAL).def TOP_FINAL_GDS=$(ECO_VIEWS_DIR)/$(TOP)/$(TOP).gds \
    TOP_SIGNOFF_CONFIG=signoff/spc_top_eco2.toml

eco2-equiv: $(ECO2_FINAL).odb $(ECO2_SRC)/design.json
	$(MAKE) --no-print-directory equiv-top TOP_NETLIST=$(ECO2_FINAL).v CHECK_RTL="$(ECO2_RTL)" CHECKS_DIR=$(ECO2_CHECKS)

# The same proof must fail with release 1.5's routed top against the patched RTL.
eco2-equiv-fails: $(ECO2_START).odb $(ECO2_SRC)/design.json
	@mkdir -p $(CASES_DIR)
	@$(call expect_failure,$(CASES_DIR)/eco2_equiv.log,NOT-EQUIVALENT,\
	    $(MAKE) --no-print-directory equiv-top TOP_NETLIST=$(ECO2_START).v CHECK_RTL="$(ECO2_RTL)" CHECKS_DIR=$(CASES_DIR)/eco2_equiv); \
	    grep -E 'Verdict|exit' $(CASES_DIR)/eco2_equiv.log

eco2-scan: $(ECO2_FINAL).odb
	$(MAKE) --no-print-directory scan-top TOP_NETLIST=$(ECO2_FINAL).v CHECKS_DIR=$(ECO2_CHECKS)

eco2-xcheck: $(ECO2_SRC)/design.json
	$(MAKE) --no-print-directory xcheck CHECK_RTL="$(ECO2_RTL)" XCHECK_BENCH=$(ECO2_SRC)/tb/xcheck_tb.sv CHECKS_DIR=$(ECO2_CHECKS)

eco2-intent-benches: $(ECO2_SRC)/design.json
	$(MAKE) --no-print-directory intent-benches INTENT_SOURCES=$(ECO2_SRC) INTENT_DIR=$(ECO2_DIR)/intent

eco2-intent-benches-fails: $(ECO2_SRC)/design.json
	$(MAKE) --no-print-directory intent-benches-fails INTENT_SOURCES=$(ECO2_SRC) INTENT_DIR=$(ECO2_DIR)/intent

eco2-checks: eco2-start eco2-equiv eco2-scan eco2-xcheck eco2-spares eco2-base-layers eco2-masks

eco2-layout-checks: $(ECO2_FINAL).odb
	$(MAKE) --no-print-directory -k layout-checks $(ECO2_CHECK_SETTINGS)

eco2-capacitance: $(ECO2_FINAL).odb
	$(MAKE) --no-print-directory check-capacitance-top TOP_FINAL_DB=$< CHECKS_DIR=$(ECO2_CHECKS)

.PHONY: eco2-equiv eco2-equiv-fails eco2-scan eco2-xcheck eco2-intent-benches eco2-intent-benches-fails eco2-checks \
    eco2-layout-checks eco2-capacitance

# HAND-OFF VIEWS AND PICTURE
ECO2_VIEW_SETTINGS = VIEWS_DIR=$(ECO_VIEWS_DIR) TOP_ROUTED=$(ECO2_FINAL) TOP_ROUTED_GDS=$(ECO2_GDS)

eco2-views: $(ECO2_GDS)
	$(MAKE) --no-print-directory views $(ECO2_VIEW_SETTINGS)

eco2-picture: $(ECO2_GDS) flow/common/picture.py
	@QT_QPA_PLATFORM=offscreen $(PYTHON) flow/common/picture.py $< $(PLATFORM_DIR)/sg13g2.lyp doc/layout_top.png 1200 740 \
	    > $(ECO2_DIR)/logs/picture.log 2>&1 || { tail -20 $(ECO2_DIR)/logs/picture.log; exit 1; }

.PHONY: eco2-views eco2-picture

# MUTANTS IN THE CHANGED LOGIC
# As for release 1.5: the draws keep every module but the two that metal revision 2 changes in logic free of
# mutants. The register core's change is its METAL value alone, so it is kept.
ECO2_MUTANT_MODULES := $(filter-out spc_reg_ctrl,$(ECO_MUTANT_MODULES)) spc_equalizer
ECO2_MUTANT_SEEDS ?= 1 2 3
ECO2_CHANGED_SIGNALS := u_frame_input.enable_fall u_frame_input.enable_level u_reg_ctrl.request_fresh \
    u_reg_ctrl.hold_write

$(ECO2_DIR)/mutants.toml: signoff/$(TOP)_eco2.toml eco/eco2.mk
	$(call eco_mutant_keep,$(ECO2_MUTANT_MODULES))

eco2-mutants: $(ECO2_DIR)/mutants.toml $(ECO2_SRC)/design.json eco/changed_mutants.py
	$(call eco_mutant_draws,eco2,$(ECO2_DIR),$(ECO2_MUTANT_SEEDS),eco/enable_replay.patch,$(ECO2_CHANGED_SIGNALS))

# The check must fail on a table in which a mutant on a line that release 1.6's patch adds survived.
eco2-mutants-fails: eco/changed_mutants.py tests/cases/eco2/changed_survivor.csv
	@mkdir -p $(CASES_DIR)
	@$(call expect_failure,$(CASES_DIR)/eco2_mutants.log,^FAIL mutants/changed 1 of 2 ,\
	    python3 eco/changed_mutants.py eco/enable_replay.patch --signals $(ECO2_CHANGED_SIGNALS) \
	    --tables tests/cases/eco2/changed_survivor.csv)

.PHONY: eco2-mutants eco2-mutants-fails

# MUTANTS ON THE CHANGED LINES
# Each line that release 1.5's and release 1.6's patches add, and what they feed, is mutated by hand, and each
# mutant must fail the bench that judges it on the release 1.6 copy: release 1.5's lines the top bench's restart
# run, the pending fall's its enable run, and the request's age the top's intent bench. The clean copy must
# pass all three. Four mutants run at a time.
ECO2_LINE_MUTANTS := $(sort $(wildcard tests/cases/eco/line_*.patch)) $(sort $(wildcard tests/cases/eco2/line_*.patch))
ECO2_LINE_DIR := $(ECO2_DIR)/line_mutants

eco2-line-mutants: $(ECO2_SRC)/design.json $(ECO2_LINE_MUTANTS)
	$(call eco_line_mutants,eco2,$(ECO2_SRC),$(ECO2_LINE_MUTANTS),$(ECO2_LINE_DIR))

.PHONY: eco2-line-mutants
