# Release 3.1 is handed off and judged as release 3.0 is, with targets of its own on skew, idle
# power, hold at the fast corner and hold buffers, and with the order of every scan chain.
LP2_VIEWS := $(addprefix $(LP2_HANDOFF)/$(TOP),.gds .lef .v _slow.lib _fast.lib _slow.spef _fast.spef _func.sdc _shift.sdc \
  _scan_chains.txt)

# hand-off views
$(LP2_HANDOFF)/$(TOP).gds: $(LP2_FINAL).gds
	@mkdir -p $(@D)
	cp $< $@

# the chains from scan_in to scan_out, which the chip's patterns must be generated from
$(LP2_HANDOFF)/$(TOP)_scan_chains.txt: $(LP2_FINAL).odb
	@mkdir -p $(@D)
	cp $(LP2_REPORTS)/scan_chains.txt $@

$(LP2_HANDOFF)/$(TOP)_slow.spef: $(LP2_FINAL).odb flow/parasitics.tcl
	@mkdir -p $(@D) $(LP2_LOGS)
	PARASITICS_DEF=$(LP2_FINAL).def PARASITICS_OUTPUT=$@ \
	  openroad -no_splash -no_init -threads $(HANDOFF_THREADS) -exit flow/parasitics.tcl > $(LP2_LOGS)/handoff_parasitics.log 2>&1

$(LP2_HANDOFF)/$(TOP)_fast.spef: $(LP2_HANDOFF)/$(TOP)_slow.spef
	cp $< $@

$(LP2_HANDOFF)/$(TOP).v: $(LP2_FINAL).odb $(LP_SDC_FILES) flow/setup.tcl flow/handoff.tcl FORCE
	@mkdir -p $(@D) $(LP2_FLOW)/netlist_views
	$(call stage,$(lp_env) VIEWS=$(LP2_FLOW)/netlist_views PHYSICAL_CELLS="$(PHYSICAL_CELLS)" CORNERS="$(CORNERS)" \
	  CLOCK_TREE_BUILT=1 STAGE_INPUT=$< STEP=abstract REPORTS=$(LP2_REPORTS) \
	  $(call run_pnr,flow/handoff.tcl,$(LP2_LOGS)/handoff_netlist.log) && \
	  cp $(LP2_FLOW)/netlist_views/$(TOP).v $@)

