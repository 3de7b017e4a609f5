# ----------------------------------------------------------------
# ir_trace.mk  the top's static drop along its supply straps
# ----------------------------------------------------------------

IR_TRACE_DIR       = build/ir_trace
IR_TRACE_SIGNOFF  ?= build/signoff/ceu_top
IR_TRACE_DEF      ?= build/top/13_final.def
IR_TRACE_PART_LEF ?= build/part/views/ceu_part.lef
IR_TRACE_TECH_LEF  = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
IR_TRACE_THREADS   = 4

# Supply of the typical corner, at which sign-off's power check runs
IR_SUPPLY_VOLTS    = 1.20

# $(call ir_trace,DEF) followed by a subcommand
ir_trace = python3 scripts/ir_trace.py --top-def $(1) --part-lef $(IR_TRACE_PART_LEF)

# $(call ir_report,DEF,SIGNOFF_DIRS,REPORT)
ir_report = $(call ir_trace,$(1)) report --tech-lef $(IR_TRACE_TECH_LEF) --supply-volts $(IR_SUPPLY_VOLTS) \
	$(foreach dir,$(2),--signoff $(dir)) --out $(3)

.PHONY: ir-trace ir-trace-edges ir-trace-lanes ir-trace-fails

# ================================================================
# Drop of the sign-off run, traced
# ================================================================

ir-trace:
	@mkdir -p $(IR_TRACE_DIR)
	@$(call ir_report,$(IR_TRACE_DEF),$(IR_TRACE_SIGNOFF),$(IR_TRACE_DIR)/ir_trace.rpt)

# ================================================================
# Fed where the chip feeds the block
# ================================================================

# Sign-off feeds each rail over its pin shapes. These runs feed it at
# both ends of every strap that reaches the west and east edges, where
# the chip's straps meet the block's, and each takes about 2 minutes.
ir-trace-edges:
	@mkdir -p $(IR_TRACE_DIR)
	@$(call ir_trace,$(IR_TRACE_DEF)) sources --config signoff/ceu_top.toml --out $(IR_TRACE_DIR)/ceu_top_edges.toml
	-@signoff run $(IR_TRACE_DIR)/ceu_top_edges.toml --only ir -j $(IR_TRACE_THREADS) --out $(IR_TRACE_DIR)/edges \
	  > $(IR_TRACE_DIR)/edges.log 2>&1
	@grep -A3 '^[A-Z]* *ir ' $(IR_TRACE_DIR)/edges.log
	@$(call ir_report,$(IR_TRACE_DEF),$(IR_TRACE_DIR)/edges,$(IR_TRACE_DIR)/edges.rpt)

# The same on a copy of the routed DEF whose lanes are carried out to
# the edges by the proposed grid change. The DEF and the abstract are
# read as they are and never named as prerequisites, because the flow's
# rules for them would rebuild both levels.
IR_LANES_DEF = $(IR_TRACE_DIR)/13_final_lanes.def

ir-trace-lanes: private TOOL_THREADS = 1
ir-trace-lanes:
	@for input in $(IR_TRACE_DEF) $(IR_TRACE_PART_LEF); do \
	  [ -f $$input ] || { echo "ir-trace-lanes: FAIL, $$input is missing"; exit 1; }; done
	@mkdir -p $(IR_TRACE_DIR) && rm -f $(IR_LANES_DEF)
	@IR_TOP_DEF=$(IR_TRACE_DEF) IR_PART_LEF=$(IR_TRACE_PART_LEF) IR_TRIAL_DEF=$(IR_LANES_DEF) \
	  $(call route,top,scripts/ir_lane_trial.tcl) > $(IR_TRACE_DIR)/lanes_def.log 2>&1 || \
	  { echo "ir-trace-lanes: FAIL, no DEF with the lane ends"; tail -3 $(IR_TRACE_DIR)/lanes_def.log; exit 1; }
	@grep 'grid_lane_ends:' $(IR_TRACE_DIR)/lanes_def.log
	@$(call ir_trace,$(IR_LANES_DEF)) sources --config signoff/ceu_top.toml --def $(IR_LANES_DEF) \
	  --out $(IR_TRACE_DIR)/ceu_top_lanes.toml
	-@signoff run $(IR_TRACE_DIR)/ceu_top_lanes.toml --only ir -j $(IR_TRACE_THREADS) --out $(IR_TRACE_DIR)/lanes \
	  > $(IR_TRACE_DIR)/lanes.log 2>&1
	@grep -A3 '^[A-Z]* *ir ' $(IR_TRACE_DIR)/lanes.log
	@$(call ir_report,$(IR_LANES_DEF),$(IR_TRACE_DIR)/lanes,$(IR_TRACE_DIR)/lanes.rpt)

# ================================================================
# Bad inputs
# ================================================================

IR_CASE_DIR = $(IR_TRACE_DIR)/cases

# $(call ir_trace_fails,NAME,REASON)
define ir_trace_fails
	@if $(call ir_report,$(IR_TRACE_DEF),$(IR_CASE_DIR)/$(1),$(IR_CASE_DIR)/$(1).rpt) > $(IR_CASE_DIR)/$(1).out 2>&1; then \
	  echo "ir-trace-fails: FAIL, $(1) passed"; exit 1; \
	elif ! grep -q "$(2)" $(IR_CASE_DIR)/$(1).out; then \
	  echo "ir-trace-fails: FAIL, $(1) failed without '$(2)'"; head -3 $(IR_CASE_DIR)/$(1).out; exit 1; \
	else \
	  printf '%-20s %s\n' "$(1)" "$$(head -1 $(IR_CASE_DIR)/$(1).out | cut -c1-120)"; \
	fi
endef

# Copies of the sign-off folder: one without its VSS currents, one with
# a VDD voltage row cut short, and one whose report lacks the ir check.
ir-trace-fails:
	@rm -rf $(IR_CASE_DIR) && mkdir -p $(IR_CASE_DIR)/missing-csv/ir $(IR_CASE_DIR)/short-row/ir $(IR_CASE_DIR)/no-ir-check/ir
	@for case in missing-csv short-row no-ir-check; do \
	  cp $(IR_TRACE_SIGNOFF)/report.json $(IR_TRACE_SIGNOFF)/ir/V*.csv $(IR_CASE_DIR)/$$case/ || exit 1; \
	  mv $(IR_CASE_DIR)/$$case/V*.csv $(IR_CASE_DIR)/$$case/ir/; done
	@rm $(IR_CASE_DIR)/missing-csv/ir/VSS.current.csv
	@sed -i '3s/,[^,]*$$//' $(IR_CASE_DIR)/short-row/ir/VDD.voltage.csv
	@python3 -c "import json,sys; p=sys.argv[1]; r=json.load(open(p)); del r['checks']['ir']; json.dump(r,open(p,'w'))" \
	  $(IR_CASE_DIR)/no-ir-check/report.json
	$(call ir_trace_fails,missing-csv,VSS.current.csv: no such file)
	$(call ir_trace_fails,short-row,VDD.voltage.csv:3: 5 fields)
	$(call ir_trace_fails,no-ir-check,no ir check)
	@echo "ir-trace-fails: PASS, the trace fails on each bad input"
