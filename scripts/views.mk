# ----------------------------------------------------------------
# views.mk  hand-off views of both levels and their read-back
# ----------------------------------------------------------------

VIEWS_DIR         ?= build/views
VIEWS_THREADS      = 3

# Routed top, and the fill stage of each level, which writes the GDS
# with fill; the ECO points these at its own stages.
VIEWS_TOP_BUILD   ?= build/top
PART_FILLED_GDS   ?= build/part/14_filled.gds
TOP_FILLED_GDS    ?= $(VIEWS_TOP_BUILD)/14_filled.gds
PART_FILL_TARGET  ?= part-fill
TOP_FILL_TARGET   ?= top-fill

# Extraction and the read-back's timing run in the open timer that
# sign-off runs; the router writes the other views.
VIEWS_TIMER_RUN   ?= openroad -no_splash -threads $(VIEWS_THREADS) -exit

# Extraction corner of each library corner, as in the flow (flow.mk)
VIEWS_CORNERS      = $(foreach corner,slow typ fast,$(corner):$(RC_$(corner)))

.PHONY: views views-part views-top views-part-abstract views-top-abstract

# ================================================================
# Views of one level
# ================================================================

# $(call level_views,LEVEL,TOP,FILLED_GDS,FILL_TARGET,PART_LEF,DIR)
define level_views

.PHONY: views-$(1) views-$(1)-parasitics views-$(1)-netlist views-$(1)-sdc views-$(1)-gds

views-$(1)-parasitics: $(1)-final-db $(if $(5),part-views)
	@$(STAGE) $(VIEWS_DIR)/$(2)/$(2)_nom.spef $(6)/13_final.def $(5) flow/stages/views_parasitics.tcl -- \
	  env FLOW_LEVEL=$(1) VIEWS_DEF=$(6)/13_final.def VIEWS_PART_LEF=$(5) \
	  VIEWS_SPEF=$(VIEWS_DIR)/$(2)/$(2)_nom.spef $(VIEWS_TIMER_RUN) flow/stages/views_parasitics.tcl
	@$(foreach rc,max min,$(STAGE) $(VIEWS_DIR)/$(2)/$(2)_$(rc).spef $(VIEWS_DIR)/$(2)/$(2)_nom.spef $(SCALE_SPEF) -- \
	  $(call scale_spef,$(VIEWS_DIR)/$(2)/$(2)_nom.spef,$(VIEWS_DIR)/$(2)/$(2)_$(rc).spef,$(rc)) &&) true

views-$(1)-netlist: $(1)-final-db
	@FLOW_DIR=$(6) $(STAGE) $(VIEWS_DIR)/$(2)/$(2).v $(6)/13_final.odb $(FLOW_COMMON) flow/stages/views_netlist.tcl -- \
	  env VIEWS_DIR=$(VIEWS_DIR)/$(2) $(call route,$(1),flow/stages/views_netlist.tcl)

views-$(1)-sdc: views-$(1)-parasitics
	@for mode in func shift; do \
	  FLOW_DIR=$(6) $(STAGE) $(VIEWS_DIR)/$(2)/$(2)_$$$$mode.sdc $(6)/13_final.odb $(VIEWS_DIR)/$(2)/$(2)_max.spef \
	    $(VIEWS_DIR)/$(2)/$(2)_nom.spef $(VIEWS_DIR)/$(2)/$(2)_min.spef $(FLOW_COMMON) flow/stages/views_sdc.tcl \
	    constraints/$(2).sdc $(if $(5),$(PART_VIEWS)) -- \
	    env VIEWS_DIR=$(VIEWS_DIR)/$(2) FLOW_MODE=$$$$mode $(call route,$(1),flow/stages/views_sdc.tcl) || exit 1; \
	done

views-$(1)-gds: $(4)
	@test -f $(3) || { echo "views: FAIL, no GDS with fill at $(3), which make $(4) writes"; exit 1; }
	@mkdir -p $(VIEWS_DIR)/$(2)
	cp $(3) $(VIEWS_DIR)/$(2)/$(2).gds

views-$(1)-netlist views-$(1)-sdc: private TOOL_THREADS = $(VIEWS_THREADS)

views-$(1): views-$(1)-parasitics views-$(1)-netlist views-$(1)-sdc views-$(1)-gds

endef

