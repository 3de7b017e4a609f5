# ----------------------------------------------------------------
# checks.mk  scan shift and reset checks of both levels
# ----------------------------------------------------------------

CHECKS_DIR         ?= build/checks
CHECK_THREADS       = 2

# Placed levels by default; point these at the routed DEFs, or set the
# netlists directly, to check a later stage.
PART_CHECK_DEF     ?= build/part/6_detail_place.def
TOP_CHECK_DEF      ?= build/top/6_detail_place.def
PART_CHECK_LEF     ?= build/part/views/ceu_part.lef
PART_CHECK_NETLIST ?= $(CHECKS_DIR)/part.v
TOP_CHECK_NETLIST  ?= $(CHECKS_DIR)/top.v

CHECK_SRAM_DIR      = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CHECK_CELL_DIR      = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
CHECK_CELLS         = $(CHECK_CELL_DIR)/sg13g2_udp.v $(CHECK_CELL_DIR)/sg13g2_stdcell.v
CHECK_SRAMS         = $(CHECK_SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                      $(CHECK_SRAM_DIR)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
                      $(CHECK_SRAM_DIR)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
                      $(CHECK_SRAM_DIR)/RM_IHPSG13_1P_256x32_c2_bm_bist.v

# The released RTL by default; the ECO points this at its patched copy.
CHECK_RTL_DIR      ?= rtl
CHECK_COMMON_RTL    = $(CHECK_RTL_DIR)/common/ceu_pkg.sv \
                      $(filter-out $(CHECK_RTL_DIR)/common/ceu_pkg.sv,$(sort $(wildcard $(CHECK_RTL_DIR)/common/*.sv)))
CHECK_PART_RTL      = $(CHECK_COMMON_RTL) $(sort $(wildcard $(CHECK_RTL_DIR)/part/*.sv))
CHECK_TOP_RTL       = $(CHECK_PART_RTL) $(sort $(wildcard $(CHECK_RTL_DIR)/top/*.sv))

# Simulator options of each step come from tools/tools.mk.

# $(call check_sim,DIR,HARNESS,FLAGS)
check_sim = $(call simulate,-f $(1)/files.f $(3),$(2),1)

.PHONY: scan-shift-part scan-shift-top reset-xcheck-rtl reset-xcheck-rtl-part reset-xcheck-rtl-top \
        reset-xcheck-part reset-xcheck-top checks checks-fail-demo fill-keepout fill-keepout-fails

# ================================================================
# Netlists of the placed or routed levels
# ================================================================

# Private, so that the layout stages behind these keep their own thread
# count, which is part of each stage's input hash.
$(CHECKS_DIR)/part.v $(CHECKS_DIR)/top.v: private TOOL_THREADS = $(CHECK_THREADS)

$(CHECKS_DIR)/part.v: $(PART_CHECK_DEF) scripts/netlist_from_def.tcl
	@mkdir -p $(CHECKS_DIR)
	@CHECK_DEF=$(PART_CHECK_DEF) CHECK_NETLIST=$@ \
	  $(call route,part,scripts/netlist_from_def.tcl) > $(CHECKS_DIR)/part_netlist.log 2>&1 || \
	  { echo "netlist: FAIL, no partition netlist from $(PART_CHECK_DEF)"; exit 1; }

$(CHECKS_DIR)/top.v: $(TOP_CHECK_DEF) $(PART_CHECK_LEF) scripts/netlist_from_def.tcl
	@mkdir -p $(CHECKS_DIR)
	@CHECK_DEF=$(TOP_CHECK_DEF) CHECK_PART_LEF=$(PART_CHECK_LEF) CHECK_NETLIST=$@ \
	  $(call route,top,scripts/netlist_from_def.tcl) > $(CHECKS_DIR)/top_netlist.log 2>&1 || \
	  { echo "netlist: FAIL, no top netlist from $(TOP_CHECK_DEF)"; exit 1; }

# ================================================================
# Scan shift
# ================================================================

scan-shift-part: $(PART_CHECK_NETLIST)
	@python3 scripts/scan_shift.py --level part --netlist $(PART_CHECK_NETLIST) \
	  --cells $(CHECK_CELLS) --models $(CHECK_SRAMS) --out $(CHECKS_DIR)/scan_shift_part \
	  --simulate "$(call check_sim,$(CHECKS_DIR)/scan_shift_part,scan_shift_tb,$(SCAN_SHIFT_SIM_FLAGS))"

scan-shift-top: $(TOP_CHECK_NETLIST) $(PART_CHECK_NETLIST)
	@python3 scripts/scan_shift.py --level top --netlist $(TOP_CHECK_NETLIST) $(PART_CHECK_NETLIST) \
	  --cells $(CHECK_CELLS) --models $(CHECK_SRAMS) --out $(CHECKS_DIR)/scan_shift_top \
	  --simulate "$(call check_sim,$(CHECKS_DIR)/scan_shift_top,scan_shift_tb,$(SCAN_SHIFT_SIM_FLAGS))"

# ================================================================
# Four-state reset
# ================================================================

# $(call reset_xcheck,LEVEL,NAME,SOURCES,FLAGS,EXTRA); netlists take the package for the expected register values
reset_xcheck = python3 scripts/reset_xcheck.py --level $(1) --design $(2) --sources $(3) \
	--models $(CHECK_SRAMS) $(CHECK_CELLS) --out $(CHECKS_DIR)/reset_xcheck_$(2) $(5) \
	--simulate "$(call check_sim,$(CHECKS_DIR)/reset_xcheck_$(2),reset_xcheck_tb,$(4))"

reset-xcheck-rtl-part:
	@$(call reset_xcheck,part,rtl-part,$(CHECK_PART_RTL),$(RESET_RTL_SIM_FLAGS))

reset-xcheck-rtl-top:
	@$(call reset_xcheck,top,rtl-top,$(CHECK_TOP_RTL),$(RESET_RTL_SIM_FLAGS))

reset-xcheck-rtl: reset-xcheck-rtl-part reset-xcheck-rtl-top

reset-xcheck-part: $(PART_CHECK_NETLIST)
	@$(call reset_xcheck,part,part,$(CHECK_RTL_DIR)/common/ceu_pkg.sv $(PART_CHECK_NETLIST),$(RESET_NETLIST_SIM_FLAGS))

reset-xcheck-top: $(TOP_CHECK_NETLIST) $(PART_CHECK_NETLIST)
	@$(call reset_xcheck,top,top,$(CHECK_RTL_DIR)/common/ceu_pkg.sv $(TOP_CHECK_NETLIST) $(PART_CHECK_NETLIST),$(RESET_NETLIST_SIM_FLAGS))

checks: scan-shift-part scan-shift-top reset-xcheck-rtl reset-xcheck-part reset-xcheck-top fill-keepout wide-space

# ================================================================
# Antennas with diodes counted per metal level
# ================================================================

ANTENNA_THREADS     = 2
PART_ANTENNA_GDS   ?= build/part/13_final.gds
TOP_ANTENNA_GDS    ?= build/top/13_final.gds

.PHONY: antenna-strict antenna-strict-part antenna-strict-top

antenna-strict-part:
	@python3 scripts/antenna_strict.py --gds $(PART_ANTENNA_GDS) --top ceu_part \
	  --out $(CHECKS_DIR)/antenna_part --threads $(ANTENNA_THREADS)

# The top's GDS holds the partitions, so the nets across their edges are
# judged whole. It takes about half an hour.
antenna-strict-top:
	@python3 scripts/antenna_strict.py --gds $(TOP_ANTENNA_GDS) --top ceu_top \
	  --out $(CHECKS_DIR)/antenna_top --threads $(ANTENNA_THREADS)

antenna-strict: antenna-strict-part antenna-strict-top

# ================================================================
# Both checks on bad inputs
# ================================================================

# The scan case cuts one partition chain and ties a scan enable low on
# the other. The reset case never asserts the core reset of the top. The
# antenna case hangs a 300 um wire on an inverter's input.
checks-fail-demo: $(PART_CHECK_NETLIST)
	@if python3 scripts/scan_shift.py --level part --netlist $(PART_CHECK_NETLIST) \
	    --cells $(CHECK_CELLS) --models $(CHECK_SRAMS) --out $(CHECKS_DIR)/scan_shift_bad \
	    --case tests/cases/scan_shift/bad_links.txt \
	    --simulate "$(call check_sim,$(CHECKS_DIR)/scan_shift_bad,scan_shift_tb,$(SCAN_SHIFT_SIM_FLAGS))"; then \
	  echo "checks-fail-demo: FAIL, the scan shift passed broken chains"; exit 1; \
	fi
	@if $(call reset_xcheck,top,rtl-top-bad,$(CHECK_TOP_RTL),$(RESET_RTL_SIM_FLAGS),--skip-reset core); then \
	  echo "checks-fail-demo: FAIL, the reset check passed a core that was never reset"; exit 1; \
	fi
	@$(STREAM_PYTHON) scripts/antenna_case.py --out $(CHECKS_DIR)/antenna_case/antenna_case.gds
	@if python3 scripts/antenna_strict.py --gds $(CHECKS_DIR)/antenna_case/antenna_case.gds --top antenna_case \
	    --out $(CHECKS_DIR)/antenna_case_run --threads 1; then \
	  echo "checks-fail-demo: FAIL, the antenna check passed a wire of 310 times its gate area"; exit 1; \
	fi
	@echo "checks-fail-demo: PASS, every check fails on its bad input"

# ================================================================
# Fill keep-outs between the levels
# ================================================================

FILL_PART_GDS      ?= build/part/14_filled.gds
FILL_TOP_GDS       ?= build/top/14_filled.gds
FILL_PART_LEF      ?= build/part/views/ceu_part.lef
FILL_TECH_LEF       = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
FILL_CASE_DIR       = $(CHECKS_DIR)/fill_keepout_case

# $(call fill_keepout,PART_LEF,TOP_GDS,REPORT)
fill_keepout = $(STREAM_PYTHON) scripts/fill_keepout.py --part-gds $(FILL_PART_GDS) --part-lef $(1) \
	--tech-lef $(FILL_TECH_LEF) --top-gds $(2) --report $(3)

fill-keepout:
	@mkdir -p $(CHECKS_DIR)
	@$(call fill_keepout,$(FILL_PART_LEF),$(FILL_TOP_GDS),$(CHECKS_DIR)/fill_keepout.rpt)

# The cases take the TopMetal2 obstruction out of the abstract, put a top
# fill square 1 um beside a partition's supply pin, and draw a top strap
# across a partition's filled band. Each must fail for its own reason.
# $(call fill_keepout_fails,NAME,REASON,PART_LEF,TOP_GDS)
define fill_keepout_fails
	@if $(call fill_keepout,$(3),$(4),$(FILL_CASE_DIR)/$(1).rpt) > $(FILL_CASE_DIR)/$(1).out 2>&1; then \
	  echo "fill-keepout-fails: FAIL, $(1) passed"; exit 1; \
	elif ! grep -q "$(2)" $(FILL_CASE_DIR)/$(1).out; then \
	  echo "fill-keepout-fails: FAIL, $(1) failed without '$(2)'"; head -3 $(FILL_CASE_DIR)/$(1).out; exit 1; \
	else \
	  printf '%-28s %s\n' "$(1)" "$$(head -1 $(FILL_CASE_DIR)/$(1).out | cut -c1-120)"; \
	fi
endef

fill-keepout-fails:
	@rm -rf $(FILL_CASE_DIR) && mkdir -p $(FILL_CASE_DIR)
	@$(STREAM_PYTHON) scripts/fill_keepout_case.py --part-lef $(FILL_PART_LEF) --top-gds $(FILL_TOP_GDS) \
	  --out $(FILL_CASE_DIR)
	$(call fill_keepout_fails,no-obstruction,partition TopMetal2 fill outside,$(FILL_CASE_DIR)/no_top_metal2_obstruction.lef,$(FILL_TOP_GDS))
	$(call fill_keepout_fails,fill-beside-pin,top TopMetal1 fill within,$(FILL_PART_LEF),$(FILL_CASE_DIR)/fill_beside_pin.gds)
	$(call fill_keepout_fails,strap-across-band,TopMetal2 reaches,$(FILL_PART_LEF),$(FILL_CASE_DIR)/strap_across_band.gds)
	$(call fill_keepout_fails,missing-gds,FAIL. cannot run,$(FILL_PART_LEF),$(FILL_CASE_DIR)/missing.gds)
	@echo "fill-keepout-fails: PASS, the check fails on each bad input and on a missing file"

# ================================================================
# Fill in extraction
# ================================================================

# Neither the flow's extraction nor sign-off's sees the fill, which lies
# in the GDS alone. This extracts each level's routed DEF as the final
# stage does, once as it is and once with the level's fill as a grounded
# net, times both with the final stage's script, and compares the per-layer
# RC table and the flat timing with fill.
FILL_RC_DIR         = build/timing/fill
FILL_TIMING_THREADS = 1

# $(call fill_extract,LEVEL,DEF,VARIANT)
fill_extract = env FILL_EXTRACT_DEF=$(2) FILL_EXTRACT_SPEF=$(FILL_RC_DIR)/$(1)_$(3).spef \
	$(call route,$(1),scripts/fill_extract.tcl) > $(FILL_RC_DIR)/$(1)_$(3)_extract.log 2>&1

# $(call fill_corner_timing,LEVEL,DIR,CORNER)
fill_corner_timing = $(call scale_spef,$(2).spef,$(call corner_spef,$(2),$(3)),$(RC_$(3))) > /dev/null && \
	FLOW_DIR=$(2) FLOW_CORNER=$(3) FLOW_SPEF=$(call corner_spef,$(2),$(3)) \
	$(call route,$(1),flow/stages/final_timing.tcl) > $(2)/timing_$(3).log 2>&1

# $(call fill_level_timing,LEVEL,VARIANT)
define fill_level_timing
	@mkdir -p $(FILL_RC_DIR)/$(1)_$(2)
	@ln -sfn $(CURDIR)/build/$(1)/13_final.odb $(FILL_RC_DIR)/$(1)_$(2)/13_final.odb
	@$(foreach corner,slow fast,$(call fill_corner_timing,$(1),$(FILL_RC_DIR)/$(1)_$(2),$(corner)) || \
	  { echo "fill-extraction: FAIL, cannot run: no $(1) timing at $(corner)"; exit 1; };)
endef

.PHONY: fill-extraction
fill-extraction: private TOOL_THREADS = $(FILL_TIMING_THREADS)
fill-extraction:
	@rm -rf $(FILL_RC_DIR) && mkdir -p $(FILL_RC_DIR)
	@for level in part top; do \
	  $(STREAM_PYTHON) scripts/fill_def.py --def build/$$level/13_final.def --gds build/$$level/14_filled.gds \
	    --out $(FILL_RC_DIR)/$${level}_fill.def || exit 1; \
	  $(call fill_extract,$${level},build/$${level}/13_final.def,bare) || exit 1; \
	  $(call fill_extract,$${level},$(FILL_RC_DIR)/$${level}_fill.def,fill) || exit 1; \
	done
	$(call fill_level_timing,part,bare)
	$(call fill_level_timing,part,fill)
	$(call fill_level_timing,top,bare)
	$(call fill_level_timing,top,fill)
	@for level in part top; do for corner in slow fast; do \
	  printf 'fill-extraction: %-4s %-4s worst setup %s ns bare, %s ns with grounded fill\n' $$level $$corner \
	    "$$(awk '/^worst slack max/ {print $$4}' $(FILL_RC_DIR)/$${level}_bare/reports/13_timing_$$corner.rpt)" \
	    "$$(awk '/^worst slack max/ {print $$4}' $(FILL_RC_DIR)/$${level}_fill/reports/13_timing_$$corner.rpt)"; \
	done; done
	-@python3 scripts/rc_correlation.py --report $(FILL_RC_DIR)/rc_fill.rpt \
	  --level part build/part/13_final.def $(FILL_RC_DIR)/part_fill.spef $(RC_PART_TABLE) \
	  --level top build/top/13_final.def $(FILL_RC_DIR)/top_fill.spef $(RC_TOP_TABLE)
	-@$(MAKE) --no-print-directory flat-timing TIMING_THREADS=$(FILL_TIMING_THREADS) FLAT_DIR=$(FILL_RC_DIR)/flat \
	  TIMING_PART_SPEF=$(FILL_RC_DIR)/part_fill.spef TIMING_TOP_SPEF=$(FILL_RC_DIR)/top_fill.spef

# ================================================================
# Space beside wide TopMetal2 lines
# ================================================================

# The kit's rule TM2.bR: 5 um of space beside a TopMetal2 line wider than
# 5 um, where the two run side by side for more than 50 um. The top's GDS
# holds the partitions, so it is judged whole.
WIDE_SPACE_GDS      ?= build/top/14_filled.gds
WIDE_SPACE_CASE_DIR  = $(CHECKS_DIR)/wide_space_case

# $(call wide_space,GDS,TOP,REPORT)
wide_space = $(STREAM_PYTHON) scripts/wide_space.py --gds $(1) --top $(2) --layer 134/0 --rule TM2.bR \
	--width 5.0 --space 5.0 --run 50.0 --report $(3)

.PHONY: wide-space wide-space-fails

wide-space:
	@mkdir -p $(CHECKS_DIR)
	@$(call wide_space,$(WIDE_SPACE_GDS),ceu_top,$(CHECKS_DIR)/wide_space_top.rpt)

# Three layouts that break the rule and a missing file must fail, each for
# its own reason; four that keep it must pass.
# $(call wide_space_case,NAME,EXPECT,TEXT)
define wide_space_case
	@if $(call wide_space,$(WIDE_SPACE_CASE_DIR)/$(1).gds,wide_space_case,$(WIDE_SPACE_CASE_DIR)/$(1).rpt) \
	    > $(WIDE_SPACE_CASE_DIR)/$(1).out 2>&1; then result=pass; else result=fail; fi; \
	if [ $$result != $(2) ]; then \
	  echo "wide-space-fails: FAIL, $(1) should $(2) but did not"; cat $(WIDE_SPACE_CASE_DIR)/$(1).out; exit 1; \
	elif ! grep -q "$(3)" $(WIDE_SPACE_CASE_DIR)/$(1).out; then \
	  echo "wide-space-fails: FAIL, $(1) gave no '$(3)'"; cat $(WIDE_SPACE_CASE_DIR)/$(1).out; exit 1; \
	else \
	  printf '%-16s %-5s %s\n' "$(1)" "$$result" "$$(head -1 $(WIDE_SPACE_CASE_DIR)/$(1).out | cut -c1-110)"; \
	fi
endef

wide-space-fails:
	@rm -rf $(WIDE_SPACE_CASE_DIR) && mkdir -p $(WIDE_SPACE_CASE_DIR)
	@$(STREAM_PYTHON) scripts/wide_space_case.py --out $(WIDE_SPACE_CASE_DIR)
	$(call wide_space_case,wide_close,fail,1 of .* at (50.00, 9.50))
	$(call wide_space_case,narrow_by_wide,fail,1 of .* at (50.00, 10.17))
	$(call wide_space_case,notch,fail,1 of .* at (50.00, 9.50))
	$(call wide_space_case,missing,fail,cannot run)
	$(call wide_space_case,at_space,pass,no marker)
	$(call wide_space_case,short_run,pass,no marker)
	$(call wide_space_case,narrow_pair,pass,no marker)
	$(call wide_space_case,wide_end,pass,no marker)
	@echo "wide-space-fails: PASS, the check fails on each bad layout and on a missing file, and passes the four good ones"
