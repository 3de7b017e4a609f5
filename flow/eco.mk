# ----------------------------------------------------------------
# eco.mk  functional ECO of the top on its released layout
# ----------------------------------------------------------------

ECO_TOP_DIR      ?= build/top_eco
ECO_START_DB      = build/top/13_final.odb
ECO_TOP_RTL       = $(ECO_SRC)/rtl/common/ceu_pkg.sv \
                    $(filter-out $(ECO_SRC)/rtl/common/ceu_pkg.sv,$(sort $(wildcard $(ECO_SRC)/rtl/common/*.sv))) \
                    $(ECO_SRC)/rtl/part/ceu_part.sv $(sort $(wildcard $(ECO_SRC)/rtl/top/*.sv))
ECO_CELL_PREFIX   = eco_
ECO_EQUIV        ?= $(ECO_TOP_DIR)/equiv
ECO_EQUIV_RTL    ?= $(ECO_TOP_RTL)

.PHONY: top-eco-unchanged top-eco-unchanged-fails eco-scan-check-fails top-eco-equiv-fails
.PHONY: top-eco-checks top-eco-floorplan top-eco-timing-checks top-eco-views top-eco-antenna-strict
.PHONY: top-eco top-eco-partition-check top-eco-synth top-eco-scan-links top-eco-target \
        top-eco-netlist top-eco-place top-eco-route top-eco-detail-route top-eco-scan-check top-eco-equiv

# ================================================================
# Patched RTL
# ================================================================

# Only the top takes the ECO: a patch that reaches the partition's RTL
# would change its released layout, and stops here.
top-eco-partition-check: eco-source
	@for folder in rtl/common rtl/part; do \
	  diff -r -q $$folder $(ECO_SRC)/$$folder || \
	    { echo "top-eco: the patch changes $$folder, which the partition shares"; exit 1; }; \
	done

# Synthesized as the release's top, by the same script, constraints and
# partition views.
top-eco-synth: tech top-eco-partition-check $(PART_VIEWS)
	@$(STAGE) $(ECO_TOP_DIR)/synth/synth.v $(ECO_TOP_RTL) constraints/ceu_top.sdc tools/synth.tcl \
	  $(TECH_FILES) $(PART_VIEWS) -- \
	  $(call synthesize,ceu_top,$(ECO_TOP_RTL),constraints/ceu_top.sdc,$(ECO_TOP_DIR)/synth,ceu_part,$(TOP_MACROS))

# ================================================================
# Target netlist
# ================================================================

# The new netlist lacks the scan of the layout, so it takes the released
# links of every flop and scan output before it is compared.
top-eco-scan-links: top-final-db
	@$(STAGE) $(ECO_TOP_DIR)/eco/scan_links.txt $(ECO_START_DB) $(FLOW_COMMON) flow/stages/eco_scan_links.tcl -- \
	  env ECO_START_DB=$(ECO_START_DB) ECO_SCAN_LINKS=$(ECO_TOP_DIR)/eco/scan_links.txt \
	  $(call route,top,flow/stages/eco_scan_links.tcl)

top-eco-target: top-eco-synth top-eco-scan-links
	@$(STAGE) $(ECO_TOP_DIR)/eco/target.v $(ECO_TOP_DIR)/synth/synth.v $(ECO_TOP_DIR)/eco/scan_links.txt \
	  $(FLOW_COMMON) flow/stages/eco_target.tcl -- \
	  env ECO_SYNTH_NETLIST=$(ECO_TOP_DIR)/synth/synth.v ECO_SCAN_LINKS=$(ECO_TOP_DIR)/eco/scan_links.txt \
	  ECO_NEW_FLOPS=$(ECO_TOP_DIR)/eco/new_flops.txt ECO_TARGET=$(ECO_TOP_DIR)/eco/target.v \
	  ECO_CELL_PREFIX=$(ECO_CELL_PREFIX) \
	  $(call route,top,flow/stages/eco_target.tcl)

# ================================================================
# ECO stages
# ================================================================

top-eco-netlist: top-eco-target
	@FLOW_DIR=$(ECO_TOP_DIR) $(STAGE) $(ECO_TOP_DIR)/9_eco_netlist.odb $(ECO_START_DB) \
	  $(ECO_TOP_DIR)/eco/target.v $(FLOW_COMMON) flow/stages/eco_netlist.tcl $(ECO_NETLIST_HOOK) -- \
	  env ECO_START_DB=$(ECO_START_DB) ECO_TARGET=$(ECO_TOP_DIR)/eco/target.v ECO_NETLIST_HOOK=$(ECO_NETLIST_HOOK) \
	  $(call route,top,flow/stages/eco_netlist.tcl)

top-eco-place: top-eco-netlist
	@FLOW_DIR=$(ECO_TOP_DIR) $(STAGE) $(ECO_TOP_DIR)/10_eco_place.odb $(ECO_TOP_DIR)/9_eco_netlist.odb \
	  $(ECO_TOP_DIR)/eco/scan_links.txt $(FLOW_COMMON) flow/top/plan.tcl flow/stages/eco_place.tcl -- \
	  $(call route,top,flow/stages/eco_place.tcl)

top-eco-route: top-eco-place
	@FLOW_DIR=$(ECO_TOP_DIR) $(STAGE) $(ECO_TOP_DIR)/11_eco_route.odb $(ECO_TOP_DIR)/10_eco_place.odb \
	  $(FLOW_COMMON) $(ROUTE_COMMON) flow/stages/eco_route.tcl scripts/flat_timing_spef.py \
	  constraints/ceu_top.sdc $(PART_VIEWS) -- \
	  env ECO_RC_SCALE_MAX=$(RC_SCALE_max) ECO_RC_SCALE_MIN=$(RC_SCALE_min) \
	  $(call route,top,flow/stages/eco_route.tcl)

# The supply lanes over the partitions are carried out to the die edges,
# where the chip meets them (run R23). The ECO of the released RTL leaves
# them as released, so that it changes nothing.
ECO_LANE_ENDS ?= 1

top-eco-detail-route: top-eco-route
	@FLOW_DIR=$(ECO_TOP_DIR) $(STAGE) $(ECO_TOP_DIR)/11_detail_route.odb $(ECO_TOP_DIR)/11_eco_route.odb \
	  $(FLOW_COMMON) flow/stages/eco_lanes.tcl flow/stages/grid_lane_ends.tcl -- \
	  env ECO_LANE_ENDS=$(ECO_LANE_ENDS) $(call route,top,flow/stages/eco_lanes.tcl)

# Fill, final database, timing, GDS and fill as at the release
$(eval $(call level_outputs,top-eco,top,$(ECO_TOP_DIR),ceu_top,$(PART_VIEWS),$(TOP_STREAM_LEF),$(TOP_STREAM_GDS)))
$(eval $(call level_fill,top-eco,top,$(ECO_TOP_DIR),,build/part/views/ceu_part.lef))
top-eco-gds: part-fill

top-eco: top-eco-fill top-eco-final-timing top-eco-scan-check
	@sed -n '1,6p' $(ECO_TOP_DIR)/reports/9_eco_netlist.rpt
	@sed -n '1,4p' $(ECO_TOP_DIR)/reports/11_eco_route.rpt

# ================================================================
# Scan links after the ECO
# ================================================================

# Every released link stands, but where a new flop is spliced in ahead
# of a released one.
top-eco-scan-check: top-eco-final-db
	@$(STAGE) $(ECO_TOP_DIR)/eco/scan_links_final.txt $(ECO_TOP_DIR)/13_final.odb $(FLOW_COMMON) \
	  flow/stages/eco_scan_links.tcl -- \
	  env ECO_START_DB=$(ECO_TOP_DIR)/13_final.odb ECO_SCAN_LINKS=$(ECO_TOP_DIR)/eco/scan_links_final.txt \
	  $(call route,top,flow/stages/eco_scan_links.tcl)
	@python3 scripts/eco_scan_check.py --released $(ECO_TOP_DIR)/eco/scan_links.txt \
	  --final $(ECO_TOP_DIR)/eco/scan_links_final.txt

# ================================================================
# The ECO on the released RTL
# ================================================================

# Without a patch the stage must leave the released top as it is: no
# cell or net changed, the synthesized netlist, DEF, netlist and SPEF
# equal to the release's byte for byte and its GDS files by content.
ECO_UNCHANGED_DIR = build/top_eco_unchanged

top-eco-unchanged:
	$(MAKE) top-eco ECO_SRC=$(ECO_DIR)/unchanged ECO_PATCHES= ECO_TOP_DIR=$(ECO_UNCHANGED_DIR) ECO_LANE_ENDS=0
	$(STREAM_PYTHON) scripts/eco_unchanged.py --released build/top --eco $(ECO_UNCHANGED_DIR)

# The ECO of the patch is the bad input: the same comparison must fail.
top-eco-unchanged-fails: top-eco
	@test -n "$(ECO_PATCHES)" || { echo "top-eco-unchanged-fails: no patch to compare"; exit 1; }
	@if $(STREAM_PYTHON) scripts/eco_unchanged.py --released build/top --eco $(ECO_TOP_DIR); then \
	  echo "top-eco-unchanged-fails: FAIL, the patched ECO passed as unchanged"; exit 1; \
	else \
	  echo "top-eco-unchanged-fails: the comparison failed as it should"; \
	fi

# A spliced flop that the case leaves off its link, and a released link
# that it cuts, must each fail the scan link check.
eco-scan-check-fails:
	@python3 scripts/eco_scan_check.py --released tests/cases/eco_scan_check/released.txt \
	  --final tests/cases/eco_scan_check/final_good.txt > /dev/null || \
	  { echo "eco-scan-check-fails: FAIL, the good case failed"; exit 1; }
	@if python3 scripts/eco_scan_check.py --released tests/cases/eco_scan_check/released.txt \
	    --final tests/cases/eco_scan_check/final_bad.txt; then \
	  echo "eco-scan-check-fails: FAIL, the check passed a cut link"; exit 1; \
	else \
	  echo "eco-scan-check-fails: the check failed as it should"; \
	fi

# ================================================================
# Equivalence of the ECO netlist with the patched RTL
# ================================================================

top-eco-equiv: top-eco-final-db
	rm -rf $(ECO_EQUIV)
	mkdir -p $(ECO_EQUIV)/in
	cp -r $(ECO_TOP_DIR)/synth/stages $(ECO_EQUIV)/in/stages
	FLOW_DIR=$(ECO_TOP_DIR) EQUIV_DB=$(ECO_TOP_DIR)/13_final.odb EQUIV_NETLIST=$(ECO_EQUIV)/in/net.v \
	  $(call route,top,flow/stages/equiv_netlist.tcl) > $(ECO_EQUIV)/netlist.log 2>&1
	$(call equiv_reference,ceu_top,$(ECO_EQUIV_RTL),$(TOP_MACROS),$(ECO_EQUIV))
	$(call equiv_job,ceu_top,core_clk tbus_clk reg_clk,$(TOP_MACROS),$(ECO_EQUIV))
	$(call equiv_check,"$$(realpath $(ECO_EQUIV))")

# Against the released RTL, which lacks the patch, the same proof must
# fail.
top-eco-equiv-fails: top-eco-final-db
	@test -n "$(ECO_PATCHES)" || { echo "top-eco-equiv-fails: no patch to compare"; exit 1; }
	@if $(MAKE) --no-print-directory top-eco-equiv ECO_EQUIV_RTL="$(TOP_RTL)" ECO_EQUIV=$(ECO_TOP_DIR)/equiv_released \
	    > $(ECO_TOP_DIR)/equiv_released.log 2>&1; then \
	  echo "top-eco-equiv-fails: FAIL, the ECO netlist proved equal to the released RTL"; exit 1; \
	elif ! grep -q "$(EQUIV_DIFFERENT)" $(ECO_TOP_DIR)/equiv_released.log; then \
	  echo "top-eco-equiv-fails: FAIL, the proof ended without finding a difference"; exit 1; \
	else \
	  echo "top-eco-equiv-fails: the proof found the patch's difference, as it should"; \
	fi

# ================================================================
# Project checks on the ECO'd top
# ================================================================

# Each check runs as at the release, with its variables pointed at the
# ECO's layout, the patched RTL and folders of its own. The partition's
# layout is the released one. The ECO reruns only the top's detailed
# route, so only that stage's margin is held against its extraction.
ECO_CHECK_VARS   = CHECKS_DIR=build/checks_eco CHECK_RTL_DIR=$(ECO_SRC)/rtl \
                   PART_CHECK_DEF=build/part/13_final.def TOP_CHECK_DEF=$(ECO_TOP_DIR)/13_final.def \
                   FILL_TOP_GDS=$(ECO_TOP_DIR)/14_filled.gds TOP_ANTENNA_GDS=$(ECO_TOP_DIR)/13_final.gds
ECO_FLOOR_VARS   = FLOORPLAN_TOP_DEF=$(ECO_TOP_DIR)/13_final.def
ECO_TIMING_VARS  = TIMING_DIR=build/timing_eco TIMING_TOP_NETLIST=$(ECO_TOP_DIR)/13_final.v \
                   TIMING_TOP_SPEF=$(ECO_TOP_DIR)/13_final.spef TIMING_TOP_DEF=$(ECO_TOP_DIR)/13_final.def \
                   TIMING_TOP_REPORTS=$(ECO_TOP_DIR)/reports MARGIN_TOP_STAGES=detail_route
ECO_VIEWS_VARS   = VIEWS_DIR=build/views_eco VIEWS_CHECK_DIR=build/views_eco_check \
                   VIEWS_TOP_BUILD=$(ECO_TOP_DIR) TOP_FILL_TARGET=top-eco-fill \
                   VIEWS_SIGNOFF_ceu_top=build/signoff/ceu_top_eco/report.json

top-eco-checks: top-eco
	$(MAKE) checks $(ECO_CHECK_VARS)

top-eco-floorplan: top-eco
	$(MAKE) floorplan-routed $(ECO_FLOOR_VARS)

top-eco-timing-checks: top-eco
	$(MAKE) timing-checks $(ECO_TIMING_VARS)

# The read-back compares with the ECO's own sign-off run.
top-eco-views: top-eco
	$(MAKE) views views-check $(ECO_VIEWS_VARS)

top-eco-antenna-strict: top-eco
	$(MAKE) antenna-strict-top $(ECO_CHECK_VARS)

# ================================================================
# Picture of the ECO
# ================================================================

top-eco-picture: top-eco-final-db
	@$(STAGE) $(ECO_TOP_DIR)/13_eco.png $(ECO_TOP_DIR)/13_final.def $(ECO_TOP_DIR)/eco/new_cells.txt \
	  flow/stages/eco_picture.tcl -- \
	  env QT_QPA_PLATFORM=offscreen ECO_TOP_DIR=$(ECO_TOP_DIR) \
	  $(PICTURE_TOOL) -no_splash -exit flow/stages/eco_picture.tcl