# one corner a session, from constraints without the driving cells of the inputs
$(LP2_HANDOFF)/$(TOP)_%.lib: $(LP2_FINAL).odb $(LP2_HANDOFF)/$(TOP)_%.spef $(LP_SDC_FILES) flow/setup.tcl \
  flow/handoff.tcl FORCE
	@mkdir -p $(LP2_HANDOFF)/model_sdc
	for file in $(LP_SOURCE)/constraints/*.sdc; do \
	  grep -v 'set_driving_cell' $$file > $(LP2_HANDOFF)/model_sdc/$$(basename $$file); done
	$(call stage,VIEWS=$(LP2_HANDOFF) SPEF=$(LP2_HANDOFF)/$(TOP)_$*.spef CORNERS=$* CLOCK_TREE_BUILT=1 \
	  SDC=$(LP2_HANDOFF)/model_sdc/$(notdir $(LP_SDC)) STAGE_INPUT=$< STEP=model REPORTS=$(LP2_REPORTS) \
	  $(call run_pnr,flow/handoff.tcl,$(LP2_LOGS)/handoff_$*.log))

# The port budgets' reference register is the one that the constraints' helper takes on the final
# layout, one corner a session (lp2/flow/handoff_arrivals.tcl), and the constraints are then
# written by release 3.0's script.
LP2_CORNER_LIBERTY = $(if $(filter fast,$(1)),$(FAST_LIBERTY),$(SLOW_LIBERTY))

$(LP2_FLOW)/handoff_arrivals_%.tcl: $(LP2_FINAL).odb $(LP2_HANDOFF)/$(TOP)_%.spef $(LP_SDC_FILES) \
  lp2/flow/handoff_arrivals.tcl $(MACRO_VIEWS)
	@mkdir -p $(LP2_LOGS)
	CORNER=$* DEF=$(LP2_FINAL).def SPEF=$(LP2_HANDOFF)/$(TOP)_$*.spef SDC=$(LP_SDC) ARRIVALS=$@ \
	  CORNER_LIBERTY="$(call LP2_CORNER_LIBERTY,$*)" MACRO_LIBERTY="$(MACRO_VIEWS)" \
	  openroad -no_splash -no_init -threads 1 -exit lp2/flow/handoff_arrivals.tcl \
	  > $(LP2_LOGS)/handoff_arrivals_$*.log 2>&1 || { tail -5 $(LP2_LOGS)/handoff_arrivals_$*.log; exit 1; }

$(LP2_HANDOFF)/$(TOP)_%.sdc: $(LP_SDC_FILES) flow/handoff_sdc.tcl \
  $(LP2_FLOW)/handoff_arrivals_slow.tcl $(LP2_FLOW)/handoff_arrivals_fast.tcl
	STEP=write MODE=$* CORNER=slow NETLIST=$(LP2_HANDOFF)/$(TOP).v SDC=$(LP_SOURCE)/constraints/$(TOP)_$*.sdc OUTPUT=$@ \
	  ARRIVALS_SLOW=$(LP2_FLOW)/handoff_arrivals_slow.tcl ARRIVALS_FAST=$(LP2_FLOW)/handoff_arrivals_fast.tcl \
	  $(HANDOFF_STA) flow/handoff_sdc.tcl > $(LP2_LOGS)/handoff_sdc_$*.log 2>&1

# A missing SPEF and constraints without clocks must stop the arrivals.
lp2_arrivals = CORNER=slow DEF=$(LP2_FINAL).def SPEF=$(1) SDC=$(2) ARRIVALS=$(3) CORNER_LIBERTY="$(SLOW_LIBERTY)" \
  MACRO_LIBERTY="$(MACRO_VIEWS)" openroad -no_splash -no_init -threads 1 -exit lp2/flow/handoff_arrivals.tcl

lp2-handoff-arrivals-fail: $(LP2_FINAL).odb $(LP2_HANDOFF)/$(TOP)_slow.spef $(MACRO_VIEWS)
	@mkdir -p $(LP2_DAMAGED)
	@rm -f $(LP2_DAMAGED)/missing_slow.spef
	@$(call expect_failure,$(call lp2_arrivals,$(LP2_DAMAGED)/missing_slow.spef,$(LP_SDC),$(LP2_DAMAGED)/arrivals_no_spef.tcl),\
	  $(LP2_DAMAGED)/arrivals_no_spef.log)
	@grep -q '^hand-off arrivals: SPEF .* missing: FAIL$$' $(LP2_DAMAGED)/arrivals_no_spef.log \
	  || { echo "the missing SPEF was not the cause of the failure"; exit 1; }
	@printf '%s\n' 'set_load 4 [all_outputs]' > $(LP2_DAMAGED)/arrivals_no_clocks.sdc
	@$(call expect_failure,$(call lp2_arrivals,$(LP2_HANDOFF)/$(TOP)_slow.spef,$(LP2_DAMAGED)/arrivals_no_clocks.sdc,$(LP2_DAMAGED)/arrivals.tcl),\
	  $(LP2_DAMAGED)/arrivals_no_clocks.log)
	@grep -q 'define no clock: FAIL$$' $(LP2_DAMAGED)/arrivals_no_clocks.log \
	  || { echo "the constraints without clocks were not the cause of the failure"; exit 1; }

.PHONY: lp2-handoff-arrivals-fail

# abstract, its check and its chip trial, as for release 2.0
LP2_ABSTRACT_VARIABLES = ABSTRACT_INPUT=$(LP2_FINAL).odb ABSTRACT_OUTPUT=$(LP2_HANDOFF)/$(TOP).lef \
  ABSTRACT_FOLDER=$(LP2_FLOW)/abstract ABSTRACT_REFERENCE=$(ECO2_HANDOFF)/$(TOP).lef

ifneq ($(ABSTRACT_OUTPUT),$(LP2_HANDOFF)/$(TOP).lef)
$(LP2_HANDOFF)/$(TOP).lef: FORCE
	@$(MAKE) --no-print-directory eco2-abstract $(LP2_ABSTRACT_VARIABLES)
endif

lp2-handoff: $(LP2_VIEWS)

lp2-check-abstract lp2-check-abstract-fail lp2-abstract-trial lp2-abstract-trial-fail: lp2-%: $(LP2_HANDOFF)/$(TOP).lef
	@$(MAKE) --no-print-directory eco2-$* $(LP2_ABSTRACT_VARIABLES)

.PHONY: lp2-handoff lp2-check-abstract lp2-check-abstract-fail lp2-abstract-trial lp2-abstract-trial-fail

# size and every pin against the release 1.2 abstract
LP2_PIN_REFERENCE := $(ECO2_HANDOFF)/$(TOP).lef

lp2-check-pins: $(LP2_HANDOFF)/$(TOP).lef
	@python3 fast/pin_compare.py $(LP2_PIN_REFERENCE) $<

# The release's abstract with scan_en one M5 track to the east, and with dac_data[0] left out.
lp2-check-pins-fail: $(LP2_HANDOFF)/$(TOP).lef
	@mkdir -p $(LP2_DAMAGED)
	@awk '/^ *PIN scan_en$$/ { pin = 1 } pin && /^ *RECT / && !done { $$2 += 0.048; $$4 += 0.048; done = 1 } { print }' \
	  $< > $(LP2_DAMAGED)/pins_moved.lef
	@! cmp -s $< $(LP2_DAMAGED)/pins_moved.lef
	@$(call expect_failure,python3 fast/pin_compare.py $(LP2_PIN_REFERENCE) $(LP2_DAMAGED)/pins_moved.lef,\
	  $(LP2_DAMAGED)/pins_moved.log)
	@awk '/^ *PIN dac_data\[0\]$$/ { skip = 1 } !skip { print } skip && /^ *END dac_data\[0\]$$/ { skip = 0 }' \
	  $< > $(LP2_DAMAGED)/pins_missing.lef
	@! cmp -s $< $(LP2_DAMAGED)/pins_missing.lef
	@$(call expect_failure,python3 fast/pin_compare.py $(LP2_PIN_REFERENCE) $(LP2_DAMAGED)/pins_missing.lef,\
	  $(LP2_DAMAGED)/pins_missing.log)

.PHONY: lp2-check-pins lp2-check-pins-fail

# The outline is that of release 1.2, so the starting utilization is measured on it from the
# release's first synthesis.
LP2_OUTLINE := 181.062 129.33
LP2_FLOW_SETTINGS = flow/*.tcl $(LP_FLOORPLAN) $(LP_PLACE) $(LP2_CTS) $(LP2_STITCH) $(LP2_CLOCK_ECO)

$(LP2_CHECKS)/synthesized_area.txt: $(LP2_SYNTH) checks/synth_area.tcl
	@mkdir -p $(@D)
	@AREA_NETLIST=$< $(OPENROAD_CHECK) checks/synth_area.tcl > $@.log 2>&1 \
	  || { $(call show_results,$@.log); echo "synthesized area of $<: FAIL"; exit 1; }
	@grep '^synthesized area ' $@.log > $@

# The spare flip-flops have every input tied, clock included, and stay off the chains.
LP2_SPARE_FLOPS := spare_*_flop_*

# $(1) layout, $(2) cell and macro area, $(3) spare flip-flops
lp2_floorplan_check = SYNTHESIZED_AREA="$(2)" DIE_OUTLINE="$(LP2_OUTLINE)" SPARE_FLOPS="$(3)" \
  $(call floorplan_check,$(1),$(LP2_FLOW_SETTINGS))

lp2-check-floorplan lp2-check-floorplan-fail: private HIERARCHY_SOURCES = $(LP_RTL_SOURCES)

lp2-check-floorplan: $(LP2_CHECKS)/synthesized_area.txt
	@$(call lp2_floorplan_check,$(LP2_FINAL).def,$$(cut -d' ' -f3-4 $<),$(LP2_SPARE_FLOPS)) > $(LP2_CHECKS)/floorplan.log 2>&1; \
	status=$$?; $(call show_results,$(LP2_CHECKS)/floorplan.log); exit $$status

# the release 1.2 layout one site wider, the release's layout with no synthesized area, and the
# release's layout judged with the AXI request registers taken for spares, which are on chains and clocked
lp2-check-floorplan-fail: $(LP2_CHECKS)/synthesized_area.txt
	@mkdir -p $(LP2_DAMAGED)
	@sed 's/^DIEAREA ( 0 0 ) ( 181062 129330 ) ;$$/DIEAREA ( 0 0 ) ( 181116 129330 ) ;/' $(ECO2_FLOW)/8_final.def \
	  > $(LP2_DAMAGED)/outline.def
	@! cmp -s $(ECO2_FLOW)/8_final.def $(LP2_DAMAGED)/outline.def
	@$(call expect_failure,$(call lp2_floorplan_check,$(LP2_DAMAGED)/outline.def,$$(cut -d' ' -f3-4 $<)),\
	  $(LP2_DAMAGED)/outline.log)
	@$(call expect_failure,$(call lp2_floorplan_check,$(LP2_FINAL).def,,$(LP2_SPARE_FLOPS)),$(LP2_DAMAGED)/no_area.log)
	@$(call expect_failure,$(call lp2_floorplan_check,$(LP2_FINAL).def,$$(cut -d' ' -f3-4 $<),u_axi_port.request_address*),\
	  $(LP2_DAMAGED)/spare_flops.log)
	@grep -q 'spare flops tied.*FAIL' $(LP2_DAMAGED)/spare_flops.log || \
	  { echo "$(LP2_DAMAGED)/spare_flops.log: the spare flops were not judged"; exit 1; }

.PHONY: lp2-check-floorplan lp2-check-floorplan-fail

# Clock report with the leaf gates listed and judged. The layout must hold at least as many leaf
# gates as the first synthesis has, and its skew target is the release's own.
LP2_SKEW_MAX := 75
LP2_CLOCK_REPORT := $(LP2_REPORTS)/6_final_clock_report.txt
lp2_leaf_gates = $$(grep -E '^ *ICGx[0-9]_ASAP7_75t_R ' $(LP2_SYNTH) | grep -vc 'u_cg_')

# $(1) layout, $(2) constraints, $(3) parasitics, $(4) the clock report's own output; the
# report judges the requirements' 80 ps, and checks/skew_limit.py the release's 75 ps
lp2_clock_check = ( CLOCK_DEF=$(1) CLOCK_SDC=$(2) SPEF=$(3) LEAF_GATES=$(lp2_leaf_gates) \
  openroad -no_splash -threads 2 -exit checks/clock_report.tcl > $(4) 2>&1; status=$$?; cat $(4); \
  python3 checks/skew_limit.py --max $(LP2_SKEW_MAX) $(4) && [ $$status = 0 ] )

$(LP2_CLOCK_REPORT): $(LP2_FINAL).odb $(LP2_SYNTH) $(LP2_HANDOFF)/$(TOP)_slow.spef $(LP_SDC_FILES) checks/clock_report.tcl \
  checks/skew_limit.py FORCE
	@mkdir -p $(@D)
	@$(call lp2_clock_check,$(LP2_FINAL).def,$(LP_SDC),$(LP2_HANDOFF)/$(TOP)_slow.spef,$@.raw) > $@.log 2>&1; status=$$?; \
	grep -v '^\[\|^read ' $@.log > $@; cat $@; exit $$status

lp2-clock-report: $(LP2_CLOCK_REPORT)

# Release 3.0's layout and constraints, the bad input of the failing-input targets; a release built
# on another copy of release 3.0 names release 3.0's own.
LP2_BASE_FLOW ?= $(LP_FLOW)
LP2_BASE_SDC ?= $(LP_SDC)

# The release's layout must fail without constraints, and with clk_core at 300 ps on its leaf
# enables alone, since insertion, skew and gate arrivals do not depend on the period. The release
# 1.2 layout has no leaf gate and must fail on their count alone, when synthesis has made some,
# and release 3.0's layout, at 79.6 ps, on skew alone.
lp2-clock-report-fail: $(LP2_FINAL).odb $(LP2_SYNTH) $(LP2_HANDOFF)/$(TOP)_slow.spef $(ECO2_FLOW)/8_final.odb \
  $(ECO2_HANDOFF)/$(TOP)_slow.spef $(LP2_BASE_FLOW)/6_final.odb $(LP2_BASE_FLOW)/handoff/$(TOP)_slow.spef
	@mkdir -p $(LP2_DAMAGED)
	@$(call expect_failure,$(call lp2_clock_check,$(LP2_FINAL).def,,$(LP2_HANDOFF)/$(TOP)_slow.spef,$(LP2_DAMAGED)/clock_report_no_sdc.raw),\
	  $(LP2_DAMAGED)/clock_report_no_sdc.log)
	@sed -e 's|^set constraints_dir .*|set constraints_dir [file normalize $(LP_SOURCE)/constraints]|' \
	  -e 's|-name clk_core -period 1000 -waveform {0 500}|-name clk_core -period 300 -waveform {0 150}|' \
	  $(LP_SDC) > $(LP2_DAMAGED)/short_core.sdc
	@grep -q 'clk_core -period 300 ' $(LP2_DAMAGED)/short_core.sdc || \
	  { echo "$(LP2_DAMAGED)/short_core.sdc: clk_core was not changed"; exit 1; }
	@$(call expect_failure,$(call lp2_clock_check,$(LP2_FINAL).def,$(LP2_DAMAGED)/short_core.sdc,$(LP2_HANDOFF)/$(TOP)_slow.spef,$(LP2_DAMAGED)/clock_report_short_core.raw),\
	  $(LP2_DAMAGED)/clock_report_short_core.log)
	@grep -q '^worst leaf enable setup slack .*FAIL$$' $(LP2_DAMAGED)/clock_report_short_core.log \
	  && ! grep -E '(insertion|skew|at the gate).*FAIL$$' $(LP2_DAMAGED)/clock_report_short_core.log \
	  || { echo "the 300 ps clk_core did not fail on the leaf enables alone"; exit 1; }
	@$(call expect_failure,$(call lp2_clock_check,$(ECO2_FLOW)/8_final.def,$(ECO2_SDC),$(ECO2_HANDOFF)/$(TOP)_slow.spef,$(LP2_DAMAGED)/clock_report_1.2.raw),\
	  $(LP2_DAMAGED)/clock_report_1.2.log)
	@[ "$$(grep -c 'FAIL$$' $(LP2_DAMAGED)/clock_report_1.2.log)" = 1 ] \
	  && grep -q '^leaf gates, .*FAIL$$' $(LP2_DAMAGED)/clock_report_1.2.log \
	  || { echo "the release 1.2 layout did not fail on the count of leaf gates alone"; exit 1; }
	@$(call expect_failure,$(call lp2_clock_check,$(LP2_BASE_FLOW)/6_final.def,$(LP2_BASE_SDC),$(LP2_BASE_FLOW)/handoff/$(TOP)_slow.spef,$(LP2_DAMAGED)/clock_report_3.0.raw),\
	  $(LP2_DAMAGED)/clock_report_3.0.log)
	@grep -q '^clk_core, all branches skew, release target .*FAIL$$' $(LP2_DAMAGED)/clock_report_3.0.log \
	  && [ "$$(grep -c 'FAIL$$' $(LP2_DAMAGED)/clock_report_3.0.log)" = 1 ] \
	  || { echo "the release 3.0 layout did not fail on skew alone"; exit 1; }

.PHONY: lp2-clock-report lp2-clock-report-fail

# SLVT share, beside that of the release 1.2 layout
lp2-check-slvt: $(LP2_FINAL).odb
	@printf 'release 1.2: '; python3 checks/slvt_share.py $(ECO2_FLOW)/8_final.def | head -1 | sed 's/ *\(PASS\|FAIL\)$$//'
	@$(MAKE) --no-print-directory check-slvt SLVT_DESIGN=$(LP2_FINAL).def

.PHONY: lp2-check-slvt

# the sign-off configuration and the folders of its runs
LP2_TOML := signoff/shiraz_awg_lp2.toml
LP2_SIGNOFF_OUT := build/signoff/shiraz_awg_lp2
LP2_IDLE_OUT := build/signoff/shiraz_awg_lp2-idle

# idle power: the share of the workload's standard-cell power and a limit of its own
LP2_IDLE_MAX := 1.10

lp2-check-idle-power:
	@python3 checks/idle_power.py --standard-max $(LP2_IDLE_MAX) $(LP2_IDLE_OUT)/report.json $(LP2_SIGNOFF_OUT)/report.json

# An idle run of 1.6 mW beside an 18 mW workload passes the share and fails the limit, and one
# of 1.0 mW beside 5 mW the reverse.
lp2_power_report = printf '%s\n' 'Group Internal Switching Leakage Total' \
  'Sequential 0 0 0 $(1)' 'Combinational 0 0 0 0' 'Clock 0 0 0 0' 'Macro 0 0 0 0.036' 'Pad 0 0 0 0' \
  'Total 0 0 0 $(2)'

lp2-check-idle-power-fail:
	@mkdir -p $(LP2_DAMAGED)
	@$(call lp2_power_report,1.6e-3,0.0376) > $(LP2_DAMAGED)/power_idle_high.rpt
	@$(call lp2_power_report,18e-3,0.054) > $(LP2_DAMAGED)/power_workload.rpt
	@$(call lp2_power_report,1.0e-3,0.037) > $(LP2_DAMAGED)/power_idle_low.rpt
	@$(call lp2_power_report,5e-3,0.041) > $(LP2_DAMAGED)/power_workload_small.rpt
	@$(call expect_failure,python3 checks/idle_power.py --standard-max $(LP2_IDLE_MAX) $(LP2_DAMAGED)/power_idle_high.rpt \
	  $(LP2_DAMAGED)/power_workload.rpt,$(LP2_DAMAGED)/idle_power_high.log)
	@grep -q '^idle standard-cell power .*FAIL$$' $(LP2_DAMAGED)/idle_power_high.log \
	  && ! grep -q '^idle share .*FAIL$$' $(LP2_DAMAGED)/idle_power_high.log \
	  || { echo "1.6 mW did not fail on the limit alone"; exit 1; }
	@$(call expect_failure,python3 checks/idle_power.py --standard-max $(LP2_IDLE_MAX) $(LP2_DAMAGED)/power_idle_low.rpt \
	  $(LP2_DAMAGED)/power_workload_small.rpt,$(LP2_DAMAGED)/idle_power_share.log)
	@grep -q '^idle share of standard-cell workload power .*FAIL$$' $(LP2_DAMAGED)/idle_power_share.log \
	  && ! grep -q '^idle standard-cell power .*FAIL$$' $(LP2_DAMAGED)/idle_power_share.log \
	  || { echo "a 20 % share did not fail on the share alone"; exit 1; }

.PHONY: lp2-check-idle-power lp2-check-idle-power-fail

# Scan shift through every chain of the final netlist. The two CTRL bits that only a power-up
# clears are named flops of the release's own synthesis.
LP2_SCAN_FLOPS ?= u_regs.offset_binary$$$$_DFFE_PP_ u_regs.sync_active_low$$$$_DFFE_PP_
# The tenth scan input of the netlist is a spare flip-flop's, tied low already, so the cut of the
# failing case skips the spares' tie nets.
LP2_SCAN_VARIABLES = FLOW_BUILD=$(LP2_FLOW) CHECKS_BUILD=$(LP2_CHECKS) SCAN_DEF=$(LP2_FINAL).def \
  SCAN_BENCH=$(LP_SOURCE)/tests/scan_shift_tb.sv 'SCAN_FLOPS=$(LP2_SCAN_FLOPS)' SCAN_CUT_SKIP=^spare_

lp2-check-scan-shift: $(LP_SOURCE)/.patched $(LP2_FINAL).odb
	@$(MAKE) --no-print-directory check-scan-shift $(LP2_SCAN_VARIABLES)

# a chain cut, no reset after the shift, and a reset of one domain only
lp2-check-scan-shift-fail: $(LP_SOURCE)/.patched $(LP2_FINAL).odb
	@$(MAKE) --no-print-directory check-scan-shift-fail $(LP2_SCAN_VARIABLES)
	@$(MAKE) --no-print-directory scan-shift-procedures-fail $(LP2_SCAN_VARIABLES)

.PHONY: lp2-check-scan-shift lp2-check-scan-shift-fail

# the checks of the releases before, with the release's own files
LP2_CHECK_VARIABLES = FLOW_BUILD=$(LP2_FLOW) CHECKS_BUILD=$(LP2_CHECKS) \
  FOUR_STATE_NETLIST=$(LP2_HANDOFF)/$(TOP).v CHECK_RTL_FILES="$(LP_RTL_SOURCES)" \
  UNITS_DEF=$(LP2_FINAL).def VIEW_DIR=$(LP2_HANDOFF) VIEW_DEF=$(LP2_FINAL).def HANDOFF_VIEWS=$(LP2_HANDOFF) \
  SIGNOFF_REPORT=$(LP2_SIGNOFF_OUT)/report.json HANDOFF_UNTIMED=none UNITS_OPTIONS="$(LP2_UNITS_OPTIONS)"
LP2_FINAL_CHECKS := check-four-state check-units check-views check-handoff-timing

# The release takes the floorplan of release 2.0, which leaves the engines and interpolators to
# the placer, so their places are printed, not judged.
LP2_UNITS_OPTIONS ?= --unplanned engine0 --unplanned engine1 --unplanned interp0 --unplanned interp1
LP2_OWN_CHECKS := lp2-check-netlist lp2-equivalence-final lp2-check-floorplan lp2-clock-report lp2-check-scan-shift lp2-check-abstract \
  lp2-abstract-trial lp2-check-pins lp2-check-slvt lp2-check-hold-buffers

signoff-run-lp2: lp2-final lp2-handoff macro-views
	signoff run $(LP2_TOML) --out $(LP2_SIGNOFF_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-idle-lp2: lp2-final macro-views
	signoff run $(LP2_TOML) --only power -D power_run=idle --out $(LP2_IDLE_OUT) -j $(SIGNOFF_JOBS)

signoff-checks-lp2: $(LP2_FINAL).odb $(LP2_FINAL).gds lp2-handoff
	@status=0; \
	for target in $(LP2_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	for target in $(LP2_FINAL_CHECKS); do \
	  $(MAKE) --no-print-directory $$target $(LP2_CHECK_VARIABLES) || status=1; \
	done; \
	$(MAKE) --no-print-directory lp2-check-idle-power || status=1; \
	$(MAKE) --no-print-directory lp2-check-hold-margin || status=1; \
	exit $$status

# each check of the release on its bad inputs
LP2_OWN_FAIL_CHECKS := lp2-check-netlist-fail lp2-equivalence-fail lp2-equivalence-fail-output lp2-hold-estimate-fail lp2-handoff-arrivals-fail lp2-check-hold-buffers-fail lp2-check-hold-margin-fail lp2-check-floorplan-fail lp2-clock-report-fail lp2-check-scan-shift-fail lp2-check-abstract-fail \
  lp2-abstract-trial-fail lp2-check-pins-fail lp2-check-idle-power-fail check-slvt-fail check-four-state-fail \
  lp2-flow-gate-fail lp2-check-floorplan-placed-fail
LP2_FINAL_FAIL_CHECKS := check-units-fail check-views-fail check-views-clocks-fail check-handoff-timing-fail

signoff-checks-lp2-fail: $(LP2_FINAL).odb $(LP2_FINAL).gds lp2-handoff
	@status=0; \
	for target in $(LP2_OWN_FAIL_CHECKS); do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	for target in $(LP2_FINAL_FAIL_CHECKS); do \
	  $(MAKE) --no-print-directory $$target $(LP2_CHECK_VARIABLES) || status=1; \
	done; \
	exit $$status

.PHONY: signoff-run-lp2 signoff-idle-lp2 signoff-checks-lp2 signoff-checks-lp2-fail
include lp2/hold_checks.mk

# timing and power of the trial layout, which is no sign-off
LP2_TRIAL_OUT := build/signoff/lp2-trial

# The trial's runs are records, so a failing item does not stop the target.
lp2-trial-signoff: macro-views
	-signoff run signoff/shiraz_awg_lp2.toml -D layout=build/lp2-trial/flow --only slack,corners,power,placement \
	  --out $(LP2_TRIAL_OUT) -j $(SIGNOFF_JOBS)
	-signoff run signoff/shiraz_awg_lp2.toml -D layout=build/lp2-trial/flow -D power_run=idle --only power \
	  --out $(LP2_TRIAL_OUT)-idle -j $(SIGNOFF_JOBS)

.PHONY: lp2-trial-signoff
include lp2/hold_estimate.mk
