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
include scripts/releases.mk
include scripts/power.mk
include scripts/release_rtl_equiv.mk

.PHONY: ci ci-signoff-part ci-signoff-top ci-early ci-check-bad-inputs signoff clean

# ----------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------
ci:
	$(MAKE) -j4 ci-signoff-part ci-signoff-top ci-flow
	$(MAKE) ci-early ci-check-bad-inputs

ci-signoff-part:
	signoff run signoff/ceu_part.toml -j 4 --only lock,design,bench,mutants,coverage --out $(BUILD)/ci/signoff_part

ci-signoff-top:
	signoff run signoff/ceu_top.toml -j 4 --only lock,design,bench,mutants,coverage --out $(BUILD)/ci/signoff_top

# Own checks seen to fail on their bad inputs
ci-check-bad-inputs: floorplan-check-fails spare-check-fails model-check bench-fault \
                     hold-census-fails power-breakdown-fails gate-activity-fails release-rtl-equiv-fails \
                     wide-space-fails

ci-early: $(PART_PLACED_DEF) $(TOP_SYNTH_NETLIST)
	signoff run signoff/ceu_part.toml -j 4 --early $(PART_PLACED_DEF) --out $(BUILD)/ci/early_part
	signoff run signoff/ceu_top.toml -j 4 --early $(TOP_SYNTH_NETLIST) --out $(BUILD)/ci/early_top

# ----------------------------------------------------------------
# Sign-off of both levels from a clean checkout
# ----------------------------------------------------------------
ROUTED_CHECKS = PART_CHECK_DEF=build/part/13_final.def TOP_CHECK_DEF=build/top/13_final.def

# Every step runs even after one has failed, so that a listed miss does not
# hide the rest; the target fails at the end if any step failed. The views
# come from the signed-off databases and are read back against the run.
# SIGNOFF_ARGS passes the release bars (--release) and --record.
SIGNOFF_ARGS ?=

# The strict antenna check takes about half an hour on one core, and the
# rebuilds of releases 1.0 and 1.1 about twenty minutes, so both run beside
# the other steps and are waited for at the end.
signoff: layout part-views
	@failed=""; mkdir -p $(BUILD)/checks; rm -f $(BUILD)/checks/antenna_strict.rc $(BUILD)/checks/releases.rc; \
	( $(MAKE) antenna-strict > $(BUILD)/checks/antenna_strict.log 2>&1; \
	  echo $$? > $(BUILD)/checks/antenna_strict.rc ) & antenna=$$!; \
	( $(MAKE) release-compare > $(BUILD)/checks/releases.log 2>&1; \
	  echo $$? > $(BUILD)/checks/releases.rc ) & releases=$$!; \
	$(MAKE) checks $(ROUTED_CHECKS) || failed="$$failed checks"; \
	$(MAKE) floorplan-routed || failed="$$failed floorplan-routed"; \
	$(MAKE) spare-list || failed="$$failed spare-list"; \
	$(MAKE) timing-checks || failed="$$failed timing-checks"; \
	$(MAKE) release-rtl-equiv || failed="$$failed release-rtl-equiv"; \
	signoff run signoff/ceu_part.toml -j $(JOBS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/ceu_part || failed="$$failed ceu_part"; \
	signoff run signoff/ceu_top.toml -j $(JOBS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/ceu_top || failed="$$failed ceu_top"; \
	$(MAKE) power-breakdown hold-census gate-activity || failed="$$failed power-breakdown"; \
	$(MAKE) views views-check || failed="$$failed views"; \
	$(MAKE) views-supply-check views-supply-check-fails || failed="$$failed views-supply-check"; \
	wait $$releases; cat $(BUILD)/checks/releases.log; \
	[ "$$(cat $(BUILD)/checks/releases.rc 2>/dev/null)" = 0 ] || failed="$$failed release-compare"; \
	wait $$antenna; cat $(BUILD)/checks/antenna_strict.log; \
	[ "$$(cat $(BUILD)/checks/antenna_strict.rc 2>/dev/null)" = 0 ] || failed="$$failed antenna-strict"; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL in$$failed"; exit 1; fi; \
	echo "signoff: every step passed"

clean:
	rm -rf $(BUILD)/*

# ----------------------------------------------------------------
# Pictures for the README and the run records
# ----------------------------------------------------------------
PICTURES = runs/img/ceu_part_placed.png runs/img/ceu_top_placed.png \
           runs/img/ceu_part_routed.png runs/img/ceu_top_routed.png \
           runs/img/ceu_top_north_strap.png

.PHONY: pictures
pictures: part-picture top-picture part-final top-final
	convert build/part/6_detail_place.png -resize 500x -colors 64 runs/img/ceu_part_placed.png
	convert build/top/6_detail_place.png  -resize 900x -colors 64 runs/img/ceu_top_placed.png
	convert build/part/13_final.png       -resize 500x -colors 64 runs/img/ceu_part_routed.png
	convert build/top/13_final.png        -resize 900x -colors 64 runs/img/ceu_top_routed.png
	$(STREAM_PYTHON) scripts/strap_picture.py --gds build/top/14_filled.gds --window 1990 1280 2140 1332 \
	  --out runs/img/ceu_top_north_strap.png
