# ----------------------------------------------------------------
# doc.mk  generated tables of the technology and integration notes
# ----------------------------------------------------------------

DOC_DIR         = build/doc
DOC_TABLES      = doc/tables
DOC_THREADS     = 2

# The run and layout that the reports below come from. Rerun with the
# final run's name once its record is in runs/index.rst.
DOC_RUN        ?= R44
DOC_LAYOUT     ?= L23

# ================================================================
# Output rate of the loop, measured on the bench
# ================================================================

RATE_CASES      = e1 ds1 e1_narrow ds1_narrow
RATE_BIN        = $(DOC_DIR)/probe/Vceu_tb
RATE_REPORTS    = $(foreach case,$(RATE_CASES),$(DOC_DIR)/rate_$(case).txt)
RATE_WINDOW     = +probe_start_ms=6 +probe_end_ms=106 +probe_part_ms=1

.PHONY: rate-probe rate-probe-fail-demo

$(RATE_BIN): BENCH_THREADS = $(DOC_THREADS)
$(RATE_BIN): $(RTL_FILES) $(BENCH_DEPS) scripts/rate_probe.sv
	@mkdir -p $(DOC_DIR)/probe
	$(VERILATOR) $(BENCH_FLAGS) -Mdir $(DOC_DIR)/probe $(KIT_FILES) $(RTL_FILES) $(BENCH_FILES) \
	  scripts/rate_probe.sv > $(DOC_DIR)/probe/build.log 2>&1 || \
	  { echo "rate-probe: FAIL, the bench with the probe did not build (see $(DOC_DIR)/probe/build.log)"; exit 1; }

# The bench takes its script from tests/cases, so each case is named by
# a path relative to that folder. The bench's verdict goes into the report,
# and a report that fails is kept apart, so that no table is made from it.
$(DOC_DIR)/rate_%.txt: scripts/rate_cases/%.hex $(RATE_BIN)
	@rm -f $@
	@$(RATE_BIN) +test=../../scripts/rate_cases/$* +period_ns=$(PERIOD_NS) $(RATE_WINDOW) +probe_report=$@.part \
	  > $(DOC_DIR)/rate_$*.log 2>&1; \
	verdict=$$(grep -E "^BENCH (PASS|FAIL)" $(DOC_DIR)/rate_$*.log | tail -1); \
	test -f $@.part || echo "rate-probe: FAIL, no report from the $* case" > $@.part; \
	echo "bench: $${verdict:-no verdict}" >> $@.part; \
	if grep -q "^rate-probe: PASS" $@.part && [ "$$verdict" = "BENCH PASS" ]; then \
	  mv $@.part $@; tail -2 $@; \
	else \
	  mv $@.part $@.failed; tail -2 $@.failed; exit 1; \
	fi

rate-probe: $(RATE_REPORTS)

# ================================================================
# Tables of the technology and integration notes
# ================================================================

DOC_RTL_COMMIT := $(shell git log -1 --format=%h -- rtl tb model 2>/dev/null)
DOC_SCRIPT      = python3 scripts/doc_tables.py --run $(DOC_RUN) --layout $(DOC_LAYOUT) \
                  --rtl-commit $(DOC_RTL_COMMIT)

.PHONY: doc-tables doc-tables-check doc-tables-fail-demo

doc-tables: $(RATE_REPORTS)
	@$(DOC_SCRIPT) --build build --out $(DOC_TABLES)

# The committed tables must equal those generated from the reports.
doc-tables-check: $(RATE_REPORTS)
	@rm -rf $(DOC_DIR)/tables && mkdir -p $(DOC_DIR)/tables
	@$(DOC_SCRIPT) --build build --out $(DOC_DIR)/tables > $(DOC_DIR)/tables.log || { cat $(DOC_DIR)/tables.log; exit 1; }
	@if diff -r $(DOC_TABLES) $(DOC_DIR)/tables > $(DOC_DIR)/tables.diff; then \
	  echo "doc-tables-check: PASS, the committed tables equal those of run $(DOC_RUN)"; \
	else \
	  echo "doc-tables-check: FAIL, the committed tables differ from those of run $(DOC_RUN) (see $(DOC_DIR)/tables.diff)"; \
	  exit 1; \
	fi

# ================================================================
# The generator and the table check on bad inputs
# ================================================================

DOC_DEMO        = $(DOC_DIR)/demo
DOC_BUILD_FILES = signoff/ceu_part/report.json signoff/ceu_top/report.json part/13_final.def top/13_final.def \
                  part/scan_chains.txt top/scan_chains.txt timing/rc/rc_correlation.rpt \
                  timing/margin/margin_check.rpt timing/clock/clock_check.rpt checks/scan_shift_top/chains.txt \
                  $(addprefix tech/,$(notdir $(TECH_FILES))) $(RATE_REPORTS:build/%=%)

# $(call doc_demo_build,CASE): a build folder of links to the real reports
doc_demo_build = rm -rf $(DOC_DEMO)/$(1) && \
	for file in $(DOC_BUILD_FILES); do \
	  mkdir -p $(DOC_DEMO)/$(1)/$$(dirname $$file) && ln -s $(abspath build)/$$file $(DOC_DEMO)/$(1)/$$file || exit 1; \
	done

# $(call doc_expect_failure,CASE,VERDICT,COMMAND): COMMAND must exit non-zero and print VERDICT
define doc_expect_failure
	@if $(3) > $(DOC_DEMO)/$(1).out 2>&1; then \
	  echo "doc-tables-fail-demo: FAIL, $(1) passed"; exit 1; \
	elif ! grep -q "$(2)" $(DOC_DEMO)/$(1).out; then \
	  echo "doc-tables-fail-demo: FAIL, $(1) failed without '$(2)'"; cat $(DOC_DEMO)/$(1).out; exit 1; \
	else \
	  printf '%-22s %s\n' "$(1)" "$$(grep -m1 'FAIL' $(DOC_DEMO)/$(1).out | cut -c1-150)"; \
	fi
