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
