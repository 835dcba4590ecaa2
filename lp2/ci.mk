# continuous integration of release 3.1, whose sources and function are release 3.0's
include tools/lp2.mk

ci-early-lp2: $(LP2_FLOW)/3_4_detail.odb macro-views
	signoff run $(LP2_TOML) --early $(LP2_FLOW)/3_4_detail.def --out $(CI_OUT)/ci-early-lp2 \
	  -j $(SIGNOFF_JOBS)

# landing gate on the placed design, whose spare flip-flops have their clocks tied
LP2_PLACED_DEF := $(LP2_FLOW)/3_4_detail.def
LP2_GATE_LOGS := $(LP2_CHECKS)/gate

# $(1) DEF, $(2) SDC, $(3) mode, $(4) log, $(5) spare flip-flops if not the release's
lp2_gate = export GATE_SPARE_FLOPS="$(or $(5),$(LP2_SPARE_FLOPS))"; $(call flow_gate,$(1),$(2),$(3),$(4))

# $(1) DEF, $(2) SDC, $(3) mode, $(4) log, $(5) what the log must hold, $(6) as $(5) of lp2_gate
lp2_bad_gate = ! ( $(call lp2_gate,$(1),$(2),$(3),$(4),$(6)) ) && grep -qE '$(5)' $(4) \
  || { echo "$(4): the gate did not fail on $(5)"; exit 1; }

lp2-flow-gate: $(LP2_FLOW)/3_4_detail.odb
	@mkdir -p $(LP2_GATE_LOGS)
	@$(call lp2_gate,$(LP2_PLACED_DEF),$(LP_SDC),func,$(LP2_GATE_LOGS)/func.log)
	@$(call lp2_gate,$(LP2_PLACED_DEF),$(LP_SHIFT_SDC),names,$(LP2_GATE_LOGS)/shift.log)

# An unconstrained DAC bus, a pin that is not there, a bank turned east, VDD on no cell pin and the
# spare flip-flops left unnamed must each fail.
lp2-flow-gate-fail: $(LP2_FLOW)/3_4_detail.odb
	@mkdir -p $(LP2_DAMAGED)
	@sed -e '1s|.*|set constraints_dir [file normalize $(LP_SOURCE)/constraints]|' -e '/dac_\*/d' \
	  $(LP_SDC) > $(LP2_DAMAGED)/no_dac_delay.sdc
	@! grep -q 'dac_' $(LP2_DAMAGED)/no_dac_delay.sdc || { echo "$(LP2_DAMAGED)/no_dac_delay.sdc: dac_* kept its delays"; exit 1; }
	@$(call lp2_bad_gate,$(LP2_PLACED_DEF),$(LP2_DAMAGED)/no_dac_delay.sdc,func,$(LP2_DAMAGED)/gate_unconstrained.log,^timing_setup +FAIL .*unconstrained)
	@printf '%s\n' 'source $(LP_SDC)' \
	  'set_max_delay -ignore_clock_latency 700 -from [get_ports rst_core_n] -to [get_pins u_missing_sync.stage1/D]' \
	  > $(LP2_DAMAGED)/unmatched_name.sdc
	@$(call lp2_bad_gate,$(LP2_PLACED_DEF),$(LP2_DAMAGED)/unmatched_name.sdc,func,$(LP2_DAMAGED)/gate_unmatched.log,STA-[0-9]+\] .*u_missing_sync)
	@awk '/^COMPONENTS/ { inside = 1 } inside && /u_bank0\.u_macro / { sub(/ F?N ;/, " E ;") } { print }' \
	  $(LP2_PLACED_DEF) > $(LP2_DAMAGED)/turned_bank.def
	@! cmp -s $(LP2_PLACED_DEF) $(LP2_DAMAGED)/turned_bank.def || \
	  { echo "$(LP2_DAMAGED)/turned_bank.def: the bank was not turned"; exit 1; }
	@$(call lp2_bad_gate,$(LP2_DAMAGED)/turned_bank.def,$(LP_SDC),names,$(LP2_DAMAGED)/gate_macro.log,^macros +FAIL .*u_bank0\.u_macro in R270)
	@sed '/^SPECIALNETS/,/^END SPECIALNETS/ s/^\( *- VDD .*\) ( \* VDD )/\1/' $(LP2_PLACED_DEF) > $(LP2_DAMAGED)/open_vdd.def
	@! cmp -s $(LP2_PLACED_DEF) $(LP2_DAMAGED)/open_vdd.def || \
	  { echo "$(LP2_DAMAGED)/open_vdd.def: VDD kept its cell pins"; exit 1; }
	@$(call lp2_bad_gate,$(LP2_DAMAGED)/open_vdd.def,$(LP_SDC),names,$(LP2_DAMAGED)/gate_open_vdd.log,^supply_pins +FAIL)
	@$(call lp2_bad_gate,$(LP2_PLACED_DEF),$(LP_SDC),func,$(LP2_DAMAGED)/gate_spares_unnamed.log,^timing_setup +FAIL .*spare_,spare_none_*)
	@echo "flow gate failed on every damaged input"

