# RELEASE 1.5 ECO
# Release 1.4's sources and flow stay as they are, so that make still builds its databases. The change stands as
# a patch that is applied to a copy of the sources in build/eco/src; that copy is synthesized for equivalence,
# and the ECO stage makes the change in the metal and via layers of release 1.4's routed top.
ECO_PATCH := eco/restart.patch
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_BASE := design.json $(wildcard rtl/*.sv tb/*.sv) model/spc_model.py tests/gen_cases.py \
    $(sort $(shell find tests/cases -maxdepth 1 -type f))

# SOURCES
# The copy's design.json names the copy's files, and its bench reads the copy's cases, which the patched
# generator writes again and must write as the patches give them.
# $(call eco_sources,DIR,PATCHES): the copy DIR/src, with PATCHES applied in order
define eco_sources
$(1)/stamps/src.sum: $(2) $$(ECO_BASE) eco/sources.py FORCE
	@$$(call hash,$$@,$(2) $$(ECO_BASE) eco/sources.py,)

$(1)/src/design.json: $(1)/stamps/src.sum
	@echo "$(notdir $(1)): sources"
	@rm -rf $(1)/src && mkdir -p $(1)/src $(1)/logs
	@cp -r --parents $$(ECO_BASE) $(1)/src/
	@for patch in $(2); do patch -d $(1)/src -p1 -s --no-backup-if-mismatch < $$$$patch || exit 1; done
	@rm -rf $(1)/patched_cases && cp -r $(1)/src/tests/cases $(1)/patched_cases
	@cd $(1)/src && python3 tests/gen_cases.py > ../logs/gen_cases.log 2>&1 || { tail -20 ../logs/gen_cases.log; exit 1; }
	@diff -rq $(1)/patched_cases $(1)/src/tests/cases \
	    || { echo "$(notdir $(1)): the patched cases differ from what the patched generator writes"; exit 1; }
	@rm -rf $(1)/patched_cases
	@python3 eco/sources.py $(1)/src
endef

$(eval $(call eco_sources,$(ECO_DIR),$(ECO_PATCH)))

eco-sources: $(ECO_SRC)/design.json
.PHONY: eco-sources

# SYNTHESIS
# The patched RTL with the settings of the top's own synthesis. Its netlist is what the ECO's equivalence
# compares the changed top with.
ECO_RTL = $(ECO_SRC)/rtl/spc_pkg.sv $(filter-out %/spc_pkg.sv,$(wildcard $(ECO_SRC)/rtl/*.sv))

# $(call eco_synth,DIR,RTL_VARIABLE): DIR/synth.v from the copy's RTL, which the variable names once the copy exists
define eco_synth
$(1)/stamps/synth.sum: $(1)/src/design.json tools/synth.tcl tools/tools.mk $$(TOP_SDC) FORCE
	@$$(call hash,$$@,$(1)/src/design.json $$($(2)) tools/synth.tcl tools/tools.mk $$(TOP_SDC),$$(TOP_SYNTH) $$(spc_top_ENV))

$(1)/synth.v: $(1)/stamps/synth.sum
	@mkdir -p $$(@D)/logs $$(@D)/reports
	@echo "$(notdir $(1)): synthesis"
	@env $$(spc_top_ENV) LIB_SLOW="$$(call cell_lib,slow_1p08V_125C) $$(foreach m,$$(TOP_MACROS),$$(call memory_lib,$$(m),slow_1p08V_125C))" \
	    $$(TOP_SYNTH) SYNTH_TOP=$$(TOP) SYNTH_FILES="$$($(2))" SYNTH_BLACKBOXES=$$(SLICE) \
	    SYNTH_NETLIST=$$@ SYNTH_REPORTS=$$(@D)/reports \
	    $$(SYNTH) > $$(@D)/logs/0_synth.log 2>&1 || { tail -20 $$(@D)/logs/0_synth.log; exit 1; }
endef

$(eval $(call eco_synth,$(ECO_DIR),ECO_RTL))

eco-synth: $(ECO_DIR)/synth.v
.PHONY: eco-synth

# METAL STAGE
# One stage on release 1.4's routed and filled top: the edits on existing gates and spares, then the router on
# the touched nets, on the top's signal layers.
eco_ENV = $(spc_top_ENV)
ECO_START := $(TOP_DIR)/10_finish
ECO_METAL := TRUNK_LAYERS=Metal4-Metal5 DRT_END_ITER=64 $(TOP_HOLD) $(TOP_WIRES) \
    SIGNAL_LAYERS=Metal2-Metal5 CLOCK_LAYERS=Metal2-Metal5

$(eval $(call pnr_stage,eco,eco,1_metal,$(ECO_START).odb,$(TOP_COMMON) $(TOP_FAST_LIBS) eco/metal.tcl eco/begin.tcl eco/end.tcl $(TOP_FLOW)/hold.tcl flow/common/wires.tcl flow/common/trunks.tcl,$(ECO_METAL)))

ECO_FINAL := $(ECO_DIR)/1_metal
ECO_GDS := $(ECO_DIR)/$(TOP).gds

# $(call eco_gds,DIR,FINAL): DIR's GDS from the stage's DEF FINAL.def, with the slices merged
define eco_gds
$(1)/$$(TOP).gds: $(2).odb $$(TOP_FLOW)/gds.py $$(SLICE_GDS)
	@echo "$(notdir $(1)): GDS"
	@LEF_FILES="$$(TECH_LEF) $$(CELL_LEFS) $$(foreach m,$$(TOP_MACROS),$$(call memory_lef,$$(m))) $$(TOP_SLICE_LEF)" \
	    CELL_GDS="$$(TOP_CELL_GDS)" BLOCK_GDS="$$(SLICE_GDS)" $$(PYTHON) $$(TOP_FLOW)/gds.py $(2).def \
	    $$(@:.gds=.tmp.gds) $$(PLATFORM_DIR)/sg13g2.lyt > $(1)/logs/gds.log 2>&1 || { tail -20 $(1)/logs/gds.log; exit 1; }
	@mv $$(@:.gds=.tmp.gds) $$@
endef

$(eval $(call eco_gds,$(ECO_DIR),$(ECO_FINAL)))

eco-metal: $(ECO_FINAL).odb
eco-gds: $(ECO_GDS)
eco: eco-gds
.PHONY: eco-metal eco-gds eco

# SPARES TAKEN
# The spares that the edits take, and the spare check on the changed top: the taken ones are listed with their
# pins, every other spare is held to the plan as before. The check must fail on release 1.4's top, where the
# named spares still sit on their tie.
ECO_SPARES_TAKEN := spare_23_xor2_1_0 spare_23_a21oi_1_0
ECO_CHECKS := $(ECO_DIR)/checks

eco-spares: $(ECO_FINAL).odb $(SPARE_LIB)
	@mkdir -p $(ECO_CHECKS)/spares
	@$(call run_check,$(ECO_CHECKS)/spares.log,\
	    env $(call spare_env,$(spc_top_ENV),$(TOP_SPARES)) SPARES_TAKEN="$(ECO_SPARES_TAKEN)" STAGE_IN=$< \
	    REPORTS=$(ECO_CHECKS)/spares $(PNR) scripts/spares.tcl)

eco-spares-fails: $(ECO_START).odb $(SPARE_LIB)
	@mkdir -p $(CASES_DIR)/eco_spares
	@$(call expect_failure,$(CASES_DIR)/eco_spares.log,^FAIL taken/spare_23_xor2_1_0 .*still on the group.s tie,\
	    env $(call spare_env,$(spc_top_ENV),$(TOP_SPARES)) SPARES_TAKEN="$(ECO_SPARES_TAKEN)" STAGE_IN=$< \
	    REPORTS=$(CASES_DIR)/eco_spares $(PNR) scripts/spares.tcl)

.PHONY: eco-spares eco-spares-fails

# MASKS
# Release 1.4's GDS as make rebuilds it, the changed top's GDS with the slices merged, and the slice's keep
# release 1.4's base layers, as its record gives them. Every layer of
# release 1.4's top GDS is digested again beside the changed one, and the layers that differ must lie among the
# metals and vias that the ECO may change: they are the masks to be made again.
ECO_BASE_RECORD := runs/base-layers-1.4
ECO_MAY_CHANGE := Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5

eco-base-layers: $(ECO_GDS) $(TOP_GDS) $(SLICE_GDS)
	@echo "release 1.4, $(TOP_GDS):"
	@$(MAKE) --no-print-directory base-layers-compare BASE=$(ECO_BASE_RECORD) CHECKS_DIR=$(ECO_CHECKS)/release_1.4
	@echo "release 1.5, $(ECO_GDS):"
	@$(MAKE) --no-print-directory base-layers-compare BASE=$(ECO_BASE_RECORD) TOP_BASE_GDS=$(ECO_GDS) CHECKS_DIR=$(ECO_CHECKS)

eco-masks: $(ECO_GDS) $(TOP_GDS)
	@mkdir -p $(ECO_CHECKS)
	@$(call base_layers,$(TOP),$(TOP_GDS)) --all-layers --out $(ECO_CHECKS)/layers_release_1.4.txt > $(ECO_CHECKS)/layers_start.log 2>&1 \
	    || { tail -5 $(ECO_CHECKS)/layers_start.log; exit 1; }
	@$(call run_check,$(ECO_CHECKS)/masks.log,\
	    $(call base_layers,$(TOP),$(ECO_GDS)) --all-layers --compare $(ECO_CHECKS)/layers_release_1.4.txt \
	    --may-change $(ECO_MAY_CHANGE))

# The slice's every layer is recorded, then held against a copy with one square added on Metal2, which may
# change, and one with a square added on TopMetal1, which must fail on TopMetal1 alone.
eco-masks-fails: $(SLICE_GDS)
	@mkdir -p $(CASES_DIR)
	@$(PYTHON) tests/cases/layout/layer_square.py $(SLICE_GDS) $(BASE_LAYER_TABLE) Metal2.drawing $(CASES_DIR)/masks_metal2.gds
	@$(PYTHON) tests/cases/layout/layer_square.py $(SLICE_GDS) $(BASE_LAYER_TABLE) TopMetal1.drawing $(CASES_DIR)/masks_topmetal1.gds
	@$(call base_layers,$(SLICE),$(SLICE_GDS)) --all-layers --out $(CASES_DIR)/masks_$(SLICE).txt > $(CASES_DIR)/masks_record.log \
	    || { cat $(CASES_DIR)/masks_record.log; exit 1; }
	@$(call run_check,$(CASES_DIR)/masks_metal2.log,\
	    $(call base_layers,$(SLICE),$(CASES_DIR)/masks_metal2.gds) --all-layers --compare $(CASES_DIR)/masks_$(SLICE).txt \
	    --may-change $(ECO_MAY_CHANGE)) && grep -q '^    Metal2.drawing ' $(CASES_DIR)/masks_metal2.log \
	    && echo "passed with Metal2 listed as changed, as expected" || { echo "Metal2 is not listed as changed"; exit 1; }
	@$(call expect_failure,$(CASES_DIR)/masks_topmetal1.log,^FAIL masks/$(SLICE) 1 of,\
	    $(call base_layers,$(SLICE),$(CASES_DIR)/masks_topmetal1.gds) --all-layers --compare $(CASES_DIR)/masks_$(SLICE).txt \
	    --may-change $(ECO_MAY_CHANGE)); \
	grep -A1 '^FAIL masks' $(CASES_DIR)/masks_topmetal1.log | grep -q '^    TopMetal1.drawing ' \
	    || { echo "the failure does not name TopMetal1.drawing"; exit 1; }

.PHONY: eco-base-layers eco-masks eco-masks-fails

# CHECKS ON THE CHANGED TOP
# Our own checks, pointed at the ECO's netlist, layout, patched RTL and sign-off run. The slice's inputs are its
# release 1.4 run and database, which the ECO leaves as they are. The scan chains are release 1.4's.
ECO_SIGNED := build/signoff/spc_top_eco
ECO_VIEWS_DIR := build/views
ECO_CHECK_SETTINGS = CHECKS_DIR=$(ECO_CHECKS) GRADE_REPORTS=build/reports TOP_SIGNED=$(ECO_SIGNED) \
    TOP_FINAL_DEF=$(ECO_FINAL).def TOP_FINAL_GDS=$(ECO_VIEWS_DIR)/$(TOP)/$(TOP).gds \
    TOP_SIGNOFF_CONFIG=signoff/spc_top_eco.toml

eco-equiv: $(ECO_FINAL).odb $(ECO_SRC)/design.json
	$(MAKE) --no-print-directory equiv-top TOP_NETLIST=$(ECO_FINAL).v CHECK_RTL="$(ECO_RTL)" CHECKS_DIR=$(ECO_CHECKS)

# The same proof must fail with release 1.4's routed top against the patched RTL.
eco-equiv-fails: $(ECO_START).odb $(ECO_SRC)/design.json
	@mkdir -p $(CASES_DIR)
	@$(call expect_failure,$(CASES_DIR)/eco_equiv.log,NOT-EQUIVALENT,\
	    $(MAKE) --no-print-directory equiv-top TOP_NETLIST=$(ECO_START).v CHECK_RTL="$(ECO_RTL)" CHECKS_DIR=$(CASES_DIR)/eco_equiv); \
	    grep -E 'Verdict|exit' $(CASES_DIR)/eco_equiv.log

eco-scan: $(ECO_FINAL).odb
	$(MAKE) --no-print-directory scan-top TOP_NETLIST=$(ECO_FINAL).v CHECKS_DIR=$(ECO_CHECKS)

eco-xcheck: $(ECO_SRC)/design.json
	$(MAKE) --no-print-directory xcheck CHECK_RTL="$(ECO_RTL)" XCHECK_BENCH=$(ECO_SRC)/tb/xcheck_tb.sv CHECKS_DIR=$(ECO_CHECKS)

# The benches beside the locked ones, on the patched copy: the revision bench reads 1 there.
eco-intent-benches: $(ECO_SRC)/design.json
	$(MAKE) --no-print-directory intent-benches INTENT_SOURCES=$(ECO_SRC) INTENT_DIR=$(ECO_DIR)/intent

eco-intent-benches-fails: $(ECO_SRC)/design.json
	$(MAKE) --no-print-directory intent-benches-fails INTENT_SOURCES=$(ECO_SRC) INTENT_DIR=$(ECO_DIR)/intent

eco-checks: eco-equiv eco-scan eco-xcheck eco-spares eco-base-layers eco-masks

# The layout checks and grade reports on the changed top, from its sign-off run and hand-off GDS.
eco-layout-checks: $(ECO_FINAL).odb
	$(MAKE) --no-print-directory -k layout-checks $(ECO_CHECK_SETTINGS)

.PHONY: eco-equiv eco-equiv-fails eco-scan eco-xcheck eco-intent-benches eco-intent-benches-fails eco-checks eco-layout-checks

# HAND-OFF VIEWS AND PICTURE
# Release 1.5's views come from the changed top beside the unchanged slice, in the same folder as before.
ECO_VIEW_SETTINGS = VIEWS_DIR=$(ECO_VIEWS_DIR) TOP_ROUTED=$(ECO_FINAL) TOP_ROUTED_GDS=$(ECO_GDS)

eco-views: $(ECO_GDS)
	$(MAKE) --no-print-directory views $(ECO_VIEW_SETTINGS)

eco-picture: $(ECO_GDS) flow/common/picture.py
	@QT_QPA_PLATFORM=offscreen $(PYTHON) flow/common/picture.py $< $(PLATFORM_DIR)/sg13g2.lyp doc/layout_top.png 1200 740 \
	    > $(ECO_DIR)/logs/picture.log 2>&1 || { tail -20 $(ECO_DIR)/logs/picture.log; exit 1; }

.PHONY: eco-views eco-picture

# MUTANTS IN THE CHANGED LOGIC
# Sign-off's draw over the whole design seldom lands in the few changed lines, so these runs keep every module
# but the two changed ones free of mutants and draw three times, each with its own seed. The verdict is whether
# every mutant in the changed logic is caught; sign-off's bars are printed, and are not the verdict of a draw
# held to two units.
# The top's own instances other than the two changed units. Keeping a module keeps what it instantiates, and
# the top's own lines cannot be kept.
ECO_MUTANT_MODULES := spc_broadcast spc_clock_gate spc_detector spc_sram_256x64 spc_event_fifo spc_kernel_store \
    spc_reg_core spc_reg_ctrl spc_reset_sync spc_return_arbiter spc_sequencer spc_slice
ECO_MUTANT_SEEDS ?= 1 2 3

# $(call eco_mutant_keep,MODULES): the recipe of a draw's configuration, the prerequisite's with every one of
# MODULES kept
define eco_mutant_keep
	@mkdir -p $(@D)
	@{ cat $<; for module in $(1); do \
	    printf '\n[[mutants.keep]]\nmodule = "%s"\nreason = "the draw is held to the modules that the ECO changed"\n' $$module; \
	    done; } > $@
endef

$(ECO_DIR)/mutants.toml: signoff/$(TOP)_eco.toml eco/eco.mk
	$(call eco_mutant_keep,$(ECO_MUTANT_MODULES))

# Every mutant of the draws that lies on a line that the patch adds, or in the logic of the two changed signals,
# must be caught.
ECO_CHANGED_SIGNALS := u_frame_input.token_seed_clear u_equalizer.beam_seeded

# $(call eco_mutant_draws,NAME,DIR,SEEDS,PATCH,SIGNALS): the recipe of the draws, one a seed into
# build/signoff/NAME_mutants_SEED, with the prerequisite as configuration and each lot's log in DIR/logs, then the
# changed logic's mutants of every table, judged against PATCH and SIGNALS
define eco_mutant_draws
	@failed=0; for seed in $(3); do \
	    signoff run $< -j 4 --only mutants --seed $$seed --out build/signoff/$(1)_mutants_$$seed > $(2)/logs/mutants_$$seed.log 2>&1; \
	    grep -E '^(PASS|FAIL|ERROR) |^SIGNOFF' $(2)/logs/mutants_$$seed.log | sed "s/^/seed $$seed: /"; \
	    test -s build/signoff/$(1)_mutants_$$seed/mutants/mutants.csv || { echo "seed $$seed: no mutant table"; failed=1; }; \
	done; \
	python3 eco/changed_mutants.py $(4) --signals $(5) \
	    --tables $(foreach s,$(3),build/signoff/$(1)_mutants_$(s)/mutants/mutants.csv) || failed=1; \
	exit $$failed
endef

eco-mutants: $(ECO_DIR)/mutants.toml $(ECO_SRC)/design.json eco/changed_mutants.py
	$(call eco_mutant_draws,eco,$(ECO_DIR),$(ECO_MUTANT_SEEDS),$(ECO_PATCH),$(ECO_CHANGED_SIGNALS))

# MUTANTS ON THE CHANGED LINES
# The draws seldom land on the lines that the patch adds, so each of these lines, and the clear that they feed, is
# mutated by hand (tests/cases/eco/line_*.patch on the patched copy). The top's bench is built on the clean copy
# and on each mutant, and its restart run must pass on the first and fail on every mutant.
ECO_LINE_MUTANTS := $(sort $(wildcard tests/cases/eco/line_*.patch))
ECO_LINE_DIR := $(ECO_DIR)/line_mutants

# $(call eco_bench_run,FOLDER,RTL_ROOT): the restart run's last BENCH line in FOLDER/verdict
define eco_bench_run
	mkdir -p $(1); \
	$(call sim_build,$(1),spc_tb,$(ECO_SRC)/tb/spc_tb.sv $(INTENT_MODELS) $(addprefix $(2)/,$(SLICE_RTL)),--no-assert) \
	    > $(1)/build.log 2>&1 || { tail -n 20 $(1)/build.log; exit 1; }; \
	$(1)/build/bench +test=restart +cases=$(ECO_SRC)/tests/cases/ +period_ns=7.8125 > $(1)/restart.log 2>&1; \
	grep -E '^BENCH (PASS|FAIL)' $(1)/restart.log | tail -n 1 > $(1)/verdict
endef

eco-line-mutants: $(ECO_SRC)/design.json $(ECO_LINE_MUTANTS)
	@rm -rf $(ECO_LINE_DIR)
	@$(call eco_bench_run,$(ECO_LINE_DIR)/clean,$(ECO_SRC)); \
	    echo "clean: $$(cat $(ECO_LINE_DIR)/clean/verdict)"; \
	    grep -q '^BENCH PASS' $(ECO_LINE_DIR)/clean/verdict || { echo "eco-line-mutants: the restart run fails on the clean copy"; exit 1; }
	@survivors=0; for case in $(ECO_LINE_MUTANTS); do \
	    name=$$(basename $$case .patch); folder=$(ECO_LINE_DIR)/$$name; \
	    mkdir -p $$folder/src && cp -r $(ECO_SRC)/rtl $$folder/src/ && patch -s -d $$folder/src -p1 < $$case || exit 1; \
	    $(call eco_bench_run,$$folder/run,$$folder/src); \
	    echo "$$name: $$(grep -m 1 '^ERROR' $$folder/run/restart.log) $$(cat $$folder/run/verdict)"; \
	    grep -q '^BENCH FAIL' $$folder/run/verdict || survivors=$$((survivors + 1)); \
	done; \
	if [ $$survivors -eq 0 ]; then echo "eco-line-mutants: the restart run caught every mutant of the changed lines"; \
	else echo "eco-line-mutants: $$survivors mutants of the changed lines survived"; exit 1; fi

.PHONY: eco-line-mutants

# The check must fail on a table in which a mutant on a changed line survived, and name that mutant alone.
eco-mutants-fails: eco/changed_mutants.py tests/cases/eco/changed_survivor.csv
	@mkdir -p $(CASES_DIR)
	@$(call expect_failure,$(CASES_DIR)/eco_mutants.log,^FAIL mutants/changed 1 of 2 ,\
	    python3 eco/changed_mutants.py $(ECO_PATCH) --signals $(ECO_CHANGED_SIGNALS) --tables tests/cases/eco/changed_survivor.csv)

.PHONY: eco-mutants eco-mutants-fails

# MUTANTS ON THE CHANGED LINES OF LATER REVISIONS
# From release 1.6 each hand-made mutant is judged by the bench that its lines feed: the request's age by the top's
# intent bench, the pending edges of enable by the top bench's enable run, and the rest by its restart run.
ECO_LINE_JOBS := 4

# $(call eco_line_run,FOLDER,RTL_ROOT,JUDGE,SOURCES): JUDGE is restart, enable or intent; the bench and cases are
# those of the copy SOURCES, and FOLDER/verdict gets the run's last BENCH line.
define eco_line_run
	mkdir -p $(1); \
	if [ $(3) = intent ]; then top=spc_top_intent_tb; args="+seed=1 +period_ns=$(INTENT_PERIOD_NS)"; \
	else top=spc_tb; args="+test=$(3) +cases=$(4)/tests/cases/ +period_ns=$(INTENT_PERIOD_NS)"; fi; \
	$(call sim_build,$(1),$$top,$(4)/tb/$$top.sv $(INTENT_MODELS) $(addprefix $(2)/,$(SLICE_RTL)),--no-assert) \
	    > $(1)/build.log 2>&1 || { tail -n 20 $(1)/build.log; exit 1; }; \
	$(1)/build/bench $$args > $(1)/run.log 2>&1; \
	grep -E '^BENCH (PASS|FAIL)' $(1)/run.log | tail -n 1 > $(1)/verdict
endef

eco_line_judge = case $$(basename $(1)) in line_request_*) echo intent;; line_enable_*|line_rise_*) echo enable;; \
    *) echo restart;; esac

# $(call eco_line_mutants,NAME,SOURCES,MUTANTS,DIR): the recipe that builds the clean copy SOURCES and each of
# MUTANTS on it in DIR, and fails unless the clean copy passes all three judges and every mutant fails its own
define eco_line_mutants
	@rm -rf $(4)
	@for judge in restart enable intent; do \
	    ( $(call eco_line_run,$(4)/clean/$$judge,$(2),$$judge,$(2)) ) & \
	done; wait; \
	for judge in restart enable intent; do \
	    echo "clean, $$judge: $$(cat $(4)/clean/$$judge/verdict 2>/dev/null)"; \
	    grep -q '^BENCH PASS' $(4)/clean/$$judge/verdict 2>/dev/null \
	        || { echo "$(1)-line-mutants: the clean copy fails $$judge"; exit 1; }; \
	done
	@for case in $(3); do \
	    name=$$(basename $$case .patch); folder=$(4)/$$name; judge=$$($(call eco_line_judge,$$case)); \
	    mkdir -p $$folder/src && cp -r $(2)/rtl $$folder/src/ && patch -s -d $$folder/src -p1 < $$case || exit 1; \
	    ( $(call eco_line_run,$$folder/run,$$folder/src,$$judge,$(2)) ) & \
	    while [ $$(jobs -rp | wc -l) -ge $(ECO_LINE_JOBS) ]; do wait -n; done; \
	done; wait; \
	survivors=0; for case in $(3); do \
	    name=$$(basename $$case .patch); folder=$(4)/$$name; judge=$$($(call eco_line_judge,$$case)); \
	    echo "$$name ($$judge): $$(grep -m 1 '^ERROR' $$folder/run/run.log) $$(cat $$folder/run/verdict 2>/dev/null)"; \
	    grep -q '^BENCH FAIL' $$folder/run/verdict 2>/dev/null || survivors=$$((survivors + 1)); \
	done; \
	if [ $$survivors -eq 0 ]; then echo "$(1)-line-mutants: every mutant of the changed lines was caught"; \
	else echo "$(1)-line-mutants: $$survivors mutants of the changed lines survived"; exit 1; fi
endef
