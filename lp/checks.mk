# Release 3.0 is handed off as release 2.0 is, with an abstract of release 1.2's kind, and is
# judged by the checks of the releases before at 1.0 GHz, with its leaf gates in the clock report
# and a limit on its idle power of its own.
LP_CHECKS := $(LP_BUILD)/checks
LP_DAMAGED := $(LP_CHECKS)/damaged
LP_FINAL := $(LP_FLOW)/6_final
LP_SYNTH := $(LP_FLOW)/1_synth.v
LP_VIEWS := $(addprefix $(LP_HANDOFF)/$(TOP),.gds .lef .v _slow.lib _fast.lib _slow.spef _fast.spef _func.sdc _shift.sdc)

# hand-off views
$(LP_HANDOFF)/$(TOP).gds: $(LP_FINAL).gds
	@mkdir -p $(@D)
	cp $< $@

$(LP_HANDOFF)/$(TOP)_slow.spef: $(LP_FINAL).odb flow/parasitics.tcl
	@mkdir -p $(@D) $(LP_LOGS)
	PARASITICS_DEF=$(LP_FINAL).def PARASITICS_OUTPUT=$@ \
	  openroad -no_splash -no_init -threads $(HANDOFF_THREADS) -exit flow/parasitics.tcl > $(LP_LOGS)/handoff_parasitics.log 2>&1

$(LP_HANDOFF)/$(TOP)_fast.spef: $(LP_HANDOFF)/$(TOP)_slow.spef
	cp $< $@

$(LP_HANDOFF)/$(TOP).v: $(LP_FINAL).odb $(LP_SDC_FILES) flow/setup.tcl flow/handoff.tcl FORCE
	@mkdir -p $(@D) $(LP_FLOW)/netlist_views
	$(call stage,$(lp_env) VIEWS=$(LP_FLOW)/netlist_views PHYSICAL_CELLS="$(PHYSICAL_CELLS)" CORNERS="$(CORNERS)" \
	  CLOCK_TREE_BUILT=1 STAGE_INPUT=$< STEP=abstract REPORTS=$(LP_REPORTS) \
	  $(call run_pnr,flow/handoff.tcl,$(LP_LOGS)/handoff_netlist.log) && \
	  cp $(LP_FLOW)/netlist_views/$(TOP).v $@)

