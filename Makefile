# ----------------------------------------------------------------
# Makefile  build, test and sign-off targets
# ----------------------------------------------------------------
SHELL   := /bin/bash
BUILD   := build
JOBS    ?= 8

include tools/tools.mk
include flow/flow.mk
include tb/bench.mk
include scripts/checks.mk
include scripts/timing.mk

.PHONY: ci ci-signoff ci-early ci-checks signoff clean

# ----------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------
ci:
	$(MAKE) -j3 ci-signoff ci-flow
	$(MAKE) ci-early ci-checks

ci-signoff:
	signoff run signoff/ceu_part.toml -j 4 --only lock,design,bench,mutants --out $(BUILD)/ci/signoff_part
	signoff run signoff/ceu_top.toml -j 4 --only lock,design,bench,mutants --out $(BUILD)/ci/signoff_top

ci-early:
	signoff run signoff/ceu_part.toml -j 4 --early $(PART_PLACED_DEF) --out $(BUILD)/ci/early_part
	signoff run signoff/ceu_top.toml -j 4 --early $(TOP_SYNTH_NETLIST) --out $(BUILD)/ci/early_top

clean:
	rm -rf $(BUILD)/*
