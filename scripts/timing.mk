# ----------------------------------------------------------------
# timing.mk  flat timing, clock split, RC correlation and margins
# ----------------------------------------------------------------

TIMING_DIR         ?= build/timing
TIMING_THREADS      = 2
TIMING_PARTITIONS   = u_part0 u_part1 u_part2 u_part3

# Routed levels by default; point these at another run's outputs.
TIMING_PART_NETLIST ?= build/part/13_final.v
TIMING_TOP_NETLIST  ?= build/top/13_final.v
TIMING_PART_SPEF    ?= build/part/13_final.spef
TIMING_TOP_SPEF     ?= build/top/13_final.spef

# The typical corner reads the same constraints as the others, with the
# 5% derates and the 0.26 and 0.05 ns uncertainty.
FLAT_CORNERS        = slow typ fast

# ================================================================
# Flat design of both levels
# ================================================================

# The RC corners are those of the flow (flow.mk).
# $(call timing_parasitics,DIR,PART_SPEF,TOP_SPEF)
timing_parasitics = rm -rf $(1) && mkdir -p $(1) && \
	$(call scale_spef,$(2),$(1)/part_max.spef,max) > /dev/null && \
	$(call scale_spef,$(3),$(1)/top_max.spef,max) > /dev/null && \
	cp $(2) $(1)/part_nom.spef && cp $(3) $(1)/top_nom.spef && \
	$(call scale_spef,$(2),$(1)/part_min.spef,min) > /dev/null && \
	$(call scale_spef,$(3),$(1)/top_min.spef,min) > /dev/null

# A session that stops early leaves an Error line in its log, which the
# table scripts read as a run that failed.
# $(call timing_session,RUN,SCRIPT,DIR,MODE,CORNER,LOG,CASE)
timing_session = { env TIMING_MODE=$(4) TIMING_CORNER=$(5) TIMING_PARTITIONS="$(TIMING_PARTITIONS)" \
	TIMING_THREADS=$(TIMING_THREADS) TIMING_PART_NETLIST=$(TIMING_PART_NETLIST) \
	TIMING_TOP_NETLIST=$(TIMING_TOP_NETLIST) TIMING_PART_SPEF=$(3)/part_$(RC_$(5)).spef \
	TIMING_TOP_SPEF=$(3)/top_$(RC_$(5)).spef TIMING_OUT=$(3) TIMING_CASE=$(7) \
	$(1) $(2) > $(3)/$(6).log 2>&1 || echo "Error: the timer exited with $$?" >> $(3)/$(6).log; }

# ================================================================
# Flat timing
# ================================================================

FLAT_DIR            = $(TIMING_DIR)/flat

.PHONY: flat-timing

flat-timing:
	@$(call timing_parasitics,$(FLAT_DIR),$(TIMING_PART_SPEF),$(TIMING_TOP_SPEF)) || \
	  { echo "flat-timing: FAIL, cannot run: no parasitics from $(TIMING_PART_SPEF) and $(TIMING_TOP_SPEF)"; exit 1; }
	@$(foreach mode,func shift,$(foreach corner,$(FLAT_CORNERS), \
	  $(call timing_session,$(FLAT_TIMING_RUN),scripts/flat_timing.tcl,$(FLAT_DIR),$(mode),$(corner),$(mode)_$(corner));))
	@python3 scripts/flat_timing_table.py --dir $(FLAT_DIR) --corners $(FLAT_CORNERS)

# ================================================================
# Clock insertion, skew and budget split
# ================================================================

CLOCK_DIR           = $(TIMING_DIR)/clock

.PHONY: clock-check

clock-check:
	@$(call timing_parasitics,$(CLOCK_DIR),$(TIMING_PART_SPEF),$(TIMING_TOP_SPEF)) || \
	  { echo "clock-check: FAIL, cannot run: no parasitics from $(TIMING_PART_SPEF) and $(TIMING_TOP_SPEF)"; exit 1; }
	@$(foreach corner,slow fast, \
	  $(call timing_session,$(CLOCK_CHECK_RUN),scripts/clock_check.tcl,$(CLOCK_DIR),func,$(corner),clock_$(corner));)
	@python3 scripts/clock_check.py --dir $(CLOCK_DIR)

# ================================================================
# RC correlation
# ================================================================

