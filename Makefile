# ----------------------------------------------------------------
# Makefile  build, test and sign-off targets
# ----------------------------------------------------------------
SHELL   := /bin/bash
BUILD   := build
JOBS    ?= 8

# Kit and platform folders of this machine, where the environment names none
export PDK_ROOT  ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk
include flow/flow.mk
include tb/bench.mk
include scripts/checks.mk
include scripts/timing.mk
include scripts/views.mk
include scripts/doc.mk
include scripts/mutant_proofs.mk
include scripts/eco.mk
include flow/eco.mk
include scripts/ir_trace.mk

.PHONY: ci ci-signoff-part ci-signoff-top ci-signoff-top-eco ci-early ci-check-bad-inputs signoff clean

# ----------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------
ci:
	$(MAKE) -j4 ci-signoff-part ci-signoff-top ci-signoff-top-eco ci-flow
	$(MAKE) ci-early ci-check-bad-inputs eco-bench

ci-signoff-part:
	signoff run signoff/ceu_part.toml -j 4 --only lock,design,bench,mutants,coverage --out $(BUILD)/ci/signoff_part

ci-signoff-top:
	signoff run signoff/ceu_top.toml -j 4 --only lock,design,bench,mutants,coverage --out $(BUILD)/ci/signoff_top

# The ECO's configuration on the patched copy of the sources
ci-signoff-top-eco: eco-source
	signoff run signoff/ceu_top_eco.toml -j 4 --only lock,design,bench,mutants,coverage --out $(BUILD)/ci/signoff_top_eco

# Own checks seen to fail on their bad inputs; the new bench runs of the
# ECO must each fail on the released RTL
ci-check-bad-inputs: floorplan-check-fails model-check bench-fault eco-scan-check-fails eco-bench-on-release

ci-early: $(PART_PLACED_DEF) $(TOP_SYNTH_NETLIST)
	signoff run signoff/ceu_part.toml -j 4 --early $(PART_PLACED_DEF) --out $(BUILD)/ci/early_part
	signoff run signoff/ceu_top.toml -j 4 --early $(TOP_SYNTH_NETLIST) --out $(BUILD)/ci/early_top

# ----------------------------------------------------------------
# Sign-off of both levels and the ECO'd top from a clean checkout
# ----------------------------------------------------------------
ROUTED_CHECKS = PART_CHECK_DEF=build/part/13_final.def TOP_CHECK_DEF=build/top/13_final.def

# Every step runs even after one has failed, so that a listed miss does not
# hide the rest; the target fails at the end if any step failed. The views
# come from the signed-off databases and are read back against the run.
# SIGNOFF_ARGS passes the release bars (--release) and --record.
SIGNOFF_ARGS ?=

# The strict antenna checks take about half an hour each on one core,
# so they run beside the other steps and are waited for at the end. The
# ECO'd top follows the two released levels with the same steps.
signoff: layout part-views top-eco
	@failed=""; mkdir -p $(BUILD)/checks $(BUILD)/checks_eco; \
	rm -f $(BUILD)/checks/antenna_strict.rc $(BUILD)/checks_eco/antenna_strict.rc; \
	( $(MAKE) antenna-strict > $(BUILD)/checks/antenna_strict.log 2>&1; \
	  echo $$? > $(BUILD)/checks/antenna_strict.rc ) & antenna=$$!; \
	( $(MAKE) antenna-strict-top $(ECO_CHECK_VARS) > $(BUILD)/checks_eco/antenna_strict.log 2>&1; \
	  echo $$? > $(BUILD)/checks_eco/antenna_strict.rc ) & antenna_eco=$$!; \
	$(MAKE) checks $(ROUTED_CHECKS) || failed="$$failed checks"; \
	$(MAKE) floorplan-routed || failed="$$failed floorplan-routed"; \
	$(MAKE) timing-checks || failed="$$failed timing-checks"; \
	$(MAKE) release-compare || failed="$$failed release-compare"; \
	signoff run signoff/ceu_part.toml -j $(JOBS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/ceu_part || failed="$$failed ceu_part"; \
	signoff run signoff/ceu_top.toml -j $(JOBS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/ceu_top || failed="$$failed ceu_top"; \
	$(MAKE) views views-check || failed="$$failed views"; \
	$(MAKE) top-eco-equiv || failed="$$failed eco-equiv"; \
	$(MAKE) eco-bench eco-bench-four-state BENCH_JOBS=3 || failed="$$failed eco-bench"; \
	$(MAKE) checks $(ECO_CHECK_VARS) || failed="$$failed eco-checks"; \
	$(MAKE) floorplan-routed $(ECO_FLOOR_VARS) || failed="$$failed eco-floorplan-routed"; \
	$(MAKE) timing-checks $(ECO_TIMING_VARS) || failed="$$failed eco-timing-checks"; \
	signoff run signoff/ceu_top_eco.toml -j $(JOBS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/ceu_top_eco || failed="$$failed ceu_top_eco"; \
	$(MAKE) views views-check $(ECO_VIEWS_VARS) || failed="$$failed eco-views"; \
	wait $$antenna; cat $(BUILD)/checks/antenna_strict.log; \
	[ "$$(cat $(BUILD)/checks/antenna_strict.rc 2>/dev/null)" = 0 ] || failed="$$failed antenna-strict"; \
	wait $$antenna_eco; cat $(BUILD)/checks_eco/antenna_strict.log; \
	[ "$$(cat $(BUILD)/checks_eco/antenna_strict.rc 2>/dev/null)" = 0 ] || failed="$$failed eco-antenna-strict"; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL in$$failed"; exit 1; fi; \
	echo "signoff: every step passed"

clean:
	rm -rf $(BUILD)/*

# ----------------------------------------------------------------
# Pictures for the README and the run records
# ----------------------------------------------------------------
PICTURES = runs/img/ceu_part_placed.png runs/img/ceu_top_placed.png \
           runs/img/ceu_part_routed.png runs/img/ceu_top_routed.png

.PHONY: pictures
pictures: part-picture top-picture part-final top-final
	convert build/part/6_detail_place.png -resize 500x -colors 64 runs/img/ceu_part_placed.png
	convert build/top/6_detail_place.png  -resize 900x -colors 64 runs/img/ceu_top_placed.png
	convert build/part/13_final.png       -resize 500x -colors 64 runs/img/ceu_part_routed.png
	convert build/top/13_final.png        -resize 900x -colors 64 runs/img/ceu_top_routed.png
