# ----------------------------------------------------------------
# flow.mk  technology, synthesis and layout stages of both levels
# ----------------------------------------------------------------

TECH_DIR        = build/tech
TECH_COMMITTED  = flow/tech/sg13g2
TECH_FILES      = $(TECH_DIR)/cells.tcl $(TECH_DIR)/layers.tcl \
                  $(TECH_DIR)/tracks.tcl $(TECH_DIR)/layer_rc.tcl \
                  $(TECH_DIR)/layer_rc_part.tcl $(TECH_DIR)/layer_rc_top.tcl
KIT_INPUTS      = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
                  $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
RC_FITS         = $(sort $(wildcard flow/tech/rc_fits/*.tcl))
STAGE           = flow/stage.sh
PICTURE_TOOL   ?= openroad

COMMON_RTL      = rtl/common/ceu_pkg.sv $(filter-out rtl/common/ceu_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
PART_RTL        = $(COMMON_RTL) $(sort $(wildcard rtl/part/*.sv))
TOP_RTL         = $(COMMON_RTL) rtl/part/ceu_part.sv $(sort $(wildcard rtl/top/*.sv))
PART_MACROS     = RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
TOP_MACROS      = RM_IHPSG13_1P_256x32_c2_bm_bist ceu_part
PART_VIEWS      = build/part/views/ceu_part.lef build/part/views/ceu_part_slow.lib \
                  build/part/views/ceu_part_typ.lib build/part/views/ceu_part_fast.lib \
                  build/part/views/ceu_part_clock_slow.tcl
FLOW_COMMON     = flow/setup.tcl $(TECH_FILES)
ROUTE_COMMON    = flow/margins.tcl flow/stages/reports.tcl
STREAM_PYTHON  ?= $(or $(PYTHON_EXE),python3)
PLATFORM_DIR    = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR        = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
CELL_GDS        = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds

.PHONY: tech tech-check tech-commit part top part-views part-check top-check floorplan-routed cell-causes \
        floorplan-check-fails ci-flow ci-flow-checks ci-flow-equiv top-equiv top-equiv-fails \
        part-route part-final top-route top-final layout stream-check-fails \
        part-fill top-fill spare-list ci-spare-check spare-check-fails part-final-parasitics top-final-parasitics

# ================================================================
# Technology set-up
# ================================================================

tech:
	@$(STAGE) $(TECH_DIR)/layer_rc.tcl flow/tech/make_tech.tcl $(RC_FITS) $(KIT_INPUTS) -- \
	  tclsh flow/tech/make_tech.tcl $(TECH_DIR)

# The committed set-up must equal what the script makes from the kit.
tech-check: tech
	@for file in $(notdir $(TECH_FILES)); do \
	  cmp $(TECH_DIR)/$$file $(TECH_COMMITTED)/$$file || exit 1; \
	done
	@echo "tech-check: committed set-up equals the generated one"

tech-commit: tech
	@mkdir -p $(TECH_COMMITTED)
	cp $(TECH_FILES) $(TECH_COMMITTED)/

# ================================================================
# RC corners
# ================================================================

# The kit's extraction rules hold one nominal model, so the max and min RC
# corners scale its capacitance by sign-off's factors. The slow corner
# takes max RC, the fast one min RC and the typical one the nominal model.
# The final timing, the partition's views, the flat timing and the
# hand-off views all scale with this one script.
RC_slow         = max
RC_typ          = nom
RC_fast         = min
RC_SCALE_max    = 1.12
RC_SCALE_min    = 0.88
SCALE_SPEF      = flow/stages/scale_spef.py

# $(call scale_spef,NOMINAL,SCALED,RC)
scale_spef = python3 $(SCALE_SPEF) $(1) $(2) --capacitance $(RC_SCALE_$(3))

# Routed parasitics of a level at one corner
# $(call corner_spef,DIR,CORNER)
corner_spef = $(1)/13_final$(if $(filter nom,$(RC_$(2))),,_$(RC_$(2))).spef

# ================================================================
# Stages of one level
# ================================================================

# $(call level_stages,NAME,LEVEL,DIR,TOP,RTL,BLACKBOXES,MACROS,EXTRA)
define level_stages

$(1)-synth: tech $(8)
	@$(STAGE) $(3)/synth/synth.v $(5) constraints/$(4).sdc tools/synth.tcl $(TECH_FILES) $(8) -- \
	  $(call synthesize,$(4),$(5),constraints/$(4).sdc,$(3)/synth,$(6),$(7))

$(1)-floorplan: $(1)-synth
	@FLOW_DIR=$(3) $(STAGE) $(3)/1_floorplan.odb $(3)/synth/synth.v $(FLOW_COMMON) \
	  flow/$(2)/plan.tcl flow/$(2)/floorplan.tcl $(if $(filter top,$(2)),flow/top/pin_places.tcl) \
	  constraints/$(4).sdc $(8) -- \
	  $(call route,$(2),flow/$(2)/floorplan.tcl)

$(1)-scan-swap: $(1)-floorplan
	@FLOW_DIR=$(3) $(STAGE) $(3)/2_scan_swap.odb $(3)/1_floorplan.odb $(FLOW_COMMON) \
	  flow/stages/scan_swap.tcl -- \
	  $(call route,$(2),flow/stages/scan_swap.tcl)

$(1)-power-grid: $(1)-scan-swap
	@FLOW_DIR=$(3) $(STAGE) $(3)/3_power_grid.odb $(3)/2_scan_swap.odb $(FLOW_COMMON) \
	  flow/$(2)/power_grid.tcl $(if $(filter top,$(2)),flow/stages/mesh_lanes.tcl) -- \
	  $(call route,$(2),flow/$(2)/power_grid.tcl)

$(1)-global-place: $(1)-power-grid
	@FLOW_DIR=$(3) $(STAGE) $(3)/4_global_place.odb $(3)/3_power_grid.odb $(FLOW_COMMON) \
	  flow/stages/global_place.tcl constraints/$(4).sdc -- \
	  $(call route,$(2),flow/stages/global_place.tcl)

$(1)-spare-cells: $(1)-global-place
	@FLOW_DIR=$(3) $(STAGE) $(3)/4_spare_cells.odb $(3)/4_global_place.odb $(FLOW_COMMON) \
	  flow/$(2)/plan.tcl flow/stages/scan_clock.tcl flow/stages/spare_cells.tcl -- \
	  $(call route,$(2),flow/stages/spare_cells.tcl)

$(1)-scan-stitch: $(1)-spare-cells
	@FLOW_DIR=$(3) $(STAGE) $(3)/5_scan_stitch.odb $(3)/4_spare_cells.odb $(FLOW_COMMON) \
	  flow/$(2)/plan.tcl flow/stages/scan_clock.tcl flow/stages/scan_stitch.tcl -- \
	  $(call route,$(2),flow/stages/scan_stitch.tcl)

$(1)-detail-place: $(1)-scan-stitch
	@FLOW_DIR=$(3) $(STAGE) $(3)/6_detail_place.odb $(3)/5_scan_stitch.odb $(FLOW_COMMON) \
	  flow/margins.tcl flow/stages/detail_place.tcl constraints/$(4).sdc -- \
	  $(call route,$(2),flow/stages/detail_place.tcl)

$(1)-picture: $(1)-detail-place
	@$(STAGE) $(3)/6_detail_place.png $(3)/6_detail_place.def flow/stages/picture.tcl $(8) -- \
	  env QT_QPA_PLATFORM=offscreen FLOW_LEVEL=$(2) \
	  $(PICTURE_TOOL) -no_splash -exit flow/stages/picture.tcl

$(1)-timing: $(1)-detail-place
	@for mode in func shift; do \
	  FLOW_DIR=$(3) FLOW_MODE=$$$$mode $(STAGE) $(3)/reports/6_wns_$$$$mode.rpt $(3)/6_detail_place.odb \
	    $(FLOW_COMMON) flow/stages/mode_timing.tcl constraints/$(4).sdc -- \
	    $(call route,$(2),flow/stages/mode_timing.tcl) || exit 1; \
	done

$(1)-check: $(1)-scan-stitch
	python3 scripts/floorplan_check.py --level $(2) --def $(3)/5_scan_stitch.def --placed global \
	  --plan flow/$(2)/plan.tcl --layers $(TECH_DIR)/layers.tcl \
	  $(if $(filter part,$(2)),--outline $(3)/reports/1_outline.rpt)

endef

# ================================================================
# Clock tree and routing of one level
# ================================================================

# $(call level_route,NAME,LEVEL,DIR,TOP,EXTRA,STREAM_LEF,STREAM_GDS)
define level_route

$(1)-clock-tree: $(1)-detail-place
	@FLOW_DIR=$(3) $(STAGE) $(3)/7_clock_tree.odb $(3)/6_detail_place.odb $(FLOW_COMMON) \
	  flow/$(2)/plan.tcl flow/$(2)/clock_tree.tcl constraints/$(4).sdc $(5) -- \
	  $(call route,$(2),flow/$(2)/clock_tree.tcl)

$(1)-clock-repair: $(1)-clock-tree
	@FLOW_DIR=$(3) $(STAGE) $(3)/8_clock_repair.odb $(3)/7_clock_tree.odb $(FLOW_COMMON) $(ROUTE_COMMON) \
	  flow/stages/clock_repair.tcl constraints/$(4).sdc $(5) -- \
	  $(call route,$(2),flow/stages/clock_repair.tcl)

$(1)-global-route: $(1)-clock-repair
	@FLOW_DIR=$(3) $(STAGE) $(3)/9_global_route.odb $(3)/8_clock_repair.odb $(FLOW_COMMON) $(ROUTE_COMMON) \
	  flow/$(2)/plan.tcl flow/stages/global_route.tcl $(wildcard flow/$(2)/block_diodes.tcl) \
	  constraints/$(4).sdc $(5) -- \
	  $(call route,$(2),flow/stages/global_route.tcl)

$(1)-antenna: $(1)-global-route
	@FLOW_DIR=$(3) $(STAGE) $(3)/10_antenna.odb $(3)/9_global_route.odb $(FLOW_COMMON) \
	  flow/stages/antenna_repair.tcl $(5) -- \
	  $(call route,$(2),flow/stages/antenna_repair.tcl)

$(1)-detail-route: $(1)-antenna
	@FLOW_DIR=$(3) $(STAGE) $(3)/11_detail_route.odb $(3)/10_antenna.odb $(FLOW_COMMON) $(ROUTE_COMMON) \
	  flow/stages/detail_route.tcl constraints/$(4).sdc $(5) -- \
	  $(call route,$(2),flow/stages/detail_route.tcl)

$(1)-final-picture: $(1)-final-db
	@$(STAGE) $(3)/13_final.png $(3)/13_final.def flow/stages/final_picture.tcl $(5) -- \
	  env QT_QPA_PLATFORM=offscreen FLOW_LEVEL=$(2) \
	  $(PICTURE_TOOL) -no_splash -exit flow/stages/final_picture.tcl

$(1)-route: $(1)-detail-route

$(1)-final: $(1)-gds $(1)-final-timing $(1)-final-picture

endef

# Fill, final database, timing and GDS, which the ECO stage shares.
# $(call level_outputs,NAME,LEVEL,DIR,TOP,EXTRA,STREAM_LEF,STREAM_GDS)
define level_outputs

$(1)-filler-cells: $(1)-detail-route
	@FLOW_DIR=$(3) $(STAGE) $(3)/12_fill.odb $(3)/11_detail_route.odb $(FLOW_COMMON) \
	  flow/stages/fill.tcl $(5) -- \
	  $(call route,$(2),flow/stages/fill.tcl)

$(1)-final-db: $(1)-filler-cells
	@FLOW_DIR=$(3) $(STAGE) $(3)/13_final.odb $(3)/12_fill.odb $(FLOW_COMMON) $(ROUTE_COMMON) \
	  flow/stages/final.tcl constraints/$(4).sdc $(5) -- \
	  $(call route,$(2),flow/stages/final.tcl)

$(1)-final-parasitics: $(1)-final-db
	@$(foreach rc,max min,$(STAGE) $(3)/13_final_$(rc).spef $(3)/13_final.spef $(SCALE_SPEF) -- \
	  $(call scale_spef,$(3)/13_final.spef,$(3)/13_final_$(rc).spef,$(rc)) &&) true

$(1)-final-timing: $(1)-final-parasitics
	@$(foreach corner,slow fast,FLOW_DIR=$(3) FLOW_CORNER=$(corner) \
	  FLOW_SPEF=$(call corner_spef,$(3),$(corner)) $(STAGE) $(3)/reports/13_timing_$(corner).rpt \
	  $(3)/13_final.odb $(call corner_spef,$(3),$(corner)) $(FLOW_COMMON) flow/stages/final_timing.tcl \
	  constraints/$(4).sdc $(5) -- \
	  $(call route,$(2),flow/stages/final_timing.tcl) &&) true

$(1)-gds: $(1)-final-db
	@$(STAGE) $(3)/13_final.gds $(3)/13_final.def flow/stages/stream_gds.py $(6) $(7) -- \
	  $(STREAM_PYTHON) flow/stages/stream_gds.py --tech $(PLATFORM_DIR)/sg13g2.lyt \
	  --def $(3)/13_final.def $(foreach lef,$(6),--lef $(lef)) $(foreach gds,$(7),--gds $(gds)) \
	  --out $(3)/13_final.gds

endef

# ================================================================
# Partition
# ================================================================

PART_STREAM_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                  $(foreach macro,$(PART_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
PART_STREAM_GDS = $(CELL_GDS) $(foreach macro,$(PART_MACROS),$(SRAM_DIR)/gds/$(macro).gds)

$(eval $(call level_stages,part,part,build/part,ceu_part,$(PART_RTL),,$(PART_MACROS),))
$(eval $(call level_route,part,part,build/part,ceu_part,,$(PART_STREAM_LEF),$(PART_STREAM_GDS)))
$(eval $(call level_outputs,part,part,build/part,ceu_part,,$(PART_STREAM_LEF),$(PART_STREAM_GDS)))

# The views come from the routed partition, one corner to a session, so
# that each keeps its own clock-to-output, and each on its corner's RC.
part-views: part-final-parasitics
	@$(foreach corner,slow typ fast,FLOW_CORNER=$(corner) FLOW_SPEF=$(call corner_spef,build/part,$(corner)) \
	  $(STAGE) build/part/views/ceu_part_$(corner).lib build/part/13_final.odb \
	  $(call corner_spef,build/part,$(corner)) $(FLOW_COMMON) flow/stages/part_views.tcl \
	  flow/stages/mesh_lanes.tcl constraints/ceu_part.sdc -- \
	  $(call route,part,flow/stages/part_views.tcl) &&) true

part: part-views part-picture part-timing
	python3 scripts/floorplan_check.py --level part --def build/part/6_detail_place.def \
	  --plan flow/part/plan.tcl --layers $(TECH_DIR)/layers.tcl

# ================================================================
# Top
# ================================================================

PART_FILLED_GDS = build/part/14_filled.gds
TOP_STREAM_LEF  = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                  $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef build/part/views/ceu_part.lef
TOP_STREAM_GDS  = $(CELL_GDS) $(SRAM_DIR)/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds $(PART_FILLED_GDS)

$(eval $(call level_stages,top,top,build/top,ceu_top,$(TOP_RTL),ceu_part,$(TOP_MACROS),$(PART_VIEWS)))
$(eval $(call level_route,top,top,build/top,ceu_top,$(PART_VIEWS),$(TOP_STREAM_LEF),$(TOP_STREAM_GDS)))
$(eval $(call level_outputs,top,top,build/top,ceu_top,$(PART_VIEWS),$(TOP_STREAM_LEF),$(TOP_STREAM_GDS)))

$(PART_VIEWS): part-views
build/part/13_final.gds: part-gds
$(PART_FILLED_GDS): part-fill
top-gds: part-fill

top: top-picture top-timing
	python3 scripts/floorplan_check.py --level top --def build/top/6_detail_place.def \
	  --plan flow/top/plan.tcl --layers $(TECH_DIR)/layers.tcl

# ================================================================
# Active and metal fill
# ================================================================

# The kit's filler script makes Activ, GatPoly and top metal fill, and
# the router's density fill the metal fill that the kit's pattern leaves
# under the density rules. Both go into the level's top cell of a copy of
# its GDS, which sign-off reads.
KIT_FILL_DIR    = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech
KIT_FILL        = $(KIT_FILL_DIR)/scripts/filler.py $(KIT_FILL_DIR)/macros/sg13g2_filler_ActGatP.lym \
                  $(KIT_FILL_DIR)/macros/sg13g2_filler_TopMetal.lym

# $(call level_fill,NAME,LEVEL,DIR,ABSTRACT,MACRO_LEF)
define level_fill

$(1)-fill-metal: $(1)-final-db $(4)
	@FLOW_DIR=$(3) $(STAGE) $(3)/fill/metal_fill.txt $(3)/13_final.odb $(FLOW_COMMON) \
	  flow/stages/fill_metal.tcl $(4) -- \
	  $(call route,$(2),flow/stages/fill_metal.tcl)

$(1)-fill-kit: $(1)-gds $(4)
	@$(STAGE) $(3)/fill/kit_fill.gds $(3)/13_final.gds $(3)/13_final.def flow/stages/fill_gds.py \
	  $(KIT_FILL) $(5) -- \
	  $(STREAM_PYTHON) flow/stages/fill_gds.py kit --level $(2) --gds $(3)/13_final.gds \
	  --def $(3)/13_final.def $(if $(5),--macro-lef $(5)) --work $(3)/fill/kit --out $(3)/fill/kit_fill.gds

$(1)-fill: $(1)-fill-metal $(1)-fill-kit
	@$(STAGE) $(3)/14_filled.gds $(3)/13_final.gds $(3)/13_final.def $(3)/fill/metal_fill.txt \
	  $(3)/fill/kit_fill.gds flow/stages/fill_gds.py $(5) -- \
	  $(STREAM_PYTHON) flow/stages/fill_gds.py merge --level $(2) --gds $(3)/13_final.gds \
	  --def $(3)/13_final.def $(if $(5),--macro-lef $(5)) --kit $(3)/fill/kit_fill.gds \
	  --metal $(3)/fill/metal_fill.txt --out $(3)/14_filled.gds

endef

$(eval $(call level_fill,part,part,build/part,build/part/views/ceu_part.lef,))
$(eval $(call level_fill,top,top,build/top,,build/part/views/ceu_part.lef))

# ================================================================
# Both levels to GDS
# ================================================================

layout: part-final top-final part-fill top-fill

# ================================================================
# Floorplan check on the routed levels
# ================================================================

# Released levels by default; the ECO points the top at its own DEF.
FLOORPLAN_PART_DEF ?= build/part/13_final.def
FLOORPLAN_TOP_DEF  ?= build/top/13_final.def

floorplan-routed: part-final-db top-final-db
	python3 scripts/floorplan_check.py --level part --def $(FLOORPLAN_PART_DEF) --placed routed \
	  --plan flow/part/plan.tcl --layers $(TECH_DIR)/layers.tcl --outline build/part/reports/1_outline.rpt
	python3 scripts/floorplan_check.py --level top --def $(FLOORPLAN_TOP_DEF) --placed routed \
	  --plan flow/top/plan.tcl --layers $(TECH_DIR)/layers.tcl

# ================================================================
# Spare cells of the routed levels
# ================================================================

SPARE_DIR = build/spares

# Each level's spares, as the spare stage made them, must all be in its
# routed DEF with their masters; the lists go to SPARE_DIR.
spare-list: part-final-db top-final-db
	@mkdir -p $(SPARE_DIR)
	@status=0; \
	for level in part top; do \
	  python3 scripts/spare_list.py --level $$level --def build/$$level/13_final.def \
	    --inserted build/$$level/spare_cells.txt --out $(SPARE_DIR)/$$level.txt || status=1; \
	done; exit $$status

# ================================================================
# Cells added after synthesis, by cause
# ================================================================

cell-causes: part-final-db top-final-db
	@mkdir -p build/checks
	@for level in part top; do \
	  for stage in 1_floorplan 13_final; do \
	    CELL_DB=build/$$level/$$stage.odb CELL_LIST=build/checks/$$level.$$stage.cells \
	      $(call route,$$level,scripts/cell_list.tcl) > build/checks/$$level.$$stage.cells.log 2>&1 || \
	      { echo "cell-causes: FAIL, cannot list $$level $$stage"; exit 1; }; \
	  done; \
	  python3 scripts/cell_causes.py --level $$level --synth build/checks/$$level.1_floorplan.cells \
	    --final build/checks/$$level.13_final.cells | tee build/checks/cell_causes_$$level.rpt || exit 1; \
	done

# ================================================================
# Floorplan check on a bad input
# ================================================================

# The committed case breaks a halo, a pin side and an orientation, and
# its outline report carries the growth of layout L12; the check must fail
# on each.
floorplan-check-fails: tech
	@if python3 scripts/floorplan_check.py --level part \
	    --def tests/cases/floorplan_check/bad_part.def \
	    --plan flow/part/plan.tcl --layers $(TECH_DIR)/layers.tcl; then \
	  echo "floorplan-check-fails: the check passed a bad floorplan"; exit 1; \
	else \
	  echo "floorplan-check-fails: the check failed as it should"; \
	fi
	@if python3 scripts/floorplan_check.py --level part \
	    --def tests/cases/floorplan_check/bad_part.def --outline tests/cases/floorplan_check/old_outline.rpt \
	    --plan flow/part/plan.tcl --layers $(TECH_DIR)/layers.tcl | grep "MISS outline sized with growth" > /dev/null; then \
	  echo "floorplan-check-fails: the outline sized on the old growth failed as it should"; \
	else \
	  echo "floorplan-check-fails: the check passed an outline sized on the old growth"; exit 1; \
	fi

# ================================================================
# GDS merge check on a bad input
# ================================================================

# The top merged without the partition's layout leaves a macro with no
# GDS; the merge must fail on it.
stream-check-fails: top-final-db
	@if $(STREAM_PYTHON) flow/stages/stream_gds.py --tech $(PLATFORM_DIR)/sg13g2.lyt \
	    --def build/top/13_final.def $(foreach lef,$(TOP_STREAM_LEF),--lef $(lef)) \
	    $(foreach gds,$(filter-out $(PART_FILLED_GDS),$(TOP_STREAM_GDS)),--gds $(gds)) \
	    --out build/top/stream_check.gds; then \
	  echo "stream-check-fails: the merge passed without the partition's layout"; exit 1; \
	else \
	  echo "stream-check-fails: the merge failed as it should"; \
	fi

# ================================================================
# Continuous integration: the partition through global placement
# ================================================================

CI_DIR            = build/flow_ci/part
CI_EQUIV          = build/flow_ci/equiv
PART_PLACED_DEF   = $(CI_DIR)/5_scan_stitch.def
TOP_SYNTH_NETLIST = build/top/synth/synth.v

$(eval $(call level_stages,ci-part,part,$(CI_DIR),ceu_part,$(PART_RTL),,$(PART_MACROS),))

ci-flow-checks: ci-part-scan-stitch
	FLOW_DIR=$(CI_DIR) $(call route,part,flow/stages/ci_checks.tcl)

ci-flow-equiv: ci-part-scan-stitch
	rm -rf $(CI_EQUIV)
	mkdir -p $(CI_EQUIV)/in
	cp -r $(CI_DIR)/synth/stages $(CI_EQUIV)/in/stages
	FLOW_DIR=$(CI_DIR) EQUIV_NETLIST=$(CI_EQUIV)/in/net.v $(call route,part,flow/stages/equiv_netlist.tcl)
	$(call equiv_reference,ceu_part,$(PART_RTL),$(PART_MACROS),$(CI_EQUIV))
	$(call equiv_job,ceu_part,core_clk,$(PART_MACROS),$(CI_EQUIV))
	$(call equiv_check,"$$(realpath $(CI_EQUIV))")

# ================================================================
# Equivalence of the stitched top, clock gates included
# ================================================================

# The partitions are boxes, compared at their pins, and every clock is
# listed. The bad case opens the first clock gate for good in a copy of
# the netlist, so its registers load in every cycle, and must not prove.
TOP_EQUIV         = build/equiv/top
TOP_EQUIV_BAD     = build/equiv/top_bad

top-equiv: top-scan-stitch
	@rm -rf $(TOP_EQUIV) && mkdir -p $(TOP_EQUIV)/in
	@cp -r build/top/synth/stages $(TOP_EQUIV)/in/stages
	@FLOW_DIR=build/top EQUIV_NETLIST=$(TOP_EQUIV)/in/net.v \
	  $(call route,top,flow/stages/equiv_netlist.tcl) > $(TOP_EQUIV)/netlist.log 2>&1 || \
	  { echo "top-equiv: FAIL, cannot run: no netlist from build/top/5_scan_stitch.odb"; exit 1; }
	@$(call equiv_reference,ceu_top,$(TOP_RTL),$(TOP_MACROS),$(TOP_EQUIV)) > $(TOP_EQUIV)/reference.log 2>&1 || \
	  { echo "top-equiv: FAIL, cannot run: no reference from the RTL"; exit 1; }
	@$(call equiv_job,ceu_top,core_clk tbus_clk reg_clk,$(TOP_MACROS),$(TOP_EQUIV))
	@($(call equiv_check,"$$(realpath $(TOP_EQUIV))")) > $(TOP_EQUIV)/check.out 2>&1 || \
	  { echo "top-equiv: FAIL, the top is not proved equal to its RTL (see $(TOP_EQUIV)/check.out)"; exit 1; }
	@echo "top-equiv: PASS, the stitched top is proved equal to its RTL"

top-equiv-fails: top-equiv
	@rm -rf $(TOP_EQUIV_BAD) && mkdir -p $(TOP_EQUIV_BAD)
	@cp -r $(TOP_EQUIV)/in $(TOP_EQUIV)/job.yaml $(TOP_EQUIV_BAD)/
	@awk '!opened && /sg13g2_slgcp_1/ && /\.GATE\(/ { opened = sub(/\.GATE\([^)]*\)/, ".GATE(1\047b1)") } { print }' \
	  $(TOP_EQUIV)/in/net.v > $(TOP_EQUIV_BAD)/in/net.v
	@if cmp -s $(TOP_EQUIV)/in/net.v $(TOP_EQUIV_BAD)/in/net.v; then \
	  echo "top-equiv-fails: FAIL, no clock gate found to open"; exit 1; \
	fi
	@if ($(call equiv_check,"$$(realpath $(TOP_EQUIV_BAD))")) > $(TOP_EQUIV_BAD)/check.out 2>&1; then \
	  echo "top-equiv-fails: FAIL, the proof passed a netlist with a gate held open"; exit 1; \
	elif ! grep -q "$(EQUIV_DIFFERENT)" $(TOP_EQUIV_BAD)/check.out; then \
	  echo "top-equiv-fails: FAIL, the bad case ended without a difference"; exit 1; \
	fi
	@echo "top-equiv-fails: PASS, a gate held open is told apart from the RTL"

$(PART_PLACED_DEF): ci-part-scan-stitch
$(TOP_SYNTH_NETLIST): top-synth

ci-spare-check: ci-part-scan-stitch
	python3 scripts/spare_list.py --level part --def $(PART_PLACED_DEF) --inserted $(CI_DIR)/spare_cells.txt

# The placed partition without one spare gate; the check must fail on it.
spare-check-fails: $(PART_PLACED_DEF)
	@mkdir -p $(SPARE_DIR)
	@sed '0,/^ *- spare_00_nand2_0 /{//d}' $(PART_PLACED_DEF) > $(SPARE_DIR)/bad_part.def
	@if cmp -s $(PART_PLACED_DEF) $(SPARE_DIR)/bad_part.def; then \
	  echo "spare-check-fails: FAIL, no spare was taken out of the bad input"; exit 1; \
	fi
	@if python3 scripts/spare_list.py --level part --def $(SPARE_DIR)/bad_part.def \
	    --inserted $(CI_DIR)/spare_cells.txt > $(SPARE_DIR)/bad_part.log; then \
	  echo "spare-check-fails: FAIL, the check passed a layout without spare_00_nand2_0"; exit 1; \
	fi
	@if grep -q "MISS spare_00_nand2_0 (sg13g2_nand2_1) is missing" $(SPARE_DIR)/bad_part.log; then \
	  echo "spare-check-fails: the check failed as it should"; \
	else \
	  echo "spare-check-fails: FAIL, the check failed without naming the missing spare"; exit 1; \
	fi

ci-flow: tech-check ci-flow-checks ci-part-check ci-spare-check ci-flow-equiv
	@echo "ci-flow: partition placed, checked and proved equal to its RTL"