TIMING_PART_DEF     ?= build/part/13_final.def
TIMING_TOP_DEF      ?= build/top/13_final.def
RC_PART_TABLE       ?= flow/tech/sg13g2/layer_rc_part.tcl
RC_TOP_TABLE        ?= flow/tech/sg13g2/layer_rc_top.tcl
RC_DIR              = $(TIMING_DIR)/rc
RC_LEVELS           = --level part $(TIMING_PART_DEF) $(TIMING_PART_SPEF) $(RC_PART_TABLE) \
                      --level top $(TIMING_TOP_DEF) $(TIMING_TOP_SPEF) $(RC_TOP_TABLE)

.PHONY: rc-correlation rc-calibrate

rc-correlation:
	@mkdir -p $(RC_DIR)
	@python3 scripts/rc_correlation.py --report $(RC_DIR)/rc_correlation.rpt $(RC_LEVELS)

# One more calibration sample from the routed levels, for the technology
# set-up (then make tech-commit). RC_COMMIT is the commit of the layouts,
# and RC_RUN the run that made them.
rc-calibrate:
	@test -n "$(RC_COMMIT)" -a -n "$(RC_RUN)" || { echo "rc-calibrate: set RC_COMMIT and RC_RUN"; exit 1; }
	@mkdir -p $(RC_DIR)
	@for level in part top; do \
	  RC_PLACEMENT_SPEF=$(RC_DIR)/$${level}_placement.spef $(call route,$$level,scripts/placement_spef.tcl) \
	    > $(RC_DIR)/$${level}_placement.log 2>&1 || { echo "rc-calibrate: no placement estimate of $$level"; exit 1; }; \
	done
	-@python3 scripts/rc_correlation.py --report $(RC_DIR)/rc_calibration.rpt $(RC_LEVELS) \
	  --placement part $(RC_DIR)/part_placement.spef build/tech/layer_rc.tcl \
	  --placement top $(RC_DIR)/top_placement.spef build/tech/layer_rc.tcl \
	  --fit-out flow/tech/rc_fits/$(RC_COMMIT).tcl --source "routed levels at commit $(RC_COMMIT) (run $(RC_RUN))"

# ================================================================
# Stage margins
# ================================================================

TIMING_PART_REPORTS ?= build/part/reports
TIMING_TOP_REPORTS  ?= build/top/reports
MARGIN_TABLE        ?= flow/margins.tcl
MARGIN_DIR          = $(TIMING_DIR)/margin

# Stages that made the top's layout, where not all of them did
MARGIN_TOP_STAGES   ?=

.PHONY: margin-check

margin-check:
	@mkdir -p $(MARGIN_DIR)
	@python3 scripts/margin_check.py --margins $(MARGIN_TABLE) --report $(MARGIN_DIR)/margin_check.rpt \
	  --level part $(TIMING_PART_REPORTS) --level top $(TIMING_TOP_REPORTS) \
	  $(if $(MARGIN_TOP_STAGES),--stages top $(MARGIN_TOP_STAGES))

# ================================================================
# All four checks
# ================================================================

# Sub-makes read the same files as this one, also where this file is
# given with -f beside the Makefile.
TIMING_MAKE         := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: timing-checks

timing-checks:
	@status=0; \
	for check in flat-timing clock-check rc-correlation margin-check; do \
	  $(TIMING_MAKE) $$check || status=1; \
	done; \
	exit $$status

# ================================================================
# Each check on a bad input and on a missing file
# ================================================================

# $(call expect_failure,NAME,VERDICT,COMMAND): COMMAND must exit non-zero
# and print VERDICT, so that it failed for the reason intended.
define expect_failure
	@if $(3) > $(DEMO_DIR)/$(1).out 2>&1; then \
	  echo "timing-fail-demo: FAIL, $(1) passed"; head -1 $(DEMO_DIR)/$(1).out; exit 1; \
	elif ! grep -q "$(2)" $(DEMO_DIR)/$(1).out; then \
	  echo "timing-fail-demo: FAIL, $(1) failed without '$(2)'"; head -3 $(DEMO_DIR)/$(1).out; exit 1; \
	else \
	  printf '%-26s %s\n' "$(1)" "$$(grep -m1 ': FAIL' $(DEMO_DIR)/$(1).out | cut -c1-110)"; \
	fi
endef

DEMO_DIR            = $(TIMING_DIR)/demo
DEMO_MISSING        = $(DEMO_DIR)/missing

.PHONY: timing-fail-demo