# one corner a session, from constraints without the driving cells of the inputs
$(LP_HANDOFF)/$(TOP)_%.lib: $(LP_FINAL).odb $(LP_HANDOFF)/$(TOP)_%.spef $(LP_SDC_FILES) flow/setup.tcl \
  flow/handoff.tcl FORCE
	@mkdir -p $(LP_HANDOFF)/model_sdc
	for file in $(LP_SOURCE)/constraints/*.sdc; do \
	  grep -v 'set_driving_cell' $$file > $(LP_HANDOFF)/model_sdc/$$(basename $$file); done
	$(call stage,VIEWS=$(LP_HANDOFF) SPEF=$(LP_HANDOFF)/$(TOP)_$*.spef CORNERS=$* CLOCK_TREE_BUILT=1 \
	  SDC=$(LP_HANDOFF)/model_sdc/$(notdir $(LP_SDC)) STAGE_INPUT=$< STEP=model REPORTS=$(LP_REPORTS) \
	  $(call run_pnr,flow/handoff.tcl,$(LP_LOGS)/handoff_$*.log))

$(LP_FLOW)/handoff_arrivals_%.tcl: $(LP_HANDOFF)/$(TOP).v $(LP_HANDOFF)/$(TOP)_%.spef $(LP_SDC_FILES) \
  flow/handoff_sdc.tcl
	@mkdir -p $(LP_LOGS)
	STEP=measure CORNER=$* NETLIST=$(LP_HANDOFF)/$(TOP).v SPEF=$(LP_HANDOFF)/$(TOP)_$*.spef SDC=$(LP_SDC) \
	  ARRIVALS=$@ $(HANDOFF_STA) flow/handoff_sdc.tcl > $(LP_LOGS)/handoff_arrivals_$*.log 2>&1

$(LP_HANDOFF)/$(TOP)_%.sdc: $(LP_SDC_FILES) flow/handoff_sdc.tcl \
  $(LP_FLOW)/handoff_arrivals_slow.tcl $(LP_FLOW)/handoff_arrivals_fast.tcl
	STEP=write MODE=$* CORNER=slow NETLIST=$(LP_HANDOFF)/$(TOP).v SDC=$(LP_SOURCE)/constraints/$(TOP)_$*.sdc OUTPUT=$@ \
	  ARRIVALS_SLOW=$(LP_FLOW)/handoff_arrivals_slow.tcl ARRIVALS_FAST=$(LP_FLOW)/handoff_arrivals_fast.tcl \
	  $(HANDOFF_STA) flow/handoff_sdc.tcl > $(LP_LOGS)/handoff_sdc_$*.log 2>&1

# abstract, its check and its chip trial, as for release 2.0
LP_ABSTRACT_VARIABLES = ABSTRACT_INPUT=$(LP_FINAL).odb ABSTRACT_OUTPUT=$(LP_HANDOFF)/$(TOP).lef \
  ABSTRACT_FOLDER=$(LP_FLOW)/abstract ABSTRACT_REFERENCE=$(ECO2_HANDOFF)/$(TOP).lef

ifneq ($(ABSTRACT_OUTPUT),$(LP_HANDOFF)/$(TOP).lef)
$(LP_HANDOFF)/$(TOP).lef: FORCE
	@$(MAKE) --no-print-directory eco2-abstract $(LP_ABSTRACT_VARIABLES)
endif

lp-handoff: $(LP_VIEWS)

lp-check-abstract lp-check-abstract-fail lp-abstract-trial lp-abstract-trial-fail: lp-%: $(LP_HANDOFF)/$(TOP).lef
	@$(MAKE) --no-print-directory eco2-$* $(LP_ABSTRACT_VARIABLES)

.PHONY: lp-handoff lp-check-abstract lp-check-abstract-fail lp-abstract-trial lp-abstract-trial-fail

# size and every pin against the release 1.2 abstract
LP_PIN_REFERENCE := $(ECO2_HANDOFF)/$(TOP).lef

lp-check-pins: $(LP_HANDOFF)/$(TOP).lef
	@python3 fast/pin_compare.py $(LP_PIN_REFERENCE) $<

# The release's abstract with scan_en one M5 track to the east, and with dac_data[0] left out.
lp-check-pins-fail: $(LP_HANDOFF)/$(TOP).lef
	@mkdir -p $(LP_DAMAGED)
	@awk '/^ *PIN scan_en$$/ { pin = 1 } pin && /^ *RECT / && !done { $$2 += 0.048; $$4 += 0.048; done = 1 } { print }' \
	  $< > $(LP_DAMAGED)/pins_moved.lef
	@! cmp -s $< $(LP_DAMAGED)/pins_moved.lef
	@$(call expect_failure,python3 fast/pin_compare.py $(LP_PIN_REFERENCE) $(LP_DAMAGED)/pins_moved.lef,\
	  $(LP_DAMAGED)/pins_moved.log)
	@awk '/^ *PIN dac_data\[0\]$$/ { skip = 1 } !skip { print } skip && /^ *END dac_data\[0\]$$/ { skip = 0 }' \
	  $< > $(LP_DAMAGED)/pins_missing.lef
	@! cmp -s $< $(LP_DAMAGED)/pins_missing.lef
	@$(call expect_failure,python3 fast/pin_compare.py $(LP_PIN_REFERENCE) $(LP_DAMAGED)/pins_missing.lef,\
	  $(LP_DAMAGED)/pins_missing.log)

.PHONY: lp-check-pins lp-check-pins-fail

# The outline is that of release 1.2, so the starting utilization is measured on it from the
# release's first synthesis.
LP_OUTLINE := 181.062 129.33
LP_FLOW_SETTINGS = flow/*.tcl $(LP_FLOORPLAN) $(LP_PLACE) $(LP_CTS)

$(LP_CHECKS)/synthesized_area.txt: $(LP_SYNTH) checks/synth_area.tcl
	@mkdir -p $(@D)
	@AREA_NETLIST=$< $(OPENROAD_CHECK) checks/synth_area.tcl > $@.log 2>&1 \
	  || { $(call show_results,$@.log); echo "synthesized area of $<: FAIL"; exit 1; }
	@grep '^synthesized area ' $@.log > $@

# The spare flip-flops have every input tied, clock included, and stay off the chains.
LP_SPARE_FLOPS := spare_*_flop_*

# $(1) layout, $(2) cell and macro area, $(3) spare flip-flops
lp_floorplan_check = SYNTHESIZED_AREA="$(2)" DIE_OUTLINE="$(LP_OUTLINE)" SPARE_FLOPS="$(3)" \
  $(call floorplan_check,$(1),$(LP_FLOW_SETTINGS))

lp-check-floorplan lp-check-floorplan-fail: private HIERARCHY_SOURCES = $(LP_RTL_SOURCES)

lp-check-floorplan: $(LP_CHECKS)/synthesized_area.txt
	@$(call lp_floorplan_check,$(LP_FINAL).def,$$(cut -d' ' -f3-4 $<),$(LP_SPARE_FLOPS)) > $(LP_CHECKS)/floorplan.log 2>&1; \
	status=$$?; $(call show_results,$(LP_CHECKS)/floorplan.log); exit $$status

# the release 1.2 layout one site wider, the release's layout with no synthesized area, and the
# release's layout judged with the AXI request registers taken for spares, which are on chains and clocked
lp-check-floorplan-fail: $(LP_CHECKS)/synthesized_area.txt
	@mkdir -p $(LP_DAMAGED)
	@sed 's/^DIEAREA ( 0 0 ) ( 181062 129330 ) ;$$/DIEAREA ( 0 0 ) ( 181116 129330 ) ;/' $(ECO2_FLOW)/8_final.def \
	  > $(LP_DAMAGED)/outline.def
	@! cmp -s $(ECO2_FLOW)/8_final.def $(LP_DAMAGED)/outline.def
	@$(call expect_failure,$(call lp_floorplan_check,$(LP_DAMAGED)/outline.def,$$(cut -d' ' -f3-4 $<)),\
	  $(LP_DAMAGED)/outline.log)
	@$(call expect_failure,$(call lp_floorplan_check,$(LP_FINAL).def,,$(LP_SPARE_FLOPS)),$(LP_DAMAGED)/no_area.log)
	@$(call expect_failure,$(call lp_floorplan_check,$(LP_FINAL).def,$$(cut -d' ' -f3-4 $<),u_axi_port.request_address*),\
	  $(LP_DAMAGED)/spare_flops.log)
	@grep -q 'spare flops tied.*FAIL' $(LP_DAMAGED)/spare_flops.log || \
	  { echo "$(LP_DAMAGED)/spare_flops.log: the spare flops were not judged"; exit 1; }

.PHONY: lp-check-floorplan lp-check-floorplan-fail

# Clock report with the leaf gates listed and judged. The layout must hold at least as many leaf
# gates as the first synthesis has.
LP_CLOCK_REPORT := $(LP_REPORTS)/6_final_clock_report.txt
lp_leaf_gates = $$(grep -E '^ *ICGx[0-9]_ASAP7_75t_R ' $(LP_SYNTH) | grep -vc 'u_cg_')

# $(1) layout, $(2) constraints, $(3) parasitics
lp_clock_check = CLOCK_DEF=$(1) CLOCK_SDC=$(2) SPEF=$(3) LEAF_GATES=$(lp_leaf_gates) \
  openroad -no_splash -threads 2 -exit checks/clock_report.tcl

$(LP_CLOCK_REPORT): $(LP_FINAL).odb $(LP_SYNTH) $(LP_HANDOFF)/$(TOP)_slow.spef $(LP_SDC_FILES) checks/clock_report.tcl FORCE
	@mkdir -p $(@D)
	@$(call lp_clock_check,$(LP_FINAL).def,$(LP_SDC),$(LP_HANDOFF)/$(TOP)_slow.spef) > $@.log 2>&1; status=$$?; \
	grep -v '^\[\|^read ' $@.log > $@; cat $@; exit $$status

lp-clock-report: $(LP_CLOCK_REPORT)

# The release's layout must fail without constraints, and with clk_core at 300 ps on its leaf
# enables alone, since insertion, skew and gate arrivals do not depend on the period. The release
# 1.2 layout has no leaf gate and must fail on their count alone, when synthesis has made some.
lp-clock-report-fail: $(LP_FINAL).odb $(LP_SYNTH) $(LP_HANDOFF)/$(TOP)_slow.spef $(ECO2_FLOW)/8_final.odb $(ECO2_HANDOFF)/$(TOP)_slow.spef
	@mkdir -p $(LP_DAMAGED)
	@$(call expect_failure,$(call lp_clock_check,$(LP_FINAL).def,,$(LP_HANDOFF)/$(TOP)_slow.spef),\
	  $(LP_DAMAGED)/clock_report_no_sdc.log)
	@sed -e 's|^set constraints_dir .*|set constraints_dir [file normalize $(LP_SOURCE)/constraints]|' \
	  -e 's|-name clk_core -period 1000 -waveform {0 500}|-name clk_core -period 300 -waveform {0 150}|' \
	  $(LP_SDC) > $(LP_DAMAGED)/short_core.sdc
	@grep -q 'clk_core -period 300 ' $(LP_DAMAGED)/short_core.sdc || \
	  { echo "$(LP_DAMAGED)/short_core.sdc: clk_core was not changed"; exit 1; }
	@$(call expect_failure,$(call lp_clock_check,$(LP_FINAL).def,$(LP_DAMAGED)/short_core.sdc,$(LP_HANDOFF)/$(TOP)_slow.spef),\
	  $(LP_DAMAGED)/clock_report_short_core.log)
	@grep -q '^worst leaf enable setup slack .*FAIL$$' $(LP_DAMAGED)/clock_report_short_core.log \
	  && ! grep -E '(insertion|skew|at the gate).*FAIL$$' $(LP_DAMAGED)/clock_report_short_core.log \
	  || { echo "the 300 ps clk_core did not fail on the leaf enables alone"; exit 1; }
	@$(call expect_failure,$(call lp_clock_check,$(ECO2_FLOW)/8_final.def,$(ECO2_SDC),$(ECO2_HANDOFF)/$(TOP)_slow.spef),\
	  $(LP_DAMAGED)/clock_report_1.2.log)
	@[ "$$(grep -c 'FAIL$$' $(LP_DAMAGED)/clock_report_1.2.log)" = 1 ] \
	  && grep -q '^leaf gates, .*FAIL$$' $(LP_DAMAGED)/clock_report_1.2.log \
	  || { echo "the release 1.2 layout did not fail on the count of leaf gates alone"; exit 1; }

.PHONY: lp-clock-report lp-clock-report-fail

# SLVT share, beside that of the release 1.2 layout
lp-check-slvt: $(LP_FINAL).odb
	@printf 'release 1.2: '; python3 checks/slvt_share.py $(ECO2_FLOW)/8_final.def | head -1 | sed 's/ *\(PASS\|FAIL\)$$//'
	@$(MAKE) --no-print-directory check-slvt SLVT_DESIGN=$(LP_FINAL).def

.PHONY: lp-check-slvt

# idle power: the share of the workload's standard-cell power and a limit of its own
LP_SIGNOFF_OUT := build/signoff/shiraz_awg_lp
LP_IDLE_OUT := build/signoff/shiraz_awg_lp-idle
LP_IDLE_MAX := 1.53

lp-check-idle-power:
	@python3 checks/idle_power.py --standard-max $(LP_IDLE_MAX) $(LP_IDLE_OUT)/report.json $(LP_SIGNOFF_OUT)/report.json

# An idle run of 1.6 mW beside an 18 mW workload passes the share and fails the limit, and one
# of 1.0 mW beside 5 mW the reverse.
lp_power_report = printf '%s\n' 'Group Internal Switching Leakage Total' \
  'Sequential 0 0 0 $(1)' 'Combinational 0 0 0 0' 'Clock 0 0 0 0' 'Macro 0 0 0 0.036' 'Pad 0 0 0 0' \
  'Total 0 0 0 $(2)'

lp-check-idle-power-fail:
	@mkdir -p $(LP_DAMAGED)
	@$(call lp_power_report,1.6e-3,0.0376) > $(LP_DAMAGED)/power_idle_high.rpt
	@$(call lp_power_report,18e-3,0.054) > $(LP_DAMAGED)/power_workload.rpt
	@$(call lp_power_report,1.0e-3,0.037) > $(LP_DAMAGED)/power_idle_low.rpt
	@$(call lp_power_report,5e-3,0.041) > $(LP_DAMAGED)/power_workload_small.rpt
	@$(call expect_failure,python3 checks/idle_power.py --standard-max $(LP_IDLE_MAX) $(LP_DAMAGED)/power_idle_high.rpt \
	  $(LP_DAMAGED)/power_workload.rpt,$(LP_DAMAGED)/idle_power_high.log)
	@grep -q '^idle standard-cell power .*FAIL$$' $(LP_DAMAGED)/idle_power_high.log \
	  && ! grep -q '^idle share .*FAIL$$' $(LP_DAMAGED)/idle_power_high.log \
	  || { echo "1.6 mW did not fail on the limit alone"; exit 1; }
	@$(call expect_failure,python3 checks/idle_power.py --standard-max $(LP_IDLE_MAX) $(LP_DAMAGED)/power_idle_low.rpt \
	  $(LP_DAMAGED)/power_workload_small.rpt,$(LP_DAMAGED)/idle_power_share.log)
	@grep -q '^idle share of standard-cell workload power .*FAIL$$' $(LP_DAMAGED)/idle_power_share.log \
	  && ! grep -q '^idle standard-cell power .*FAIL$$' $(LP_DAMAGED)/idle_power_share.log \
	  || { echo "a 20 % share did not fail on the share alone"; exit 1; }

.PHONY: lp-check-idle-power lp-check-idle-power-fail

# Scan shift through every chain of the final netlist. The two CTRL bits that only a power-up
# clears are named flops of the release's own synthesis.
LP_SCAN_FLOPS ?= u_regs.offset_binary$$$$_DFFE_PP_ u_regs.sync_active_low$$$$_DFFE_PP_
LP_SCAN_VARIABLES = FLOW_BUILD=$(LP_FLOW) CHECKS_BUILD=$(LP_CHECKS) SCAN_DEF=$(LP_FINAL).def \
  SCAN_BENCH=$(LP_SOURCE)/tests/scan_shift_tb.sv 'SCAN_FLOPS=$(LP_SCAN_FLOPS)'

lp-check-scan-shift: $(LP_SOURCE)/.patched $(LP_FINAL).odb
	@$(MAKE) --no-print-directory check-scan-shift $(LP_SCAN_VARIABLES)

# a chain cut, no reset after the shift, and a reset of one domain only
lp-check-scan-shift-fail: $(LP_SOURCE)/.patched $(LP_FINAL).odb
	@$(MAKE) --no-print-directory check-scan-shift-fail $(LP_SCAN_VARIABLES)
	@$(MAKE) --no-print-directory scan-shift-procedures-fail $(LP_SCAN_VARIABLES)

.PHONY: lp-check-scan-shift lp-check-scan-shift-fail

# the checks of the releases before, with the release's own files
LP_CHECK_VARIABLES = FLOW_BUILD=$(LP_FLOW) CHECKS_BUILD=$(LP_CHECKS) \
  FOUR_STATE_NETLIST=$(LP_HANDOFF)/$(TOP).v CHECK_RTL_FILES="$(LP_RTL_SOURCES)" \
  UNITS_DEF=$(LP_FINAL).def VIEW_DIR=$(LP_HANDOFF) VIEW_DEF=$(LP_FINAL).def HANDOFF_VIEWS=$(LP_HANDOFF) \
  SIGNOFF_REPORT=$(LP_SIGNOFF_OUT)/report.json HANDOFF_UNTIMED=none UNITS_OPTIONS="$(LP_UNITS_OPTIONS)"
LP_FINAL_CHECKS := check-four-state check-units check-views check-handoff-timing

# The release takes the floorplan of release 2.0, which leaves the engines and interpolators to
# the placer, so their places are printed, not judged.
LP_UNITS_OPTIONS ?= --unplanned engine0 --unplanned engine1 --unplanned interp0 --unplanned interp1
LP_OWN_CHECKS := lp-check-floorplan lp-clock-report lp-check-scan-shift lp-check-abstract lp-abstract-trial \
  lp-check-pins lp-check-slvt

signoff-run-lp: lp-final lp-handoff macro-views
	signoff run signoff/shiraz_awg_lp.toml --out $(LP_SIGNOFF_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-idle-lp: lp-final macro-views
	signoff run signoff/shiraz_awg_lp.toml --only power -D power_run=idle --out $(LP_IDLE_OUT) -j $(SIGNOFF_JOBS)

signoff-checks-lp: $(LP_FINAL).odb $(LP_FINAL).gds lp-handoff
	@status=0; \
	for target in $(LP_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	for target in $(LP_FINAL_CHECKS); do \
	  $(MAKE) --no-print-directory $$target $(LP_CHECK_VARIABLES) || status=1; \
	done; \
	$(MAKE) --no-print-directory lp-check-idle-power || status=1; \
	exit $$status

# each check of the release on its bad inputs
LP_OWN_FAIL_CHECKS := lp-check-floorplan-fail lp-clock-report-fail lp-check-scan-shift-fail lp-check-abstract-fail \
  lp-abstract-trial-fail lp-check-pins-fail lp-check-idle-power-fail check-slvt-fail check-four-state-fail
LP_FINAL_FAIL_CHECKS := check-units-fail check-views-fail check-views-clocks-fail check-handoff-timing-fail

signoff-checks-lp-fail: $(LP_FINAL).odb $(LP_FINAL).gds lp-handoff
	@status=0; \
	for target in $(LP_OWN_FAIL_CHECKS); do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	for target in $(LP_FINAL_FAIL_CHECKS); do \
	  $(MAKE) --no-print-directory $$target $(LP_CHECK_VARIABLES) || status=1; \
	done; \
	exit $$status

.PHONY: signoff-run-lp signoff-idle-lp signoff-checks-lp signoff-checks-lp-fail
