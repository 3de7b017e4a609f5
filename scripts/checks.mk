# ----------------------------------------------------------------
# checks.mk  scan shift checks of both levels
# ----------------------------------------------------------------

CHECKS_DIR        = build/checks
CHECK_THREADS     = 2

# Placed levels by default; point these at the routed DEFs, or set the
# netlists directly, to check a later stage.
PART_CHECK_DEF   ?= build/part/6_detail_place.def
TOP_CHECK_DEF    ?= build/top/6_detail_place.def
PART_CHECK_LEF   ?= build/part/views/ceu_part.lef
PART_NETLIST     ?= $(CHECKS_DIR)/part.v
TOP_NETLIST      ?= $(CHECKS_DIR)/top.v

CHECK_SRAM_DIR    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CHECK_CELL_DIR    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
CHECK_CELLS       = $(CHECK_CELL_DIR)/sg13g2_udp.v $(CHECK_CELL_DIR)/sg13g2_stdcell.v
CHECK_SRAMS       = $(CHECK_SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                    $(CHECK_SRAM_DIR)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
                    $(CHECK_SRAM_DIR)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
                    $(CHECK_SRAM_DIR)/RM_IHPSG13_1P_256x32_c2_bm_bist.v

# Simulator options of each step. The simulator runs the placed
# netlists with the kit's own cell models in a few seconds, so no models
# are built from the Liberty. Netlists run without the cell models'
# specify blocks, which hold only zero delays.
SCAN_SHIFT_SIM_FLAGS    = -nospecify --threads $(CHECK_THREADS)

# $(call check_sim,DIR,HARNESS,FLAGS)
check_sim = $(call simulate,-f $(1)/files.f $(3),$(2),1)

.PHONY: scan-shift-part scan-shift-top checks checks-fail-demo

# ================================================================
# Netlists of the placed or routed levels
# ================================================================

$(CHECKS_DIR)/part.v $(CHECKS_DIR)/top.v: TOOL_THREADS = $(CHECK_THREADS)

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

scan-shift-part: $(PART_NETLIST)
	@python3 scripts/scan_shift.py --level part --netlist $(PART_NETLIST) \
	  --cells $(CHECK_CELLS) --models $(CHECK_SRAMS) --out $(CHECKS_DIR)/scan_shift_part \
	  --simulate "$(call check_sim,$(CHECKS_DIR)/scan_shift_part,scan_shift_tb,$(SCAN_SHIFT_SIM_FLAGS))"

scan-shift-top: $(TOP_NETLIST) $(PART_NETLIST)
	@python3 scripts/scan_shift.py --level top --netlist $(TOP_NETLIST) $(PART_NETLIST) \
	  --cells $(CHECK_CELLS) --models $(CHECK_SRAMS) --out $(CHECKS_DIR)/scan_shift_top \
	  --simulate "$(call check_sim,$(CHECKS_DIR)/scan_shift_top,scan_shift_tb,$(SCAN_SHIFT_SIM_FLAGS))"

checks: scan-shift-part scan-shift-top

# ================================================================
# Checks on bad inputs
# ================================================================

# The scan case cuts one partition chain and ties a scan enable low on
# the other.
checks-fail-demo: $(PART_NETLIST)
	@if python3 scripts/scan_shift.py --level part --netlist $(PART_NETLIST) \
	    --cells $(CHECK_CELLS) --models $(CHECK_SRAMS) --out $(CHECKS_DIR)/scan_shift_bad \
	    --case tests/cases/scan_shift/bad_links.txt \
	    --simulate "$(call check_sim,$(CHECKS_DIR)/scan_shift_bad,scan_shift_tb,$(SCAN_SHIFT_SIM_FLAGS))"; then \
	  echo "checks-fail-demo: FAIL, the scan shift passed broken chains"; exit 1; \
	fi
	@echo "checks-fail-demo: PASS, the checks fail on their bad inputs"
