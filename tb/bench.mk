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
BENCH_DEPS    = $(BENCH_FILES) tb/ceu_tb_sequences.svh
BENCH_FLAGS   = --binary --timing --assert -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
                -Itb --top ceu_tb -j $(BENCH_THREADS)
BENCH_RUNS    = workload sdh resets regs
PERIOD_NS     = 8.695
BENCH_BIN     = $(BENCH_BUILD)/verilator/Vceu_tb

.PHONY: bench bench-build

$(BENCH_BIN): $(RTL_FILES) $(BENCH_DEPS)
	$(VERILATOR) $(BENCH_FLAGS) -Mdir $(BENCH_BUILD)/verilator $(KIT_FILES) $(RTL_FILES) $(BENCH_FILES)

bench-build: $(BENCH_BIN)

# Each run is logged to its own file; the closing line counts them
bench: $(BENCH_BIN)
	@pass=0; fail=0; \
	for run in $(BENCH_RUNS); do \
	  start=$$(date +%s.%N); \
	  $(BENCH_BIN) +test=$$run +period_ns=$(PERIOD_NS) > $(BENCH_BUILD)/$$run.log 2>&1; \
	  end=$$(date +%s.%N); \
	  last=$$(grep -E "^BENCH (PASS|FAIL)" $(BENCH_BUILD)/$$run.log | tail -1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q -E "BENCH FAIL|%Error" $(BENCH_BUILD)/$$run.log; then \
	    pass=$$((pass + 1)); verdict=pass; \
	  else \
	    fail=$$((fail + 1)); verdict=FAIL; \
	  fi; \
	  printf "%-12s %-4s %6.2f s  %s\n" $$run $$verdict $$(echo "$$end - $$start" | bc) "$$last"; \
	done; \
	echo "$$pass passed, $$fail failed"; \
	test $$fail -eq 0
