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

.PHONY: ir-trace ir-trace-edges ir-trace-fails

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