$(eval $(call level_views,part,ceu_part,$(PART_FILLED_GDS),$(PART_FILL_TARGET),,build/part))
$(eval $(call level_views,top,ceu_top,$(TOP_FILLED_GDS),$(TOP_FILL_TARGET),build/part/views/ceu_part.lef,$(VIEWS_TOP_BUILD)))

# ================================================================
# Partition: abstract and timing views from the flow
# ================================================================

views-part: views-part-abstract

views-part-abstract: part-views
	@mkdir -p $(VIEWS_DIR)/ceu_part
	cp build/part/views/ceu_part.lef build/part/views/ceu_part_slow.lib build/part/views/ceu_part_typ.lib \
	  build/part/views/ceu_part_fast.lib $(VIEWS_DIR)/ceu_part/

# ================================================================
# Top: abstract and timing views, one corner to a session
# ================================================================

views-top: views-top-abstract

views-top-abstract: views-top-parasitics part-views
	@for pair in $(VIEWS_CORNERS); do \
	  corner=$${pair%%:*}; rc=$${pair##*:}; \
	  FLOW_DIR=$(VIEWS_TOP_BUILD) $(STAGE) $(VIEWS_DIR)/ceu_top/ceu_top_$$corner.lib $(VIEWS_TOP_BUILD)/13_final.odb \
	    $(VIEWS_DIR)/ceu_top/ceu_top_$$rc.spef $(FLOW_COMMON) flow/stages/top_views.tcl constraints/ceu_top.sdc \
	    $(PART_VIEWS) -- \
	    env VIEWS_DIR=$(VIEWS_DIR)/ceu_top FLOW_CORNER=$$corner $(call route,top,flow/stages/top_views.tcl) || exit 1; \
	done

views-top-abstract: private TOOL_THREADS = $(VIEWS_THREADS)

# ================================================================
# Both levels
# ================================================================

views: views-part views-top
	@echo "views: hand-off views in $(VIEWS_DIR)"
	@cd $(VIEWS_DIR) && find ceu_part ceu_top -maxdepth 1 -type f ! -name '.*' -printf '%-28p %12s bytes\n' | sort

# ================================================================
# Read-back of the views
# ================================================================

VIEWS_CHECK_DIR       ?= build/views_check
VIEWS_SIGNOFF_ceu_part ?= build/signoff/ceu_part/report.json
VIEWS_SIGNOFF_ceu_top  ?= build/signoff/ceu_top/report.json
VIEWS_DEF_ceu_part     ?= build/part/13_final.def
VIEWS_DEF_ceu_top      ?= $(VIEWS_TOP_BUILD)/13_final.def

# 1% of the core clock period of the specification
VIEWS_BAND             = 0.087

# A session that stops early leaves an Error line in its log, which the
# judge reads as a failed read.
# $(call views_session,RUN,SCRIPT,NAME,SETTINGS)
views_session = { env VIEWS_DIR=$(VIEWS_DIR) VIEWS_THREADS=$(VIEWS_THREADS) VIEWS_TOP_DEF=$(VIEWS_DEF_ceu_top) \
	VIEWS_SUMMARY=$(VIEWS_CHECK_DIR)/$(3).txt $(4) $(1) $(2) > $(VIEWS_CHECK_DIR)/$(3).log 2>&1 || \
	echo "Error: the session exited with $$?" >> $(VIEWS_CHECK_DIR)/$(3).log; }

# The placer is the router, by the command line of tools.mk.
VIEWS_PLACER_RUN = $(call route,top,)

.PHONY: views-check views-check-fails

views-check: private TOOL_THREADS = $(VIEWS_THREADS)
views-check:
	@rm -rf $(VIEWS_CHECK_DIR) && mkdir -p $(VIEWS_CHECK_DIR)
	@$(foreach design,ceu_part ceu_top, \
	  python3 scripts/views_check.py wrapper --netlist $(VIEWS_DIR)/$(design)/$(design).v --design $(design) \
	    --out $(VIEWS_CHECK_DIR)/wrapper_$(design).v > $(VIEWS_CHECK_DIR)/wrapper_$(design).log 2>&1; \
	  $(foreach task,read supplies, \
	    $(call views_session,$(VIEWS_PLACER_RUN),scripts/views_read.tcl,$(task)_$(design), \
	      VIEWS_DESIGN=$(design) VIEWS_TASK=$(task) VIEWS_WRAPPER=$(VIEWS_CHECK_DIR)/wrapper_$(design).v);) \
	  $(foreach corner,slow typ fast, \
	    $(call views_session,$(VIEWS_TIMER_RUN),scripts/views_liberty.tcl,liberty_$(design)_$(corner), \
	      VIEWS_DESIGN=$(design) VIEWS_CORNER=$(corner) VIEWS_WRAPPER=$(VIEWS_CHECK_DIR)/wrapper_$(design).v); \
	    $(foreach mode,func shift, \
	      $(call views_session,$(VIEWS_TIMER_RUN),scripts/views_timing.tcl,timing_$(design)_$(mode)_$(corner), \
	        VIEWS_DESIGN=$(design) VIEWS_CORNER=$(corner) VIEWS_MODE=$(mode));)))
	@python3 scripts/views_check.py judge --views $(VIEWS_DIR) --check $(VIEWS_CHECK_DIR) --band $(VIEWS_BAND) \
	  $(foreach design,ceu_part ceu_top,--design $(design) $(VIEWS_SIGNOFF_$(design)) $(VIEWS_DEF_$(design)))

# ================================================================
# Read-back of a broken view
# ================================================================

# Sub-makes read the same files as this one.
VIEWS_MAKE          := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
VIEWS_BROKEN_DIR     = build/views_broken

# The broken set links every good view but the partition's max-corner
# SPEF, which loses its first loaded net. The read-back must fail on it,
# and for the missing parasitics alone.
views-check-fails:
	@rm -rf $(VIEWS_BROKEN_DIR) && mkdir -p $(VIEWS_BROKEN_DIR)/ceu_part $(VIEWS_BROKEN_DIR)/ceu_top
	@for file in $(VIEWS_DIR)/ceu_part/ceu_part* $(VIEWS_DIR)/ceu_top/ceu_top*; do \
	  ln -s $$(realpath $$file) $(VIEWS_BROKEN_DIR)/$$(basename $$(dirname $$file))/ || exit 1; \
	done
	@rm $(VIEWS_BROKEN_DIR)/ceu_part/ceu_part_max.spef
	@python3 scripts/views_check.py break-spef --spef $(VIEWS_DIR)/ceu_part/ceu_part_max.spef \
	  --out $(VIEWS_BROKEN_DIR)/ceu_part/ceu_part_max.spef
	@if $(VIEWS_MAKE) views-check VIEWS_DIR=$(VIEWS_BROKEN_DIR) VIEWS_CHECK_DIR=$(VIEWS_BROKEN_DIR)/check \
	    > $(VIEWS_BROKEN_DIR)/views_check.out 2>&1; then \
	  echo "views-check-fails: FAIL, the read-back passed a SPEF without one of its nets"; exit 1; \
	elif ! grep -q "loaded nets without parasitics" $(VIEWS_BROKEN_DIR)/views_check.out || \
	    grep "views-check: FAIL\|^  " $(VIEWS_BROKEN_DIR)/views_check.out | grep -qv "loaded nets without parasitics"; then \
	  echo "views-check-fails: FAIL, the read-back failed for another reason"; \
	  grep "views-check: FAIL\|^  " $(VIEWS_BROKEN_DIR)/views_check.out; exit 1; \
	else \
	  echo "views-check-fails: the read-back failed as it should"; \
	  grep "views-check: FAIL\|^  " $(VIEWS_BROKEN_DIR)/views_check.out; \
	fi

# ================================================================
# Top supply pins against the layout, and the feed points
# ================================================================

SUPPLY_DIR       ?= build/supply
SUPPLY_LEF       ?= $(VIEWS_DIR)/ceu_top/ceu_top.lef
SUPPLY_DEF       ?= $(VIEWS_DEF_ceu_top)
SUPPLY_GDS       ?= $(TOP_FILLED_GDS)
SUPPLY_MAP        = $(PLATFORM_DIR)/sg13g2.map
SUPPLY_SOURCES   ?= signoff/ceu_top_power.toml
SUPPLY_SCRIPT     = python3 scripts/supply_pins.py
SUPPLY_MAKE      := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: views-supply-check supply-sources supply-sources-check supply-sources-commit views-supply-check-fails

# The LEF's supply pins must lie on their rail's metal in the routed DEF
# and the GDS, at the ends of the straps, and every strap end must have
# one. The committed feed points of sign-off must be those of the LEF.
# Both parts run, and the target fails if either does.
views-supply-check:
	@mkdir -p $(SUPPLY_DIR)
	@status=0; \
	$(SUPPLY_SCRIPT) check --lef $(SUPPLY_LEF) --def $(SUPPLY_DEF) --gds $(SUPPLY_GDS) --map $(SUPPLY_MAP) \
	  --report $(SUPPLY_DIR)/supply_pins.rpt || status=1; \
	$(SUPPLY_MAKE) supply-sources-check SUPPLY_LEF=$(SUPPLY_LEF) SUPPLY_DIR=$(SUPPLY_DIR) \
	  SUPPLY_SOURCES=$(SUPPLY_SOURCES) || status=1; \
	exit $$status

supply-sources:
	@mkdir -p $(SUPPLY_DIR)
	@$(SUPPLY_SCRIPT) sources --lef $(SUPPLY_LEF) --out $(SUPPLY_DIR)/$(notdir $(SUPPLY_SOURCES))

supply-sources-check: supply-sources
	@if cmp -s $(SUPPLY_DIR)/$(notdir $(SUPPLY_SOURCES)) $(SUPPLY_SOURCES); then \
	  echo "supply-sources-check: PASS, $(SUPPLY_SOURCES) equals the feed points of $(SUPPLY_LEF)"; \
	else \
	  echo "supply-sources-check: FAIL, $(SUPPLY_SOURCES) differs from the feed points of $(SUPPLY_LEF)" \
	    "(make supply-sources-commit after a new layout)"; \
	  diff $(SUPPLY_SOURCES) $(SUPPLY_DIR)/$(notdir $(SUPPLY_SOURCES)) | head -8; exit 1; \
	fi

supply-sources-commit: supply-sources
	cp $(SUPPLY_DIR)/$(notdir $(SUPPLY_SOURCES)) $(SUPPLY_SOURCES)

# Each bad input must fail for its own reason: a pin shape moved off its
# strap, a strap end without its pin, the feed points of release 1.1's
# outline and a missing LEF.
# $(call supply_case,NAME,VERDICT,COMMAND)
define supply_case
	@if $(3) > $(SUPPLY_DIR)/cases/$(1).out 2>&1; then \
	  echo "views-supply-check-fails: FAIL, $(1) passed"; exit 1; \
	elif ! grep -q "$(2)" $(SUPPLY_DIR)/cases/$(1).out; then \
	  echo "views-supply-check-fails: FAIL, $(1) failed without '$(2)'"; head -5 $(SUPPLY_DIR)/cases/$(1).out; exit 1; \
	else \
	  printf '%-18s %s\n' "$(1)" "$$(grep -m1 "$(2)" $(SUPPLY_DIR)/cases/$(1).out | cut -c1-110)"; \
	fi
endef

views-supply-check-fails:
	@rm -rf $(SUPPLY_DIR)/cases && mkdir -p $(SUPPLY_DIR)/cases
	@$(SUPPLY_SCRIPT) break --lef $(SUPPLY_LEF) --case shift --out $(SUPPLY_DIR)/cases/pin_off_strap.lef
	@$(SUPPLY_SCRIPT) break --lef $(SUPPLY_LEF) --case drop --out $(SUPPLY_DIR)/cases/pin_dropped.lef
	$(call supply_case,pin-off-strap,has no TopMetal2 metal,\
	  $(SUPPLY_MAKE) views-supply-check SUPPLY_LEF=$(SUPPLY_DIR)/cases/pin_off_strap.lef SUPPLY_DIR=$(SUPPLY_DIR)/cases/off)
	$(call supply_case,pin-dropped,has no pin at its,\
	  $(SUPPLY_MAKE) views-supply-check SUPPLY_LEF=$(SUPPLY_DIR)/cases/pin_dropped.lef SUPPLY_DIR=$(SUPPLY_DIR)/cases/dropped)
	$(call supply_case,sources-of-r27,supply-sources-check: FAIL,\
	  $(SUPPLY_MAKE) views-supply-check SUPPLY_SOURCES=tests/cases/supply_pins/sources_r27.toml \
	  SUPPLY_DIR=$(SUPPLY_DIR)/cases/r27)
	$(call supply_case,lef-missing,FAIL. cannot run,\
	  $(SUPPLY_MAKE) views-supply-check SUPPLY_LEF=$(SUPPLY_DIR)/cases/missing.lef SUPPLY_DIR=$(SUPPLY_DIR)/cases/missing)
	@echo "views-supply-check-fails: PASS, the check fails on each bad input"