.PHONY: lp2-flow-gate lp2-flow-gate-fail

# floorplan and scan targets on the placed design
lp2-check-floorplan-placed lp2-check-floorplan-placed-fail: private HIERARCHY_SOURCES = $(LP_RTL_SOURCES)
lp2_synthesized_area = $$(cut -d' ' -f3-4 $(LP2_CHECKS)/synthesized_area.txt)

# The placed design has no signal wires yet, so its wire layers read not routed here and are
# judged on the final layout alone.
lp2-check-floorplan-placed: $(LP2_CHECKS)/synthesized_area.txt $(LP2_FLOW)/3_4_detail.odb
	@$(call lp2_floorplan_check,$(LP2_PLACED_DEF),$(lp2_synthesized_area),$(LP2_SPARE_FLOPS)) \
	  > $(LP2_CHECKS)/floorplan_placed.log 2>&1; status=$$?; $(call show_results,$(LP2_CHECKS)/floorplan_placed.log); exit $$status

# $(1) layout, $(2) row that must fail, $(3) log, $(4) cell and macro area, $(5) spare flip-flops if
# not the release's
lp2_bad_floorplan = $(call expect_failure,$(call lp2_floorplan_check,$(1),$(4),$(or $(5),$(LP2_SPARE_FLOPS))),$(3)); \
  grep -qE "^$(2).* FAIL$$" $(3) || { echo "$(3): no failure in the row $(2)"; exit 1; }

# the placed design one site wider, with no synthesized area, with the AXI request registers taken
# for spares, which are on chains and clocked, and with one link of a chain cut
lp2-check-floorplan-placed-fail: $(LP2_CHECKS)/synthesized_area.txt $(LP2_FLOW)/3_4_detail.odb
	@mkdir -p $(LP2_DAMAGED)
	@sed 's/^DIEAREA ( 0 0 ) ( 181062 129330 ) ;$$/DIEAREA ( 0 0 ) ( 181116 129330 ) ;/' $(LP2_PLACED_DEF) \
	  > $(LP2_DAMAGED)/placed_outline.def
	@! cmp -s $(LP2_PLACED_DEF) $(LP2_DAMAGED)/placed_outline.def || \
	  { echo "$(LP2_DAMAGED)/placed_outline.def: the outline was not widened"; exit 1; }
	@$(call lp2_bad_floorplan,$(LP2_DAMAGED)/placed_outline.def,die outline,$(LP2_DAMAGED)/placed_outline.log,$(lp2_synthesized_area))
	@$(call lp2_bad_floorplan,$(LP2_PLACED_DEF),starting utilization \(synthesis\),$(LP2_DAMAGED)/placed_no_area.log)
	@$(call lp2_bad_floorplan,$(LP2_PLACED_DEF),spare flops tied,$(LP2_DAMAGED)/placed_spares.log,$(lp2_synthesized_area),u_axi_port.request_address*)
	@python3 checks/damage_layout.py chain $(LP2_PLACED_DEF) $(LP2_DAMAGED)/placed_chain.def
	@$(call lp2_bad_floorplan,$(LP2_DAMAGED)/placed_chain.def,scan chains traced,$(LP2_DAMAGED)/placed_chain.log,$(lp2_synthesized_area))

.PHONY: lp2-check-floorplan-placed lp2-check-floorplan-placed-fail

ci-lp2: lp2-place lp2-check-netlist lp2-equivalence ci-early-lp2 lp2-flow-gate lp2-check-floorplan-placed

ci: ci-lp2

.PHONY: ci-early-lp2 ci-lp2
