# landing gate on the placed design, in both modes
GATE_DEF ?= $(BUILD)/3_4_detail.def
GATE_LOGS := $(BUILD)/gate
UNMATCHED := '\[WARNING STA-[0-9]+\] .*(not found|no valid objects)'

# $(1) DEF, $(2) SDC, $(3) mode, $(4) log
define flow_gate
GATE_DEF=$(1) SDC=$(2) GATE_MODE=$(3) openroad -no_splash -exit checks/flow_gate.tcl > $(4) 2>&1; \
status=$$?; grep -E '^[A-Za-z_]+ +(PASS|FAIL)' $(4); \
if grep -E $(UNMATCHED) $(4); then echo "constraints name objects that do not exist"; status=1; fi; \
test $$status -eq 0
endef

flow-gate: $(GATE_DEF)
	@mkdir -p $(GATE_LOGS)
	@$(call flow_gate,$(GATE_DEF),constraints/shiraz_awg_func.sdc,func,$(GATE_LOGS)/func.log)
	@$(call flow_gate,$(GATE_DEF),constraints/shiraz_awg_shift.sdc,names,$(GATE_LOGS)/shift.log)

# each damaged input must fail the gate
flow-gate-fail: $(GATE_DEF)
	@mkdir -p $(GATE_LOGS)/bad
	@sed -e '1s|.*|set constraints_dir [file normalize constraints]|' -e '/dac_\*/d' \
	  constraints/shiraz_awg_func.sdc > $(GATE_LOGS)/bad/no_dac_delay.sdc
	@! ( $(call flow_gate,$(GATE_DEF),$(GATE_LOGS)/bad/no_dac_delay.sdc,func,$(GATE_LOGS)/bad/unconstrained.log) )
	@! ( $(call flow_gate,$(GATE_DEF),tests/cases/gate_unmatched_name.sdc,func,$(GATE_LOGS)/bad/unmatched.log) )
	@awk '/^COMPONENTS/ {inside = 1} inside && /u_bank0.u_macro/ {sub(/ N ;/, " E ;"); sub(/ FN ;/, " E ;")} {print}' \
	  $(GATE_DEF) > $(GATE_LOGS)/bad/turned_bank.def
	@! ( $(call flow_gate,$(GATE_LOGS)/bad/turned_bank.def,constraints/shiraz_awg_func.sdc,names,$(GATE_LOGS)/bad/macro.log) )
	@echo "flow gate failed on every damaged input"

.PHONY: flow-gate flow-gate-fail
