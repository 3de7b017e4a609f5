# ----------------------------------------------------------------
# eco.mk  patched sources of release 1.1 and their bench
# ----------------------------------------------------------------

ECO_DIR          = build/eco
ECO_SRC          = $(ECO_DIR)/src
ECO_RELEASE_SRC  = $(ECO_DIR)/release_bench
ECO_RTL_PATCH    = eco/rtl.patch
ECO_BENCH_PATCH  = eco/bench.patch
ECO_PATCHES      = $(wildcard $(ECO_RTL_PATCH) $(ECO_BENCH_PATCH))
ECO_SOURCE_FILES = $(shell find rtl tb model tests tools -type f | LC_ALL=C sort) \
                   design.json scripts/eco_source.sh scripts/eco_design.py

# Bench runs that the patch adds; each must fail on the released RTL
ECO_NEW_RUNS    ?= recentre_e1 recentre_ds1 recentre_mode recentre_lof

.PHONY: eco-source eco-release-source eco-bench eco-bench-four-state eco-bench-on-release

# ================================================================
# Patched copies
# ================================================================

# The whole patch, RTL and bench
eco-source:
	@$(STAGE) $(ECO_SRC)/design.json $(ECO_SOURCE_FILES) $(ECO_PATCHES) -- \
	  scripts/eco_source.sh $(ECO_SRC) $(ECO_PATCHES)

# The bench's part alone, on the released RTL
eco-release-source:
	@$(STAGE) $(ECO_RELEASE_SRC)/design.json $(ECO_SOURCE_FILES) $(wildcard $(ECO_BENCH_PATCH)) -- \
	  scripts/eco_source.sh $(ECO_RELEASE_SRC) $(wildcard $(ECO_BENCH_PATCH))

# ================================================================
# Bench of the patched copy
# ================================================================

eco-bench: eco-source
	$(MAKE) -C $(ECO_SRC) -f tb/bench.mk bench BENCH_BUILD=$(abspath $(ECO_DIR)/tb) \
	  BENCH_RUNS="$(BENCH_RUNS) $(ECO_NEW_RUNS)"

eco-bench-four-state: eco-source
	$(MAKE) -C $(ECO_SRC) -f tb/bench.mk bench-four-state BENCH_BUILD=$(abspath $(ECO_DIR)/tb) \
	  BENCH_RUNS="$(BENCH_RUNS) $(ECO_NEW_RUNS)"

# The new runs on release 1.0's RTL: every one must fail, and its
# failing lines stay in the log for the run record.
eco-bench-on-release: eco-release-source
	@test -n "$(ECO_NEW_RUNS)" || { echo "eco-bench-on-release: no new bench runs listed"; exit 1; }
	-$(MAKE) -C $(ECO_RELEASE_SRC) -f tb/bench.mk bench BENCH_BUILD=$(abspath $(ECO_DIR)/release_tb) \
	  BENCH_RUNS="$(ECO_NEW_RUNS)"
	@for run in $(ECO_NEW_RUNS); do \
	  if awk -v run=$$run '$$1 == run && $$2 == "pass"' $(ECO_DIR)/release_tb/verdicts | grep -q .; then \
	    echo "eco-bench-on-release: $$run passed on release 1.0"; exit 1; \
	  fi; \
	  grep -q "^$$run " $(ECO_DIR)/release_tb/verdicts || { echo "eco-bench-on-release: $$run did not run"; exit 1; }; \
	done
	@echo "eco-bench-on-release: every new run fails on release 1.0"

# ================================================================
# Release 1.0 rebuilt from this checkout
# ================================================================

# The routed databases, parasitics, netlists, views and GDS of release
# 1.0 must equal those of runs R21 and R22 by content. The GDS digests
# leave out the stream's write dates.
RELEASE_DIGESTS  = runs/release_1.0.sha256
RELEASE_FILES    = build/part/synth/synth.v build/part/13_final.odb build/part/13_final.def \
                   build/part/13_final.spef build/part/13_final.gds build/part/14_filled.gds \
                   build/part/views/ceu_part.lef build/part/views/ceu_part_slow.lib \
                   build/part/views/ceu_part_typ.lib build/part/views/ceu_part_fast.lib \
                   build/top/synth/synth.v build/top/13_final.odb build/top/13_final.def \
                   build/top/13_final.spef build/top/13_final.gds build/top/14_filled.gds

.PHONY: release-compare release-compare-fails

release-compare: layout part-views
	@mkdir -p build/checks
	python3 scripts/layout_digest.py $(RELEASE_FILES) > build/checks/release_1.0.sha256
	@if grep -v '^#' $(RELEASE_DIGESTS) | diff - build/checks/release_1.0.sha256; then \
	  echo "release-compare: release 1.0 rebuilt equal to runs R21 and R22"; \
	else \
	  echo "release-compare: FAIL, the files above differ from runs R21 and R22"; exit 1; \
	fi

# One changed digest must be caught
release-compare-fails: release-compare
	@grep -v '^#' $(RELEASE_DIGESTS) | sed '1s/^./x/' > build/checks/release_1.0.bad.sha256
	@if diff -q build/checks/release_1.0.bad.sha256 build/checks/release_1.0.sha256 > /dev/null; then \
	  echo "release-compare-fails: a changed digest passed"; exit 1; \
	else \
	  echo "release-compare-fails: the changed digest is caught"; \
	fi
