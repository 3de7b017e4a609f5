# ----------------------------------------------------------------
# bench.mk  testbench and reference model targets
# ----------------------------------------------------------------

BENCH_BUILD   ?= build/tb
BENCH_THREADS ?= 4
VERILATOR     ?= verilator

MODEL_FILES   = model/ceu_model_pkg.sv
MODEL_FLAGS   = --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(BENCH_THREADS)

# ================================================================
# Reference model on itself
# ================================================================

.PHONY: model-check

$(BENCH_BUILD)/model/Vceu_model_check: $(MODEL_FILES) tb/ceu_model_check.sv
	@mkdir -p $(BENCH_BUILD)/model
	$(VERILATOR) $(MODEL_FLAGS) --top ceu_model_check -Mdir $(BENCH_BUILD)/model \
	  $(MODEL_FILES) tb/ceu_model_check.sv

model-check: $(BENCH_BUILD)/model/Vceu_model_check
	$(BENCH_BUILD)/model/Vceu_model_check +mode=0 | tee $(BENCH_BUILD)/model/sdh.log | grep -q "^MODEL PASS"
	$(BENCH_BUILD)/model/Vceu_model_check +mode=1 | tee $(BENCH_BUILD)/model/sonet.log | grep -q "^MODEL PASS"
	@echo "model check: SDH and SONET pass"

# ================================================================
# Testbench of ceu_top
# ================================================================

SRAM_MODELS   = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_MODELS   = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
KIT_FILES     = $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(SRAM_MODELS)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
                $(SRAM_MODELS)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
                $(SRAM_MODELS)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
                $(CELL_MODELS)/sg13g2_udp.v \
                $(CELL_MODELS)/sg13g2_stdcell.v
RTL_FILES     = rtl/common/ceu_pkg.sv \
                $(filter-out rtl/common/ceu_pkg.sv,$(wildcard rtl/common/*.sv)) \
                $(wildcard rtl/part/*.sv) \
                $(wildcard rtl/top/*.sv)
BENCH_FILES   = model/ceu_model_pkg.sv tb/ceu_tb_pkg.sv tb/ceu_tb.sv
BENCH_DEPS    = $(BENCH_FILES) tb/ceu_tb_sequences.svh tb/ceu_tb_recentre_steps.svh \
                tb/ceu_tb_mutant_steps.svh tb/ceu_tb_fault_steps.svh \
                tb/ceu_tb_guard.svh
BENCH_FLAGS   = --binary --timing --assert -DFUNCTIONAL -DCEU_TB_GUARD -Wno-fatal -Wno-lint -Wno-style \
                -Itb --top ceu_tb -j $(BENCH_THREADS)
BENCH_RUNS    = workload sdh ports recentre_e1 recentre_ds1 recentre_mode recentre_lof \
                reset_read ndf_flag lof_adjust jump_phase first_v2
BENCH_JOBS   ?= 1
PERIOD_NS     = 8.695
BENCH_BIN     = $(BENCH_BUILD)/verilator/Vceu_tb
FOUR_STATE    = $(BENCH_BUILD)/four_state

.PHONY: bench bench-build bench-fault bench-four-state

$(BENCH_BIN): $(RTL_FILES) $(BENCH_DEPS)
	@mkdir -p $(BENCH_BUILD)/verilator
	$(VERILATOR) $(BENCH_FLAGS) -Mdir $(BENCH_BUILD)/verilator $(KIT_FILES) $(RTL_FILES) $(BENCH_FILES)

bench-build: $(BENCH_BIN)

# One run: its log, its verdict and its wall time on one line
BENCH_VERDICT = last=$$(grep -E "^BENCH (PASS|FAIL)" $$log | tail -1); \
	if [ "$$last" = "BENCH PASS" ] && ! grep -q -E "BENCH FAIL|%Error|ERROR" $$log; then verdict=pass; \
	else verdict=FAIL; fi; \
	printf "%-10s %-4s %7.1f s  %s\n" $$run $$verdict $$(echo "$$end - $$start" | bc) "$$last"

# Counted by the verdict column, since a failure message may hold the word "pass"
define bench_report
	@pass=$$(awk '$$2 == "pass"' $(1) | wc -l); fail=$$(awk '$$2 != "pass"' $(1) | wc -l); \
	sort $(1); echo "$$pass passed, $$fail failed"; test $$fail -eq 0
endef

bench: $(BENCH_BIN)
	@rm -f $(BENCH_BUILD)/verdicts
	@printf "%s\n" $(BENCH_RUNS) | xargs -P $(BENCH_JOBS) -I RUN sh -c ' \
	  run=RUN; log=$(BENCH_BUILD)/$$run.log; start=$$(date +%s.%N); \
	  $(BENCH_BIN) +test=$$run +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	  end=$$(date +%s.%N); $(BENCH_VERDICT) >> $(BENCH_BUILD)/verdicts'
	$(call bench_report,$(BENCH_BUILD)/verdicts)

# The bench must fail when one channel's expected bits are inverted
bench-fault: $(BENCH_BIN)
	$(BENCH_BIN) +test=workload +wrong_expected=5 +period_ns=$(PERIOD_NS) > $(BENCH_BUILD)/fault.log 2>&1 || true
	grep -q "BENCH FAIL channel 5 " $(BENCH_BUILD)/fault.log
	@echo "bench fault: the inverted expectation is caught"

# Four-state runs with the simulator of tools/tools.mk
ifndef simulate
include tools/tools.mk
endif

$(FOUR_STATE)/files.f: $(RTL_FILES) $(BENCH_DEPS)
	@mkdir -p $(FOUR_STATE)
	@printf "%s\n" $(KIT_FILES) $(RTL_FILES) $(BENCH_FILES) > $@

bench-four-state: $(FOUR_STATE)/files.f
	@rm -f $(FOUR_STATE)/verdicts
	@printf "%s\n" $(BENCH_RUNS) | xargs -P $(BENCH_JOBS) -I RUN sh -c ' \
	  run=RUN; log=$(FOUR_STATE)/$$run.log; start=$$(date +%s.%N); \
	  $(call simulate,-f $(FOUR_STATE)/files.f +incdir+tb -DFUNCTIONAL -DCEU_TB_GUARD $(BENCH_SIM_FLAGS) +test=$$run +period_ns=$(PERIOD_NS),ceu_tb,1) > $$log 2>&1; \
	  end=$$(date +%s.%N); $(BENCH_VERDICT) >> $(FOUR_STATE)/verdicts'
	$(call bench_report,$(FOUR_STATE)/verdicts)