timing-fail-demo:
	@rm -rf $(DEMO_DIR) && mkdir -p $(DEMO_DIR)
	$(call expect_failure,flat-timing-bad,FAIL. negative slack,\
	  $(TIMING_MAKE) flat-timing-case FLAT_CASE=tests/cases/flat_timing/tight_uncertainty.sdc)
	$(call expect_failure,flat-timing-missing,FAIL. cannot run,\
	  $(TIMING_MAKE) flat-timing TIMING_PART_SPEF=$(DEMO_MISSING).spef FLAT_DIR=$(DEMO_DIR)/flat_missing)
	$(call expect_failure,flat-timing-unannotated,FAIL. cannot run,\
	  $(TIMING_MAKE) flat-timing-case TIMING_PARTITIONS="u_part0 u_part1 u_part2")
	$(call expect_failure,clock-check-bad,FAIL. insertion,\
	  $(TIMING_MAKE) clock-check-case CLOCK_CASE=tests/cases/clock_check/late_source.sdc)
	$(call expect_failure,clock-check-missing,FAIL. cannot run,\
	  $(TIMING_MAKE) clock-check TIMING_TOP_NETLIST=$(DEMO_MISSING).v CLOCK_DIR=$(DEMO_DIR)/clock_missing)
	$(call expect_failure,rc-correlation-bad,top Metal5,\
	  $(TIMING_MAKE) rc-correlation RC_TOP_TABLE=tests/cases/rc_correlation/layer_rc_metal5.tcl \
	  RC_DIR=$(DEMO_DIR)/rc_bad)
	$(call expect_failure,rc-correlation-missing,FAIL. cannot run,\
	  $(TIMING_MAKE) rc-correlation TIMING_TOP_DEF=$(DEMO_MISSING).def RC_DIR=$(DEMO_DIR)/rc_missing)
	$(call expect_failure,margin-check-bad,case global_route,\
	  $(TIMING_MAKE) margin-check-case)
	@cp -r $(MARGIN_CASE) $(DEMO_DIR)/margin_nominal
	@sed -i 's/^parasitics 13_final_max.spef$$/parasitics 13_final.spef/' $(DEMO_DIR)/margin_nominal/13_timing_slow.rpt
	$(call expect_failure,margin-check-nominal,scaled to max RC,\
	  $(TIMING_MAKE) margin-check-case MARGIN_CASE=$(DEMO_DIR)/margin_nominal)
	$(call expect_failure,margin-check-missing,FAIL. cannot run,\
	  $(TIMING_MAKE) margin-check TIMING_TOP_REPORTS=$(DEMO_MISSING) MARGIN_DIR=$(DEMO_DIR)/margin_missing)
	@echo "timing-fail-demo: PASS, every check fails on its bad input and on a missing file"

# One mode and corner is enough to show each timing check failing.
.PHONY: flat-timing-case clock-check-case margin-check-case

flat-timing-case:
	@$(call timing_parasitics,$(DEMO_DIR)/flat,$(TIMING_PART_SPEF),$(TIMING_TOP_SPEF)) || \
	  { echo "flat-timing: FAIL, cannot run: no parasitics"; exit 1; }
	@$(call timing_session,$(FLAT_TIMING_RUN),scripts/flat_timing.tcl,$(DEMO_DIR)/flat,func,slow,func_slow,$(FLAT_CASE))
	@python3 scripts/flat_timing_table.py --dir $(DEMO_DIR)/flat --modes func --corners slow

clock-check-case:
	@$(call timing_parasitics,$(DEMO_DIR)/clock,$(TIMING_PART_SPEF),$(TIMING_TOP_SPEF)) || \
	  { echo "clock-check: FAIL, cannot run: no parasitics"; exit 1; }
	@$(call timing_session,$(CLOCK_CHECK_RUN),scripts/clock_check.tcl,$(DEMO_DIR)/clock,func,slow,clock_slow,$(CLOCK_CASE))
	@python3 scripts/clock_check.py --dir $(DEMO_DIR)/clock --corners slow

# The second margin case is the first with its slow corner timed on the
# unscaled extraction.
MARGIN_CASE        ?= tests/cases/margin_check/reports

margin-check-case:
	@mkdir -p $(DEMO_DIR)/margin
	@python3 scripts/margin_check.py --margins $(MARGIN_TABLE) --report $(DEMO_DIR)/margin/margin_check.rpt \
	  --level case $(MARGIN_CASE)
