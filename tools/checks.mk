# CHECKS
CHECKS_DIR := build/checks
CHECK_THREADS ?= 2
CHECK_RTL = $(SLICE_RTL)

empty :=
space := $(empty) $(empty)
comma := ,
yaml_list = [$(subst $(space),$(comma)$(space),$(foreach item,$(1),'$(item)'))]

# FINAL NETLISTS
# A level's final netlist is that of the last stage that the make files define for it. Another netlist can be
# named on the command line, such as SLICE_NETLIST=build/spc_slice/6_place.v.
final_stage = $(shell sed -n 's/.*pnr_stage,$$($(1)),[^,]*,\([0-9]*_[a-z]*\),.*/\1/p' Makefile flow/*/*.mk | sort -n | tail -1)
SLICE_FINAL_STAGE := $(call final_stage,SLICE)
TOP_FINAL_STAGE := $(call final_stage,TOP)
SLICE_NETLIST ?= $(SLICE_DIR)/$(SLICE_FINAL_STAGE).v
TOP_NETLIST ?= $(TOP_DIR)/$(TOP_FINAL_STAGE).v
SLICE_CHAINS ?= $(SLICE_DIR)/reports/scan_chains.rpt
TOP_CHAINS ?= $(TOP_DIR)/reports/scan_chains.rpt

# A stage writes its netlist beside its checkpoint, and a stage that writes none cannot be checked.
$(SLICE_DIR)/%.v: $(SLICE_DIR)/%.odb
	@test -s $@ || { echo "$(SLICE): stage $* left no netlist $@"; exit 1; }

$(TOP_DIR)/%.v: $(TOP_DIR)/%.odb
	@test -s $@ || { echo "$(TOP): stage $* left no netlist $@"; exit 1; }

# The chains are stitched during placement, whose report gives their lengths.
$(SLICE_DIR)/reports/scan_chains.rpt: $(SLICE_DIR)/6_place.odb
$(TOP_DIR)/reports/scan_chains.rpt: $(TOP_DIR)/6_place.odb

# EQUIVALENCE
# The reference is the RTL as word-level cells, and the candidate a copy of the netlist. The scan outputs leave
# both, since the RTL ties them low, and scan_en is held low. Inputs lie one folder below the job, which runs
# in the folder's real path because the checker refuses a path through the build link.
EQUIV_RTL_FLAGS := --remove-port scan_out --ignore-assertions
EQUIV_LIBS_SLICE = $(call cell_lib,slow_1p08V_125C) $(foreach m,$(SLICE_MACROS),$(call memory_lib,$(m),slow_1p08V_125C))
EQUIV_LIBS_TOP = $(call cell_lib,slow_1p08V_125C) $(foreach m,$(TOP_MACROS),$(call memory_lib,$(m),slow_1p08V_125C))
EQUIV_BUDGET_S ?= 3600

# The top's stitch gives u_slice0's scan inputs the ends of the top's own segments, where the RTL has the
# scan_in pins. The copy takes them back to the pins, and the scan shift covers that link.
EQUIV_EDITS_TOP := -connect u_slice0 scan_in scan_in

# $(call equiv_job,FOLDER,TOP,NETLIST,LIBRARIES,CLOCKS,REFERENCE_FLAGS,NETLIST_EDITS,JOB_LINE,EXPECTED_EXIT)
define equiv_job
	@rm -rf $(1)
	@mkdir -p $(1)/in $(1)/out
	@$(SYNTH_CMD) ref --top $(2) $(foreach l,$(4),--lib $(l)) $(6) $(EQUIV_RTL_FLAGS) \
	    --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(CHECK_RTL) > $(1)/out/ref.log 2>&1 \
	    || { tail -n 20 $(1)/out/ref.log; exit 1; }
	@tclsh scripts/netlist_edit.tcl $(3) $(1)/in/net.v -internal scan_out $(7)
	@cp $(4) $(1)/in/
	@{ echo "input_paths:"; \
	   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	   echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	   echo "verilog_design1_top: '$(2)'"; \
	   echo "verilog_design2_top: '$(2)'"; \
	   echo "liberty_files: $(call yaml_list,$(addprefix in/,$(notdir $(4))))"; \
	   echo "mode: replace"; \
	   echo "golden_x: free"; \
	   echo "coarse_cells: true"; \
	   echo "clock: $(call yaml_list,$(5))"; \
	   echo "constants: {scan_en: 0}"; \
	   $(if $(8),echo "$(8)";) \
	   echo "threads: $(CHECK_THREADS)"; \
	   echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
	   echo "report_json: 'out/report.json'"; \
	   echo "log_file: 'out/eqcheck.log'"; } > $(1)/job.yaml
	@echo "$(2): equivalence of $(3) with the RTL"
	@cd "$$(realpath $(1))" || exit 1; start=$$(date +%s); \
	    $(EQUIV_CMD) --config job.yaml > out/run.log 2>&1; status=$$?; \
	    grep -h 'Verdict' out/run.log | sed 's/^.*\] //' | cut -c1-240; \
	    echo "$(2): exit $$status after $$(( $$(date +%s) - start )) s, $(if $(filter 0,$(9)),pass on exit 0 only,expected exit $(9))" \
	        | tee out/result.txt; \
	    test "$$status" -eq $(9)
endef

equiv-slice: $(SLICE_NETLIST) $(EQUIV_LIBS_SLICE) $(CHECK_RTL) scripts/netlist_edit.tcl
	$(call equiv_job,$(CHECKS_DIR)/equiv/$(SLICE),$(SLICE),$<,$(EQUIV_LIBS_SLICE),clk_core,,,,0)

equiv-top: $(TOP_NETLIST) $(EQUIV_LIBS_TOP) $(CHECK_RTL) scripts/netlist_edit.tcl
	$(call equiv_job,$(CHECKS_DIR)/equiv/$(TOP),$(TOP),$<,$(EQUIV_LIBS_TOP),clk_core clk_ctrl,--blackbox $(SLICE),$(EQUIV_EDITS_TOP),control_rule: off,0)

# The case turns one NAND of the slice into an AND. Only a proof of a difference (exit 1) counts.
equiv-fails: $(SLICE_NETLIST) $(EQUIV_LIBS_SLICE) $(CHECK_RTL) scripts/netlist_edit.tcl tests/cases/inverted_gate.tcl
	@mkdir -p $(CHECKS_DIR)/cases
	@tclsh tests/cases/inverted_gate.tcl $< $(CHECKS_DIR)/cases/inverted_gate.v
	$(call equiv_job,$(CHECKS_DIR)/equiv/inverted_gate,$(SLICE),$(CHECKS_DIR)/cases/inverted_gate.v,$(EQUIV_LIBS_SLICE),clk_core,,,,1)
	@echo "equiv-fails: the inverted gate was found, as expected"

.PHONY: equiv-slice equiv-top equiv-fails

# SCAN SHIFT
# The netlists run with cell models written from the kit's Liberty, the kit's memory models and the bench's
# own model of the clock gate, which has none there. Every clock shifts at 50 ns with test_mode and scan_en
# high. The chain lengths come from the stitching reports, and must add up to the scan flops of the netlists.
SCAN_MODELS := $(CHECKS_DIR)/models/cells.v
SCAN_MEMORIES = $(foreach m,$(MEMORIES),$(SRAM_DIR)/verilog/$(m).v) $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SCAN_BENCH := tb/scan_tb.sv tb/sg13g2_slgcp_1.sv
SCAN_SIM_FLAGS := --binary --timing -j $(CHECK_THREADS) --x-initial unique --x-assign unique \
    -Wno-fatal -Wno-lint -Wno-style --top-module scan_tb
# Spare flops are scan twins out of the chains.
scan_flops = $$(grep -E '^\s*sg13g2_sdf[a-z0-9_]*\s' $(1) | grep -cvE '^\s*\S+\s+spare_')
slice_count = $$(grep -cE '^\s*$(SLICE)\s' $(TOP_NETLIST))

$(SCAN_MODELS): $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
	@mkdir -p $(@D)
	@$(SYNTH_CMD) models --lib $< -o $@ > $(@D)/models.log 2>&1 || { tail -n 20 $(@D)/models.log; exit 1; }

# $(call scan_job,FOLDER,DUT,NETLISTS,LENGTH_ARGUMENTS,FLOP_COUNT) leaves pass or fail in FOLDER/verdict. A
# bench that cannot be built or a count that does not match stops the target.
define scan_job
	@rm -rf $(1)
	@mkdir -p $(1)
	@tclsh scripts/chain_lengths.tcl $(4) > $(1)/lengths.txt
	@flops=$(5); chained=$$(tail -n 1 $(1)/lengths.txt); \
	    if [ "$$flops" -ne "$$chained" ]; then \
	        echo "$(2): the chains hold $$chained flops, the netlists $$flops"; exit 1; fi
	@echo "$(2): scan shift through $(3)"
	@start=$$(date +%s); \
	    $(SIM_CMD) verilate $(SCAN_SIM_FLAGS) -DSCAN_DUT=$(2) --Mdir $(1)/build -o scan \
	        $(SCAN_BENCH) $(SCAN_MODELS) $(SCAN_MEMORIES) $(3) > $(1)/build.log 2>&1 \
	        || { tail -n 20 $(1)/build.log; exit 1; }; \
	    $(1)/build/scan +verilator+rand+reset+2 $$(head -n 1 $(1)/lengths.txt) > $(1)/run.log 2>&1; status=$$?; \
	    grep '^scan: ' $(1)/run.log; \
	    echo "$(2): exit $$status after $$(( $$(date +%s) - start )) s"; \
	    if [ "$$status" -eq 0 ] && grep -q '^scan: PASS' $(1)/run.log; then echo pass; else echo fail; fi > $(1)/verdict
endef

scan-slice: $(SLICE_NETLIST) $(SLICE_CHAINS) $(SCAN_MODELS) $(SCAN_BENCH) scripts/chain_lengths.tcl
	$(call scan_job,$(CHECKS_DIR)/scan/$(SLICE),$(SLICE),$(SLICE_NETLIST),$(SLICE_CHAINS),$(call scan_flops,$(SLICE_NETLIST)))
	@test "$$(cat $(CHECKS_DIR)/scan/$(SLICE)/verdict)" = pass

scan-top: $(TOP_NETLIST) $(SLICE_NETLIST) $(TOP_CHAINS) $(SLICE_CHAINS) $(SCAN_MODELS) $(SCAN_BENCH) scripts/chain_lengths.tcl
	$(call scan_job,$(CHECKS_DIR)/scan/$(TOP),$(TOP),$(TOP_NETLIST) $(SLICE_NETLIST),$(SLICE_CHAINS) $(TOP_CHAINS) $(call slice_count),$$(( $(call scan_flops,$(TOP_NETLIST)) + $(call slice_count) * $(call scan_flops,$(SLICE_NETLIST)) )))
	@test "$$(cat $(CHECKS_DIR)/scan/$(TOP)/verdict)" = pass

# The case ties the scan input of one flop low in a copy of the slice. The bench must fail on that chain alone.
scan-fails: $(SLICE_NETLIST) $(SLICE_CHAINS) $(SCAN_MODELS) $(SCAN_BENCH) scripts/chain_lengths.tcl tests/cases/broken_chain.tcl
	@mkdir -p $(CHECKS_DIR)/cases
	@tclsh tests/cases/broken_chain.tcl $< $(CHECKS_DIR)/cases/broken_chain.v
	$(call scan_job,$(CHECKS_DIR)/scan/broken_chain,$(SLICE),$(CHECKS_DIR)/cases/broken_chain.v,$(SLICE_CHAINS),$(call scan_flops,$(CHECKS_DIR)/cases/broken_chain.v))
	@if [ "$$(cat $(CHECKS_DIR)/scan/broken_chain/verdict)" = fail ] \
	    && [ $$(grep -c '^scan: chain .* FAIL' $(CHECKS_DIR)/scan/broken_chain/run.log) -eq 1 ]; \
	    then echo "scan-fails: one chain failed, as expected"; \
	    else echo "scan-fails: the broken chain was not found"; exit 1; fi

.PHONY: scan-slice scan-top scan-fails

# FOUR-STATE RESET
# The RTL top runs from X through both resets at their shortest, then idles and makes register accesses. No
# control output may be unknown once the resets have ended.
XCHECK_BENCH ?= tb/xcheck_tb.sv
XCHECK_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v $(SCAN_MEMORIES)

# $(call xcheck_job,FOLDER,RTL) leaves pass or fail in FOLDER/verdict.
define xcheck_job
	@rm -rf $(1)
	@mkdir -p $(1)
	@echo "$(TOP): four-state reset check of $(firstword $(2)) and the rest of its RTL"
	@start=$$(date +%s); \
	    $(SIM_CMD) sim --top xcheck_tb --seed 1 --threads 1 -nospecify $(XCHECK_BENCH) $(2) $(XCHECK_MODELS) \
	        > $(1)/sim.log 2>&1; status=$$?; \
	    grep -E '^xcheck: |^(ERROR|FATAL)' $(1)/sim.log | head -n 20; \
	    echo "$(TOP): exit $$status after $$(( $$(date +%s) - start )) s"; \
	    if [ "$$status" -eq 0 ] && grep -q '^xcheck: PASS' $(1)/sim.log; then echo pass; else echo fail; fi > $(1)/verdict
endef

xcheck: $(XCHECK_BENCH) $(CHECK_RTL)
	$(call xcheck_job,$(CHECKS_DIR)/xcheck,$(CHECK_RTL))
	@test "$$(cat $(CHECKS_DIR)/xcheck/verdict)" = pass

# The case patches a copy of the RTL so that event_valid has no reset.
XCHECK_CASE := $(CHECKS_DIR)/cases/unreset_event_valid

xcheck-fails: $(XCHECK_BENCH) $(CHECK_RTL) tests/cases/unreset_event_valid.patch
	@rm -rf $(XCHECK_CASE)
	@mkdir -p $(XCHECK_CASE)
	@cp -r rtl $(XCHECK_CASE)/
	@patch -s -d $(XCHECK_CASE) -p1 < tests/cases/unreset_event_valid.patch
	$(call xcheck_job,$(CHECKS_DIR)/xcheck/unreset_event_valid,$(addprefix $(XCHECK_CASE)/,$(CHECK_RTL)))
	@if [ "$$(cat $(CHECKS_DIR)/xcheck/unreset_event_valid/verdict)" = fail ] \
	    && grep -q 'event_valid is x' $(CHECKS_DIR)/xcheck/unreset_event_valid/sim.log; \
	    then echo "xcheck-fails: event_valid was unknown after reset, as expected"; \
	    else echo "xcheck-fails: the missing reset was not found"; exit 1; fi

.PHONY: xcheck xcheck-fails

# EVENT COUNT BENCH
# Each case patches a copy of the count with a mutant that survived a draw, and names the run of the count's own
# bench that must fail on it.
COUNT_BENCH_CASES := count_full2_step_stuck:fourth_byte count_full2_step_inverted:fourth_byte \
    count_step3_full0_stuck:fourth_byte count_byte3_step_stuck:fourth_byte count_flags_unreset:random \
    count_total25_stuck:fourth_byte count_byte3_hold25_stuck:fourth_byte count_byte3_add2_stuck:fourth_byte \
    count_total27_stuck:upper_bits count_byte3_add5_stuck:upper_bits
COUNT_BENCH_FLAGS := --binary --timing -j $(CHECK_THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module spc_event_count_tb
COUNT_BENCH_MODELS := tb/sg13g2_slgcp_1.sv rtl/spc_clock_gate.sv

count-bench-fails: tb/spc_event_count_tb.sv rtl/spc_event_count.sv \
    $(foreach c,$(COUNT_BENCH_CASES),tests/cases/$(firstword $(subst :, ,$(c))).patch)
	@for entry in $(COUNT_BENCH_CASES); do \
	    case=$${entry%%:*}; \
	    run=$${entry#*:}; \
	    folder=$(COUNT_DIR)/bench_fails/$$case; \
	    rm -rf $$folder; \
	    mkdir -p $$folder; \
	    cp -r rtl $$folder/; \
	    patch -s -d $$folder -p1 < tests/cases/$$case.patch || exit 1; \
	    $(SIM_CMD) verilate $(COUNT_BENCH_FLAGS) --Mdir $$folder/build -o bench $(COUNT_BENCH_MODELS) \
	        $$folder/rtl/spc_event_count.sv tb/spc_event_count_tb.sv > $$folder/build.log 2>&1 \
	        || { tail -n 20 $$folder/build.log; exit 1; }; \
	    $$folder/build/bench +test=$$run +seed=1 +period_ns=7.8125 > $$folder/run.log 2>&1; \
	    last=$$(grep -E '^BENCH (PASS|FAIL)' $$folder/run.log | tail -n 1); \
	    echo "$$case, $$run: $$(grep -m 1 '^ERROR' $$folder/run.log) $$last"; \
	    case "$$last" in "BENCH FAIL"*) ;; *) echo "count-bench-fails: the bench passed $$case"; exit 1;; esac; \
	done
	@echo "count-bench-fails: the bench failed on every case, as expected"

# The wrap run takes the count past 2^32 records in 4.3 x 10^9 cycles, about 50 minutes here, beyond the 10
# minutes that sign-off gives a run, so it runs on a build of its own.
count-wrap: tb/spc_event_count_tb.sv rtl/spc_event_count.sv
	@rm -rf $(COUNT_DIR)/wrap
	@mkdir -p $(COUNT_DIR)/wrap
	@$(SIM_CMD) verilate $(COUNT_BENCH_FLAGS) --Mdir $(COUNT_DIR)/wrap/build -o bench $(COUNT_BENCH_MODELS) \
	    rtl/spc_event_count.sv tb/spc_event_count_tb.sv > $(COUNT_DIR)/wrap/build.log 2>&1 \
	    || { tail -n 20 $(COUNT_DIR)/wrap/build.log; exit 1; }
	@start=$$(date +%s); \
	    $(COUNT_DIR)/wrap/build/bench +test=wrap +seed=1 +period_ns=7.8125 > $(COUNT_DIR)/wrap/run.log 2>&1; \
	    grep -E '^(ERROR|wrap:|BENCH)' $(COUNT_DIR)/wrap/run.log | head -n 12; \
	    echo "count-wrap: $$(( $$(date +%s) - start )) s"; \
	    last=$$(grep -E '^BENCH (PASS|FAIL)' $(COUNT_DIR)/wrap/run.log | tail -n 1); \
	    [ "$$last" = "BENCH PASS" ]

.PHONY: count-bench-fails count-wrap

checks: equiv-slice equiv-top scan-slice scan-top xcheck
checks-fail: equiv-fails scan-fails xcheck-fails
.PHONY: checks checks-fail

# AREA BUDGET
# Each unit's cells, with flops at their scan twins' area, from a synthesis that keeps every module's border.
AREA_DIR := build/area
SLICE_UNITS := frame buffer=spc_frame_buffer;window selectors=spc_window_select;column sums=spc_column_sum;pipe control=spc_pipe;accumulator loops=spc_acc_loop;slot-valid flags=spc_slot_valid;return FIFO=spc_return_fifo;ingress=spc_slice_ingress;flank profile=spc_flank_reg
TOP_UNITS := frame input=spc_frame_input;equalizer=spc_equalizer;broadcast=spc_broadcast;sequencer=spc_sequencer;kernel store=spc_kernel_store;return arbiter=spc_return_arbiter;detector=spc_detector;event buffer=spc_event_fifo;register port=spc_reg_core,spc_reg_ctrl,spc_sync;reset synchronizers=spc_reset_sync

$(AREA_DIR)/%/unit_cells.rpt: $(SLICE_RTL) tools/unit_area.tcl $(GRADED_LIBS)
	@mkdir -p $(@D)
	@env $($*_ENV) $(if $(filter $(SLICE),$*),$(SLICE_SYNTH) SYNTH_BLACKBOXES=,$(TOP_SYNTH) SYNTH_BLACKBOXES=$(SLICE)) \
	    $(if $(filter $(TOP),$*),LIB_SLOW="$(call cell_lib,slow_1p08V_125C) $(foreach m,$(TOP_MACROS),$(call memory_lib,$(m),slow_1p08V_125C))") \
	    SYNTH_TOP=$* SYNTH_FILES="$(SLICE_RTL)" SYNTH_REPORTS=$(@D) \
	    $(SYNTH_CMD) tools/unit_area.tcl > $(@D)/unit_area.log 2>&1 || { tail -20 $(@D)/unit_area.log; exit 1; }

area-budget: $(AREA_DIR)/$(SLICE)/unit_cells.rpt $(AREA_DIR)/$(TOP)/unit_cells.rpt
	@python3 scripts/area_budget.py $(AREA_DIR)/$(SLICE)/unit_cells.rpt $(SLICE) $(call cell_lib,slow_1p08V_125C) \
	    '$(SLICE_UNITS)' | tee $(AREA_DIR)/$(SLICE).budget
	@python3 scripts/area_budget.py $(AREA_DIR)/$(TOP)/unit_cells.rpt $(TOP) $(call cell_lib,slow_1p08V_125C) \
	    '$(TOP_UNITS)' | tee $(AREA_DIR)/$(TOP).budget
.PHONY: area-budget
