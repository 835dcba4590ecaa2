# continuous integration of release 4.0
include tools/long_checks.mk

ci-function-long: long-source $(LONG_MACRO_VIEWS)
	signoff run signoff/shiraz_awg_long.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/ci-function-long \
	  -j $(SIGNOFF_JOBS)

ci-early-long: $(LONG_FLOW)/3_4_detail.odb $(LONG_MACRO_VIEWS)
	signoff run $(LONG_TOML) --early $(LONG_FLOW)/3_4_detail.def --out $(CI_OUT)/ci-early-long \
	  -j $(SIGNOFF_JOBS)

ci-long: ci-function-long long-model-test long-cases long-two-kinds long-fetch-assertion $(LONG_FLOW)/3_4_detail.odb long-flow-gate \
  long-equivalence ci-early-long long-check-floorplan-placed

.PHONY: ci-function-long ci-early-long ci-long

# landing gate and floorplan targets on the placed design of the level, whose banks are flipped in
# y and whose spare flip-flops have their clocks tied
LONG_GATE_LOGS := $(LONG_FLOW)/gate
LONG_PLACED_DEF := $(LONG_FLOW)/3_4_detail.def
long_gate_env = $(long_env) export GATE_ORIENTATIONS="R0 MY R180 MX" GATE_SPARE_FLOPS="$(LONG_SPARE_FLOPS)";

long-flow-gate: $(LONG_FLOW)/3_4_detail.odb
	@mkdir -p $(LONG_GATE_LOGS)
	@$(long_gate_env) $(call flow_gate,$(LONG_PLACED_DEF),$(LONG_SDC),func,$(LONG_GATE_LOGS)/func.log)
	@$(long_gate_env) $(call flow_gate,$(LONG_PLACED_DEF),$(LONG_SHIFT_SDC),names,$(LONG_GATE_LOGS)/shift.log)

# an unconstrained DAC bus, a name that matches nothing, a bank turned east and the spare flip-flops
# left unnamed must each fail
long-flow-gate-fail: $(LONG_FLOW)/3_4_detail.odb
	@mkdir -p $(LONG_GATE_LOGS)/bad
	@sed -e '1s|.*|set constraints_dir [file normalize $(LONG_SOURCE)/constraints]|' -e '/dac_\*/d' \
	  $(LONG_SDC) > $(LONG_GATE_LOGS)/bad/no_dac_delay.sdc
	@! ( $(long_gate_env) $(call flow_gate,$(LONG_PLACED_DEF),$(LONG_GATE_LOGS)/bad/no_dac_delay.sdc,func,$(LONG_GATE_LOGS)/bad/unconstrained.log) )
	@! ( $(long_gate_env) $(call flow_gate,$(LONG_PLACED_DEF),tests/cases/gate_unmatched_name.sdc,func,$(LONG_GATE_LOGS)/bad/unmatched.log) )
	@awk '/^COMPONENTS/ {inside = 1} inside && /u_bank0.u_macro/ {sub(/ [NSF]+ ;/, " E ;")} {print}' \
	  $(LONG_PLACED_DEF) > $(LONG_GATE_LOGS)/bad/turned_bank.def
	@! cmp -s $(LONG_PLACED_DEF) $(LONG_GATE_LOGS)/bad/turned_bank.def || \
	  { echo "$(LONG_GATE_LOGS)/bad/turned_bank.def: the bank was not turned"; exit 1; }
	@! ( $(long_gate_env) $(call flow_gate,$(LONG_GATE_LOGS)/bad/turned_bank.def,$(LONG_SDC),names,$(LONG_GATE_LOGS)/bad/macro.log) )
	@! ( $(long_gate_env) export GATE_SPARE_FLOPS="spare_none_*"; \
	  $(call flow_gate,$(LONG_PLACED_DEF),$(LONG_SDC),func,$(LONG_GATE_LOGS)/bad/spares_unnamed.log) )
	@echo "flow gate failed on every damaged input"

long-check-floorplan-placed: $(LONG_CHECKS)/synthesized_area.txt $(LONG_FLOW)/3_4_detail.odb
	@$(call long_floorplan_check,$(LONG_PLACED_DEF)) > $(LONG_CHECKS)/floorplan_placed.log 2>&1; status=$$?; \
	$(call show_results,$(LONG_CHECKS)/floorplan_placed.log); exit $$status

long-check-floorplan-placed: private HIERARCHY_SOURCES = $(LONG_RTL_SOURCES)

.PHONY: long-flow-gate long-flow-gate-fail long-check-floorplan-placed
