# INTENT BENCHES
# A bench of each level beside the locked ones, for inputs that the top never drives so and for the power
# measures' gates and skipped writes, which no port shows, and a bench of the top's metal revision register.
INTENT_DIR := build/intent
INTENT_THREADS ?= 2
INTENT_SEEDS := 1 2
INTENT_PERIOD_NS := 7.8125
INTENT_BENCHES := spc_slice_intent_tb spc_top_intent_tb spc_revision_tb
INTENT_MODELS = tb/sg13g2_slgcp_1.sv tb/sg13g2_tiehi.sv tb/sg13g2_tielo.sv \
    $(foreach m,$(MEMORIES),$(SRAM_DIR)/verilog/$(m).v) $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
INTENT_FLAGS := --binary --timing -j $(INTENT_THREADS) -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL

# Each case of a level patches a copy of the RTL with one of release 1.2's surviving mutants. The revision's
# cases give the register a nonzero value, or let a write to it set CTRL.ENABLE.
INTENT_SLICE_CASES := acc_unchanged_stuck ingress_flank_we_unreset frame_half_copy_stuck pipe1_active_unreset
INTENT_TOP_CASES := core_alive_stuck noise_capture_gate_open
INTENT_REVISION_CASES := revision_metal_bit revision_write_enable
INTENT_CASES := $(INTENT_SLICE_CASES) $(INTENT_TOP_CASES) $(INTENT_REVISION_CASES)

# The sources whose benches, RTL and cases are run: the checkout's own, or a patched copy of them.
INTENT_SOURCES ?= .
INTENT_RTL = $(addprefix $(INTENT_SOURCES)/,$(SLICE_RTL))

# $(call sim_build,FOLDER,TOP,FILES,EXTRA_FLAGS) builds a simulation of TOP as FOLDER/build/bench.
sim_build = $(SIM_CMD) verilate $(INTENT_FLAGS) $(4) --top-module $(2) --Mdir $(1)/build -o bench $(3)

# $(call intent_run,FOLDER,BENCH,RTL_FILES,EXTRA_FLAGS) builds BENCH in FOLDER and runs it once a seed, leaving
# the last BENCH line of each run in FOLDER/seedN.verdict. A bench that cannot be built stops the target.
define intent_run
	rm -rf $(1); \
	mkdir -p $(1); \
	$(call sim_build,$(1),$(2),$(INTENT_SOURCES)/tb/$(2).sv $(INTENT_MODELS) $(3),$(4)) > $(1)/build.log 2>&1 \
	    || { tail -n 20 $(1)/build.log; exit 1; }; \
	for seed in $(INTENT_SEEDS); do \
	    $(1)/build/bench +seed=$$seed +period_ns=$(INTENT_PERIOD_NS) > $(1)/seed$$seed.log 2>&1; \
	    grep -E '^BENCH (PASS|FAIL)' $(1)/seed$$seed.log | tail -n 1 > $(1)/seed$$seed.verdict; \
	done
endef

# The clean RTL keeps its assertions, so that they too hold under the benches' inputs.
intent-benches: $(foreach b,$(INTENT_BENCHES),$(INTENT_SOURCES)/tb/$(b).sv) $(INTENT_RTL)
	@for bench in $(INTENT_BENCHES); do \
	    folder=$(INTENT_DIR)/clean/$$bench; \
	    $(call intent_run,$$folder,$$bench,$(INTENT_RTL),); \
	    for seed in $(INTENT_SEEDS); do \
	        summary=$$(grep -E '^(slice|top): ' $$folder/seed$$seed.log); \
	        echo "$$bench seed $$seed: $$summary $$(cat $$folder/seed$$seed.verdict)"; \
	        if [ "$$(cat $$folder/seed$$seed.verdict)" != "BENCH PASS" ]; then \
	            grep -m 3 -E '^ERROR|Error' $$folder/seed$$seed.log; \
	            echo "intent-benches: $$bench failed on the RTL"; exit 1; fi; \
	    done; \
	done
	@echo "intent-benches: every bench passed on the RTL"

# The cases are built without the RTL's assertions, so that every failure is the bench's own. Each bench must
# fail on each of its own cases in every seed.
intent-benches-fails: $(foreach b,$(INTENT_BENCHES),$(INTENT_SOURCES)/tb/$(b).sv) $(INTENT_RTL) \
    $(foreach c,$(INTENT_CASES),$(INTENT_SOURCES)/tests/cases/$(c).patch)
	@for case in $(INTENT_CASES); do \
	    bench=spc_slice_intent_tb; \
	    case " $(INTENT_TOP_CASES) " in *" $$case "*) bench=spc_top_intent_tb;; esac; \
	    case " $(INTENT_REVISION_CASES) " in *" $$case "*) bench=spc_revision_tb;; esac; \
	    folder=$(INTENT_DIR)/cases/$$case; \
	    rm -rf $$folder; \
	    mkdir -p $$folder; \
	    cp -r $(INTENT_SOURCES)/rtl $$folder/; \
	    patch -s -d $$folder -p1 < $(INTENT_SOURCES)/tests/cases/$$case.patch || exit 1; \
	    $(call intent_run,$$folder/run,$$bench,$(addprefix $$folder/,$(SLICE_RTL)),--no-assert); \
	    for seed in $(INTENT_SEEDS); do \
	        first=$$(grep -m 1 '^ERROR' $$folder/run/seed$$seed.log); \
	        echo "$$case seed $$seed: $$first $$(cat $$folder/run/seed$$seed.verdict)"; \
	        case "$$(cat $$folder/run/seed$$seed.verdict)" in "BENCH FAIL"*) ;; \
	            *) echo "intent-benches-fails: $$bench passed $$case"; exit 1;; esac; \
	    done; \
	done
	@echo "intent-benches-fails: the benches failed on every case, as expected"

.PHONY: intent-benches intent-benches-fails