endef

doc-tables-fail-demo: $(RATE_REPORTS)
	@rm -rf $(DOC_DEMO) && mkdir -p $(DOC_DEMO)
	$(call doc_expect_failure,wrong-run,is not that of run R12,\
	  python3 scripts/doc_tables.py --run R12 --layout L12 --rtl-commit $(DOC_RTL_COMMIT) --out $(DOC_DEMO)/tables)
	@rm -rf $(DOC_DEMO)/root && mkdir -p $(DOC_DEMO)/root/runs && \
	  ln -s $(abspath flow) $(abspath signoff) $(DOC_DEMO)/root/ && ln -s $(abspath runs/index.rst) $(DOC_DEMO)/root/runs/ && \
	  sed 's/^ceu_top,power_mw,.*/ceu_top,power_mw,98.5/' runs/signoff.csv > $(DOC_DEMO)/root/runs/signoff.csv
	$(call doc_expect_failure,other-record,in runs/signoff.csv,\
	  $(DOC_SCRIPT) --root $(DOC_DEMO)/root --out $(DOC_DEMO)/tables)
	@$(call doc_demo_build,missing)
	@rm $(DOC_DEMO)/missing/timing/rc/rc_correlation.rpt
	$(call doc_expect_failure,missing,rc_correlation.rpt is missing,\
	  $(DOC_SCRIPT) --build $(DOC_DEMO)/missing --out $(DOC_DEMO)/tables)
	@$(call doc_demo_build,other-def)
	@rm $(DOC_DEMO)/other-def/part/13_final.def
	@{ cat build/part/13_final.def; echo "# edited"; } > $(DOC_DEMO)/other-def/part/13_final.def
	$(call doc_expect_failure,other-def,is not the DEF that sign-off,\
	  $(DOC_SCRIPT) --build $(DOC_DEMO)/other-def --out $(DOC_DEMO)/tables)
	@$(call doc_demo_build,stale-report)
	@rm $(DOC_DEMO)/stale-report/top/13_final.def && cp build/top/13_final.def $(DOC_DEMO)/stale-report/top/13_final.def
	$(call doc_expect_failure,stale-report,is older than the routed DEFs,\
	  $(DOC_SCRIPT) --build $(DOC_DEMO)/stale-report --out $(DOC_DEMO)/tables)
	@$(call doc_demo_build,unparsed)
	@rm $(DOC_DEMO)/unparsed/timing/margin/margin_check.rpt
	@sed 's/ holds$$/ held/' build/timing/margin/margin_check.rpt > $(DOC_DEMO)/unparsed/timing/margin/margin_check.rpt
	$(call doc_expect_failure,unparsed,unparsed line,\
	  $(DOC_SCRIPT) --build $(DOC_DEMO)/unparsed --out $(DOC_DEMO)/tables)
	@$(call doc_demo_build,failed-probe)
	@rm $(DOC_DEMO)/failed-probe/doc/rate_e1.txt
	@sed 's/^rate-probe: PASS.*/rate-probe: FAIL, channel 5 sent 12 bits in the window/' $(DOC_DIR)/rate_e1.txt \
	  > $(DOC_DEMO)/failed-probe/doc/rate_e1.txt
	$(call doc_expect_failure,failed-probe,rate-probe: FAIL,\
	  $(DOC_SCRIPT) --build $(DOC_DEMO)/failed-probe --out $(DOC_DEMO)/tables)
	@rm -rf $(DOC_DEMO)/committed && cp -r $(DOC_TABLES) $(DOC_DEMO)/committed
	@sed -i 's/^VDD  TopMetal2/VDD  TopMetal1/' $(DOC_DEMO)/committed/int_supply.rst
	$(call doc_expect_failure,edited-table,committed tables differ,\
	  $(MAKE) --no-print-directory doc-tables-check DOC_TABLES=$(DOC_DEMO)/committed)
	@echo "doc-tables-fail-demo: PASS, the generator and the table check fail on every bad input"

# The probe on the ports run: before any channel is live, and with a
# window that outlasts the run.

rate-probe-fail-demo: $(RATE_BIN)
	@mkdir -p $(DOC_DEMO)
	@$(RATE_BIN) +test=ports +period_ns=$(PERIOD_NS) +probe_start_ms=0.2 +probe_end_ms=1.2 \
	  +probe_report=$(DOC_DEMO)/rate_early.txt > $(DOC_DEMO)/rate_early.log 2>&1; \
	$(RATE_BIN) +test=ports +period_ns=$(PERIOD_NS) +probe_start_ms=6 +probe_end_ms=20 \
	  +probe_report=$(DOC_DEMO)/rate_late.txt > $(DOC_DEMO)/rate_late.log 2>&1; \
	for case in early late; do \
	  if ! grep -q "^rate-probe: FAIL" $(DOC_DEMO)/rate_$$case.txt; then \
	    echo "rate-probe-fail-demo: FAIL, the $$case window passed"; exit 1; \
	  fi; \
	  printf '%-22s %s\n' "$$case" "$$(grep -m1 '^rate-probe: FAIL' $(DOC_DEMO)/rate_$$case.txt)"; \
	done
	@echo "rate-probe-fail-demo: PASS, the probe fails on a window with no live channel and on one past the run"
