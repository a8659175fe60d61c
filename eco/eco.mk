# RELEASE 1.1 ECO
# Release 1.0's sources and flow stay as they are, so that make still builds its databases. The change stands as
# a patch that is applied to a copy of the sources in build/eco/src; that copy is synthesized, and the ECO stage
# brings the new logic into release 1.0's routed top.
ECO := events
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCH := eco/$(ECO).patch
ECO_BASE := design.json $(wildcard rtl/*.sv tb/*.sv) model/spc_model.py tests/gen_cases.py $(wildcard tests/cases/*.hex) tests/cases/README.rst

# SOURCES
# The copy's design.json names the copy's files, and its bench reads the copy's cases, which the patched
# generator writes again.
$(ECO_DIR)/stamps/src.sum: $(ECO_PATCH) $(ECO_BASE) scripts/eco_sources.py FORCE
	@$(call hash,$@,$(ECO_PATCH) $(ECO_BASE) scripts/eco_sources.py,)

$(ECO_SRC)/design.json: $(ECO_DIR)/stamps/src.sum
	@echo "eco: sources"
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) $(ECO_DIR)/logs
	@cp -r --parents $(ECO_BASE) $(ECO_SRC)/
	@patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch < $(ECO_PATCH)
	@cd $(ECO_SRC) && python3 tests/gen_cases.py > ../logs/gen_cases.log 2>&1 || { tail -20 ../logs/gen_cases.log; exit 1; }
	@python3 scripts/eco_sources.py $(ECO_SRC)

eco-sources: $(ECO_SRC)/design.json
.PHONY: eco-sources

# SYNTHESIS
# The patched RTL with the settings of the top's own synthesis.
ECO_RTL = $(ECO_SRC)/rtl/spc_pkg.sv $(filter-out %/spc_pkg.sv,$(wildcard $(ECO_SRC)/rtl/*.sv))

$(ECO_DIR)/stamps/synth.sum: $(ECO_SRC)/design.json tools/synth.tcl tools/tools.mk $(TOP_SDC) FORCE
	@$(call hash,$@,$(ECO_SRC)/design.json $(ECO_RTL) tools/synth.tcl tools/tools.mk $(TOP_SDC),$(TOP_SYNTH) $(spc_top_ENV))

$(ECO_DIR)/synth.v: $(ECO_DIR)/stamps/synth.sum
	@mkdir -p $(@D)/logs $(@D)/reports
	@echo "eco: synthesis"
	@env $(spc_top_ENV) LIB_SLOW="$(call cell_lib,slow_1p08V_125C) $(foreach m,$(TOP_MACROS),$(call memory_lib,$(m),slow_1p08V_125C))" \
	    $(TOP_SYNTH) SYNTH_TOP=$(TOP) SYNTH_FILES="$(ECO_RTL)" SYNTH_BLACKBOXES=$(SLICE) \
	    SYNTH_NETLIST=$@ SYNTH_REPORTS=$(@D)/reports \
	    $(SYNTH) > $(@D)/logs/0_synth.log 2>&1 || { tail -20 $(@D)/logs/0_synth.log; exit 1; }

eco-synth: $(ECO_DIR)/synth.v
.PHONY: eco-synth

# CONES
# The new netlist's cones of the changed registers, as odb commands on release 1.0's routed top: the counter's
# registers are new, and the read data register's next value is its old one with the count joined by an OR. The
# old one keeps the name read_kept in the new netlist, and is taken from the routed design at the register's data
# pin; the equivalence checks prove that.
ECO_CHANGED := u_reg_core.read_data* u_reg_core.u_event_count.*
ECO_SAME := u_reg_core.read_kept[*]=u_reg_core.read_data[*]:D
ECO_SCAN_TWINS := sg13g2_dfrbpq_1=sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2=sg13g2_sdfrbpq_2
ECO_START := $(TOP_DIR)/10_finish
ECO_LEFS = $(CELL_LEFS) $(foreach m,$(TOP_MACROS),$(call memory_lef,$(m))) $(TOP_SLICE_LEF)

$(ECO_DIR)/cones.tcl: $(ECO_DIR)/synth.v $(ECO_START).def scripts/eco_cones.py
	@echo "eco: cones"
	@python3 scripts/eco_cones.py --netlist $< --def $(ECO_START).def --lef $(ECO_LEFS) \
	    --changed $(foreach p,$(ECO_CHANGED),'$(p)') --same '$(ECO_SAME)' --scan $(ECO_SCAN_TWINS) --out $@.tmp > $(ECO_DIR)/logs/cones.log 2>&1 \
	    || { cat $(ECO_DIR)/logs/cones.log; exit 1; }
	@mv $@.tmp $@

# STAGES
# The edit, then repair on routed wires, then release 1.0's own finishing stage: fill, checks and reports.
eco_ENV = $(spc_top_ENV)
ECO_COMMON := $(TOP_COMMON) $(TOP_FAST_LIBS) $(TOP_FLOW)/hold.tcl
# The new cells are placed at the top's placement density. Their registers' tree follows the top's tree settings,
# with leaves of at most 8 pins, the Liberty fanout limit.
ECO_EDIT := ECO_CONES=$(ECO_DIR)/cones.tcl SCAN_CHAINS=$(TOP_DIR)/reports/scan_chains.rpt PLACE_DENSITY=0.70 RCX_RULES=rcx_patterns.rules \
    ECO_CLOCK_ROOT=sg13g2_buf_16 ECO_BUFFER=sg13g2_buf_4 CTS_CLUSTER_SIZE=8 CTS_MAX_SLEW=0.2 CTS_MAX_SKEW=0.15 \
    DRT_END_ITER=64 $(TOP_HOLD) $(TOP_DONT_USE) SIGNAL_LAYERS=Metal2-Metal5 CLOCK_LAYERS=Metal2-Metal5

# Repair keeps 30% of the slew limit and 20% of the capacitance limit in hand, as the top's global route does,
# and splits new wires over 400 um. The paths into the read data registers keep 0.4 ns more setup margin, which is
# how much slower sign-off's extraction reads them (the plan's section on release 1.1).
ECO_REPAIR := RCX_RULES=rcx_patterns.rules SETUP_MARGIN=0.05 READ_DATA_MARGIN=0.4 SLEW_MARGIN=30 CAP_MARGIN=20 \
    MAX_WIRE_LENGTH=400 DRT_END_ITER=64 $(TOP_HOLD) $(TOP_DONT_USE) SIGNAL_LAYERS=Metal2-Metal5 CLOCK_LAYERS=Metal2-Metal5

$(eval $(call pnr_stage,eco,eco,1_edit,$(ECO_START).odb,$(ECO_COMMON) eco/edit.tcl $(ECO_DIR)/cones.tcl $(TOP_DIR)/reports/scan_chains.rpt,$(ECO_EDIT)))
$(eval $(call pnr_stage,eco,eco,2_repair,$(ECO_DIR)/1_edit.odb,$(ECO_COMMON) eco/repair.tcl,$(ECO_REPAIR)))
$(eval $(call pnr_stage,eco,$(TOP_FLOW),3_finish,$(ECO_DIR)/2_repair.odb,$(ECO_COMMON) $(TOP_FLOW)/finish.tcl,$(TOP_FINISH)))

ECO_GDS := $(ECO_DIR)/$(TOP).gds

$(ECO_GDS): $(ECO_DIR)/3_finish.odb $(TOP_FLOW)/gds.py $(SLICE_GDS)
	@echo "eco: GDS"
	@LEF_FILES="$(TECH_LEF) $(ECO_LEFS)" CELL_GDS="$(TOP_CELL_GDS)" BLOCK_GDS="$(SLICE_GDS)" \
	    $(PYTHON) $(TOP_FLOW)/gds.py $(ECO_DIR)/3_finish.def $(@:.gds=.tmp.gds) $(PLATFORM_DIR)/sg13g2.lyt \
	    > $(ECO_DIR)/logs/gds.log 2>&1 || { tail -20 $(ECO_DIR)/logs/gds.log; exit 1; }
	@mv $(@:.gds=.tmp.gds) $@

eco-cones: $(ECO_DIR)/cones.tcl
eco-edit: $(ECO_DIR)/1_edit.odb
eco-repair: $(ECO_DIR)/2_repair.odb
eco-finish: $(ECO_DIR)/3_finish.odb
eco-gds: $(ECO_GDS)
eco: eco-finish
.PHONY: eco-cones eco-edit eco-repair eco-finish eco-gds eco

# HAND-OFF VIEWS
# Release 1.1's views come from the changed top beside the unchanged slice. The top's GDS among them, with its
# boundary cut to the L, is the one that the ECO's sign-off judges.
ECO_VIEWS_DIR := $(ECO_DIR)/views
ECO_VIEW_SETTINGS = VIEWS_DIR=$(ECO_VIEWS_DIR) TOP_ROUTED=$(ECO_DIR)/3_finish TOP_ROUTED_GDS=$(ECO_GDS)

eco-views: $(ECO_GDS)
	$(MAKE) views $(ECO_VIEW_SETTINGS)

eco-handoff-gds: $(ECO_GDS)
	$(MAKE) $(ECO_VIEWS_DIR)/$(TOP)/$(TOP).gds $(ECO_VIEW_SETTINGS)

.PHONY: eco-views eco-handoff-gds

# CHECKS ON THE CHANGED TOP
# Our own checks, pointed at the ECO's netlist, layout, patched RTL and sign-off run. The slice's inputs are its
# release 1.0 run and database.
ECO_CHECKS := $(ECO_DIR)/checks
ECO_SIGNED := build/signoff/spc_top_eco
ECO_CHECK_SETTINGS = CHECKS_DIR=$(ECO_CHECKS) GRADE_REPORTS=$(ECO_DIR)/grade_reports TOP_SIGNED=$(ECO_SIGNED) \
    TOP_FINAL_DEF=$(ECO_DIR)/3_finish.def TOP_FINAL_GDS=$(ECO_VIEWS_DIR)/$(TOP)/$(TOP).gds \
    TOP_SIGNOFF_CONFIG=signoff/spc_top_eco.toml

# Equivalence of the ECO's netlist with the patched RTL, and the scan flush through the changed chain.
eco-equiv: $(ECO_DIR)/3_finish.odb
	$(MAKE) equiv-top TOP_NETLIST=$(ECO_DIR)/3_finish.v CHECK_RTL="$(ECO_RTL)" CHECKS_DIR=$(ECO_CHECKS)

eco-scan: $(ECO_DIR)/3_finish.odb
	$(MAKE) scan-top TOP_NETLIST=$(ECO_DIR)/3_finish.v TOP_CHAINS=$(ECO_DIR)/reports/scan_chains.rpt CHECKS_DIR=$(ECO_CHECKS)

eco-xcheck: $(ECO_SRC)/design.json
	$(MAKE) xcheck CHECK_RTL="$(ECO_RTL)" XCHECK_BENCH=$(ECO_SRC)/tb/xcheck_tb.sv CHECKS_DIR=$(ECO_CHECKS)

eco-checks: eco-equiv eco-scan eco-xcheck

# The layout checks, the grade reports and the L's area on the changed top, from its sign-off run.
eco-layout-checks: $(ECO_DIR)/3_finish.odb
	$(MAKE) -k layout-checks $(ECO_CHECK_SETTINGS)

eco-grade-reports: $(ECO_DIR)/3_finish.odb
	$(MAKE) grade-reports $(ECO_CHECK_SETTINGS)

.PHONY: eco-equiv eco-scan eco-xcheck eco-checks eco-layout-checks eco-grade-reports

# MUTANTS IN THE NEW LOGIC
# Sign-off's draw over the whole design seldom lands in the few new lines, so these runs keep every other module
# free of mutants and draw three times, each with its own seed. The top's own lines cannot be kept out.
ECO_MUTANT_MODULES := spc_broadcast spc_detector spc_equalizer spc_event_fifo spc_frame_input spc_kernel_store \
    spc_reg_ctrl spc_reset_sync spc_return_arbiter spc_sequencer spc_slice spc_sync
ECO_MUTANT_SEEDS := 1 2 3

$(ECO_DIR)/mutants.toml: signoff/$(TOP)_eco.toml eco/eco.mk
	@{ cat $<; for module in $(ECO_MUTANT_MODULES); do \
	    printf '\n[[mutants.keep]]\nmodule = "%s"\nreason = "the draw is held to the lines that the ECO changed"\n' $$module; \
	    done; } > $@

eco-mutants: $(ECO_DIR)/mutants.toml $(ECO_SRC)/design.json
	@for seed in $(ECO_MUTANT_SEEDS); do \
	    signoff run $< -j 4 --only mutants --seed $$seed --out build/signoff/eco_mutants_$$seed > $(ECO_DIR)/logs/mutants_$$seed.log 2>&1; \
	    grep -E '^(PASS|FAIL|ERROR) ' $(ECO_DIR)/logs/mutants_$$seed.log | sed "s/^/seed $$seed: /"; \
	done
	@python3 scripts/eco_mutant_table.py $(foreach s,$(ECO_MUTANT_SEEDS),build/signoff/eco_mutants_$(s)/mutants/mutants.csv)

.PHONY: eco-mutants

# A small picture of release 1.1's routed top for the documents.
doc/layout_eco.png: $(ECO_GDS) flow/common/picture.py
	@QT_QPA_PLATFORM=offscreen $(PYTHON) flow/common/picture.py $< $(PLATFORM_DIR)/sg13g2.lyp $@ 1200 740 \
	    > $(ECO_DIR)/logs/picture.log 2>&1 || { tail -20 $(ECO_DIR)/logs/picture.log; exit 1; }

eco-picture: doc/layout_eco.png
.PHONY: eco-picture
