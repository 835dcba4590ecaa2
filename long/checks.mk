# Release 4.0 is handed off as a level of its own, shiraz_awg_long, with its own abstract of
# release 1.2's kind. It is no drop-in for the other channel kinds, so nothing is compared with
# the release 1.2 abstract. It is judged by the checks of release 3.0 with its own outline, bank
# block, macros and limits.
LONG_MACROS ?= fakeram_256x128 fakeram7_128x64 fakeregfile_64x64
LONG_MACRO_LEFS ?= $(LONG_MACROS:%=$(PLATFORM_DIR)/lef/%.lef)
LONG_MACRO_LIBERTY ?= $(LONG_MACROS:%=$(LIB_DIR)/%.lib)
LONG_MACRO_VIEWS := $(LONG_MACROS:%=$(BUILD)/macro_views/%.lib)
LONG_SDC_FILES ?= $(LONG_SDC) $(LONG_SHIFT_SDC) $(LONG_SOURCE)/.patched

LONG_CHECKS := $(LONG_BUILD)/checks
LONG_DAMAGED := $(LONG_CHECKS)/damaged
LONG_FINAL := $(LONG_FLOW)/6_final
LONG_SYNTH := $(LONG_FLOW)/1_synth.v
LONG_VIEWS := $(addprefix $(LONG_HANDOFF)/$(LONG_TOP),.gds .lef .v _slow.lib _fast.lib _slow.spef _fast.spef \
  _func.sdc _shift.sdc)

# The stage scripts read the top, the macros and the constraints from the environment.
long_env ?= export TOP=$(LONG_TOP) SDC=$(LONG_SDC) MACRO_LEFS="$(LONG_MACRO_LEFS)" \
  MACRO_LIBERTY="$(LONG_MACRO_LIBERTY)";

# hand-off views
$(LONG_HANDOFF)/$(LONG_TOP).gds: $(LONG_FINAL).gds
	@mkdir -p $(@D)
	cp $< $@

$(LONG_HANDOFF)/$(LONG_TOP)_slow.spef: $(LONG_FINAL).odb flow/parasitics.tcl
	@mkdir -p $(@D) $(LONG_LOGS)
	$(long_env) PARASITICS_DEF=$(LONG_FINAL).def PARASITICS_OUTPUT=$@ \
	  openroad -no_splash -no_init -threads $(HANDOFF_THREADS) -exit flow/parasitics.tcl > $(LONG_LOGS)/handoff_parasitics.log 2>&1

$(LONG_HANDOFF)/$(LONG_TOP)_fast.spef: $(LONG_HANDOFF)/$(LONG_TOP)_slow.spef
	cp $< $@

$(LONG_HANDOFF)/$(LONG_TOP).v: $(LONG_FINAL).odb $(LONG_SDC_FILES) flow/setup.tcl flow/handoff.tcl FORCE
	@mkdir -p $(@D) $(LONG_FLOW)/netlist_views $(LONG_LOGS)
	$(call stage,$(long_env) VIEWS=$(LONG_FLOW)/netlist_views PHYSICAL_CELLS="$(PHYSICAL_CELLS)" CORNERS="$(CORNERS)" \
	  CLOCK_TREE_BUILT=1 STAGE_INPUT=$< STEP=abstract REPORTS=$(LONG_REPORTS) \
	  $(call run_pnr,flow/handoff.tcl,$(LONG_LOGS)/handoff_netlist.log) && \
	  cp $(LONG_FLOW)/netlist_views/$(LONG_TOP).v $@)

# one corner a session, from constraints without the driving cells of the inputs
$(LONG_HANDOFF)/$(LONG_TOP)_%.lib: $(LONG_FINAL).odb $(LONG_HANDOFF)/$(LONG_TOP)_%.spef $(LONG_SDC_FILES) \
  flow/setup.tcl flow/handoff.tcl FORCE
	@mkdir -p $(LONG_HANDOFF)/model_sdc $(LONG_LOGS)
	for file in $(LONG_SOURCE)/constraints/*.sdc; do \
	  grep -v 'set_driving_cell' $$file > $(LONG_HANDOFF)/model_sdc/$$(basename $$file); done
	$(call stage,$(long_env) VIEWS=$(LONG_HANDOFF) SPEF=$(LONG_HANDOFF)/$(LONG_TOP)_$*.spef CORNERS=$* \
	  CLOCK_TREE_BUILT=1 SDC=$(LONG_HANDOFF)/model_sdc/$(notdir $(LONG_SDC)) STAGE_INPUT=$< STEP=model \
	  REPORTS=$(LONG_REPORTS) $(call run_pnr,flow/handoff.tcl,$(LONG_LOGS)/handoff_$*.log))

$(LONG_FLOW)/handoff_arrivals_%.tcl: $(LONG_HANDOFF)/$(LONG_TOP).v $(LONG_HANDOFF)/$(LONG_TOP)_%.spef \
  $(LONG_SDC_FILES) flow/handoff_sdc.tcl long/flow/handoff_sdc.tcl
	@mkdir -p $(LONG_LOGS)
	$(long_env) STEP=measure CORNER=$* NETLIST=$(LONG_HANDOFF)/$(LONG_TOP).v SPEF=$(LONG_HANDOFF)/$(LONG_TOP)_$*.spef \
	  ARRIVALS=$@ $(HANDOFF_STA) long/flow/handoff_sdc.tcl > $(LONG_LOGS)/handoff_arrivals_$*.log 2>&1

$(LONG_HANDOFF)/$(LONG_TOP)_%.sdc: $(LONG_SDC_FILES) flow/handoff_sdc.tcl long/flow/handoff_sdc.tcl \
  $(LONG_FLOW)/handoff_arrivals_slow.tcl $(LONG_FLOW)/handoff_arrivals_fast.tcl
	$(long_env) STEP=write MODE=$* CORNER=slow NETLIST=$(LONG_HANDOFF)/$(LONG_TOP).v \
	  SDC=$(LONG_SOURCE)/constraints/$(LONG_TOP)_$*.sdc OUTPUT=$@ \
	  ARRIVALS_SLOW=$(LONG_FLOW)/handoff_arrivals_slow.tcl ARRIVALS_FAST=$(LONG_FLOW)/handoff_arrivals_fast.tcl \
	  $(HANDOFF_STA) long/flow/handoff_sdc.tcl > $(LONG_LOGS)/handoff_sdc_$*.log 2>&1

# The abstract is written as release 1.2's is. Its size, header and pins are held to the
# abstract that the place and route step writes from the same final layout, before the cover
# replaces the obstructions.
LONG_ABSTRACT_FOLDER := $(LONG_FLOW)/abstract
LONG_ABSTRACT_VARIABLES = TOP=$(LONG_TOP) MACROS="$(LONG_MACROS)" ABSTRACT_INPUT=$(LONG_FINAL).odb \
  ABSTRACT_OUTPUT=$(LONG_HANDOFF)/$(LONG_TOP).lef ABSTRACT_FOLDER=$(LONG_ABSTRACT_FOLDER) \
  ABSTRACT_REFERENCE=$(LONG_ABSTRACT_FOLDER)/$(LONG_TOP)_wires.lef

ifneq ($(ABSTRACT_OUTPUT),$(LONG_HANDOFF)/$(LONG_TOP).lef)
$(LONG_HANDOFF)/$(LONG_TOP).lef: FORCE
	@$(MAKE) --no-print-directory eco2-abstract $(LONG_ABSTRACT_VARIABLES)
endif

long-handoff: $(LONG_VIEWS)

long-check-abstract long-check-abstract-fail long-abstract-trial long-abstract-trial-fail: long-%: \
  $(LONG_HANDOFF)/$(LONG_TOP).lef
	@$(MAKE) --no-print-directory eco2-$* $(LONG_ABSTRACT_VARIABLES)

.PHONY: long-handoff long-check-abstract long-check-abstract-fail long-abstract-trial long-abstract-trial-fail

# the level's names for the checks of the releases before
LONG_BANK_MASTER := fakeram_256x128
LONG_SYNC_MODULES := shiraz_long_sync shiraz_long_reset_sync
LONG_LEVEL_VARIABLES = TOP=$(LONG_TOP) MACROS="$(LONG_MACROS)" CHECK_MACROS="$(LONG_MACROS)" \
  MACRO_MODELS="$(sort $(wildcard $(LONG_SOURCE)/rtl/models/*.sv))"

# The outline is sized from the first synthesis for 54% starting utilization, so the check
# measures it on the layout's core and allows half a point for the site grid. The eight banks
# stand in eight columns of one, mirrored in pairs around four channels.
LONG_UTILIZATION_TOLERANCE := 0.5
LONG_BANK_COLUMNS := 8
LONG_FLOW_SETTINGS ?= flow/*.tcl lp/flow/*.tcl long/flow/*.tcl
LONG_ROUTING_SETTINGS = $(LONG_FLOW_SETTINGS) tests/cases/routing_above_m7.tcl

$(LONG_CHECKS)/synthesized_area.txt: $(LONG_SYNTH) checks/synth_area.tcl
	@mkdir -p $(@D)
	@TOP=$(LONG_TOP) CHECK_MACROS="$(LONG_MACROS)" AREA_NETLIST=$< $(OPENROAD_CHECK) checks/synth_area.tcl > $@.log 2>&1 \
	  || { $(call show_results,$@.log); echo "synthesized area of $<: FAIL"; exit 1; }
	@grep '^synthesized area ' $@.log > $@

# The banks are flipped in y, so that their clock pins face the root.
LONG_MACRO_ORIENTATIONS := R0 MY R180 MX

# The spare flip-flops of release 3.0 have every input tied, clock included, and stay off the chains.
LONG_SPARE_FLOPS ?= spare_*_flop_*

# $(1) layout, and where they are not the level's: $(2) cell and macro area, $(3) spare flip-flops,
# $(4) flow settings
long_floorplan_check = TOP=$(LONG_TOP) CHECK_MACROS="$(LONG_MACROS)" BANK_MASTER=$(LONG_BANK_MASTER) \
  MACRO_ORIENTATIONS="$(LONG_MACRO_ORIENTATIONS)" \
  BANK_COLUMNS=$(LONG_BANK_COLUMNS) SYNC_MODULES="$(LONG_SYNC_MODULES)" \
  UTILIZATION_TOLERANCE=$(LONG_UTILIZATION_TOLERANCE) SYNTHESIZED_AREA="$(or $(2),$(long_synthesized_area))" \
  SPARE_FLOPS="$(or $(3),$(LONG_SPARE_FLOPS))" $(call floorplan_check,$(1),$(or $(4),$(LONG_FLOW_SETTINGS)))

long_synthesized_area = $$(cut -d' ' -f3-4 $(LONG_CHECKS)/synthesized_area.txt)

long-check-floorplan long-check-floorplan-fail: private HIERARCHY_SOURCES = $(LONG_RTL_SOURCES)

long-check-floorplan: $(LONG_CHECKS)/synthesized_area.txt
	@$(call long_floorplan_check,$(LONG_FINAL).def) > $(LONG_CHECKS)/floorplan.log 2>&1; status=$$?; \
	$(call show_results,$(LONG_CHECKS)/floorplan.log); exit $$status

# Each damaged copy of the final layout must fail on the row that judges its damage, and so must
# a layout that is not there, settings that route above M7, a synthesis that fills the core to
# 5% more or less than the target or gives no area, and the AXI request registers taken for
# spares, which are on chains and clocked.
LONG_FLOORPLAN_DAMAGE := orientation halo pins aspect blockages chain sync domain wire

long_damage_row = case $(1) in \
  orientation) echo 'macro orientation';; halo) echo 'inside a macro halo';; pins) echo '^pins ';; \
  aspect) echo 'die aspect ratio';; blockages) echo 'narrow gaps beside macros';; chain) echo 'scan chains traced';; \
  sync) echo 'synchronizer';; domain) echo 'chain clock domains';; wire) echo 'signal wire layers';; esac

# $(1) log, $(2) row that must fail
long_failed_row = grep -q -E "$(2).* FAIL$$" $(1) || { echo "$(1): no failure in the row $(2)"; exit 1; }

# $(1) layout, $(2) log, $(3) to $(5) as for long_floorplan_check
long_bad_floorplan = $(call expect_failure,$(call long_floorplan_check,$(1),$(3),$(4),$(5)),$(2))

long-check-floorplan-fail: $(LONG_CHECKS)/synthesized_area.txt
	@mkdir -p $(LONG_DAMAGED)
	@$(call long_floorplan_check,$(LONG_FINAL).def) > $(LONG_DAMAGED)/intact.log 2>&1 || true
	@for damage in $(LONG_FLOORPLAN_DAMAGE); do \
	  if [ $$damage = blockages ] && grep -q '^narrow gaps beside macros blocked *0 of 0 ' $(LONG_DAMAGED)/intact.log; then \
	    echo "blockages: the layout has no narrow gap beside a macro, so there is nothing to unblock"; continue; fi; \
	  BANK_MASTER=$(LONG_BANK_MASTER) TURNED_ORIENTATION=W python3 checks/damage_layout.py $$damage $(LONG_FINAL).def \
	    $(LONG_DAMAGED)/$$damage.def || exit 1; \
	  $(call long_bad_floorplan,$(LONG_DAMAGED)/$$damage.def,$(LONG_DAMAGED)/$$damage.log) || exit 1; \
	  row=$$($(call long_damage_row,$$damage)); $(call long_failed_row,$(LONG_DAMAGED)/$$damage.log,$$row); \
	done
	@$(call long_bad_floorplan,$(LONG_DAMAGED)/missing.def,$(LONG_DAMAGED)/missing.log)
	@$(call long_failed_row,$(LONG_DAMAGED)/missing.log,read layout)
	@$(call long_bad_floorplan,$(LONG_FINAL).def,$(LONG_DAMAGED)/routing.log,,,$(LONG_ROUTING_SETTINGS))
	@$(call long_failed_row,$(LONG_DAMAGED)/routing.log,routing layer settings)
	@for scale in 1.05 0.95; do \
	  area=$$(awk -v scale=$$scale '{ printf "%.3f %.3f", $$3 * scale, $$4 * scale }' $(LONG_CHECKS)/synthesized_area.txt); \
	  $(call long_bad_floorplan,$(LONG_FINAL).def,$(LONG_DAMAGED)/area_$$scale.log,$$area) || exit 1; \
	  $(call long_failed_row,$(LONG_DAMAGED)/area_$$scale.log,starting utilization \(synthesis\)); \
	done
	@$(call long_bad_floorplan,$(LONG_FINAL).def,$(LONG_DAMAGED)/no_area.log,none)
	@$(call long_failed_row,$(LONG_DAMAGED)/no_area.log,starting utilization \(synthesis\))
	@$(call long_bad_floorplan,$(LONG_FINAL).def,$(LONG_DAMAGED)/spare_flops.log,,u_axi_port.request_address*)
	@$(call long_failed_row,$(LONG_DAMAGED)/spare_flops.log,spare flops tied)

.PHONY: long-check-floorplan long-check-floorplan-fail

# Clock report with the leaf gates listed and judged. The layout must hold at least as many leaf
# gates as the first synthesis has.
LONG_CLOCK_REPORT := $(LONG_REPORTS)/6_final_clock_report.txt
long_leaf_gates = $$(grep -E '^ *ICGx[0-9]_ASAP7_75t_R ' $(LONG_SYNTH) | grep -vc 'u_cg_')

# $(1) layout, $(2) constraints, $(3) parasitics, $(4) macros and their Liberty if not the level's
long_clock_check = $(or $(4),CHECK_MACROS="$(LONG_MACROS)" MACRO_LIBERTY="$(LONG_MACRO_LIBERTY)") \
  CLOCK_DEF=$(1) CLOCK_SDC=$(2) SPEF=$(3) LEAF_GATES=$(long_leaf_gates) \
  openroad -no_splash -threads 2 -exit checks/clock_report.tcl

$(LONG_CLOCK_REPORT): $(LONG_FINAL).odb $(LONG_SYNTH) $(LONG_HANDOFF)/$(LONG_TOP)_slow.spef $(LONG_SDC_FILES) \
  checks/clock_report.tcl FORCE
	@mkdir -p $(@D)
	@$(call long_clock_check,$(LONG_FINAL).def,$(LONG_SDC),$(LONG_HANDOFF)/$(LONG_TOP)_slow.spef) > $@.log 2>&1; \
	status=$$?; grep -v '^\[\|^read ' $@.log > $@; cat $@; exit $$status

long-clock-report: $(LONG_CLOCK_REPORT)

# The level's layout must fail without constraints, and with clk_core at 300 ps on its leaf
# enables alone. The release 1.2 layout has no leaf gate and must fail on their count alone.
long-clock-report-fail: $(LONG_FINAL).odb $(LONG_SYNTH) $(LONG_HANDOFF)/$(LONG_TOP)_slow.spef $(ECO2_FLOW)/8_final.odb \
  $(ECO2_HANDOFF)/$(TOP)_slow.spef
	@mkdir -p $(LONG_DAMAGED)
	@$(call expect_failure,$(call long_clock_check,$(LONG_FINAL).def,,$(LONG_HANDOFF)/$(LONG_TOP)_slow.spef),\
	  $(LONG_DAMAGED)/clock_report_no_sdc.log)
	@sed -e 's|^set constraints_dir .*|set constraints_dir [file normalize $(LONG_SOURCE)/constraints]|' \
	  -e 's|-name clk_core -period 1000 -waveform {0 500}|-name clk_core -period 300 -waveform {0 150}|' \
	  $(LONG_SDC) > $(LONG_DAMAGED)/short_core.sdc
	@grep -q 'clk_core -period 300 ' $(LONG_DAMAGED)/short_core.sdc || \
	  { echo "$(LONG_DAMAGED)/short_core.sdc: clk_core was not changed"; exit 1; }
	@$(call expect_failure,$(call long_clock_check,$(LONG_FINAL).def,$(LONG_DAMAGED)/short_core.sdc,$(LONG_HANDOFF)/$(LONG_TOP)_slow.spef),\
	  $(LONG_DAMAGED)/clock_report_short_core.log)
	@grep -q '^worst leaf enable setup slack .*FAIL$$' $(LONG_DAMAGED)/clock_report_short_core.log \
	  && ! grep -E '(insertion|skew|at the gate).*FAIL$$' $(LONG_DAMAGED)/clock_report_short_core.log \
	  || { echo "the 300 ps clk_core did not fail on the leaf enables alone"; exit 1; }
	@$(call expect_failure,$(call long_clock_check,$(ECO2_FLOW)/8_final.def,$(ECO2_SDC),$(ECO2_HANDOFF)/$(TOP)_slow.spef,\
	  MACRO_LIBERTY="$(MACRO_LIBERTY)"),$(LONG_DAMAGED)/clock_report_1.2.log)
	@[ "$$(grep -c 'FAIL$$' $(LONG_DAMAGED)/clock_report_1.2.log)" = 1 ] \
	  && grep -q '^leaf gates, .*FAIL$$' $(LONG_DAMAGED)/clock_report_1.2.log \
	  || { echo "the release 1.2 layout did not fail on the count of leaf gates alone"; exit 1; }

.PHONY: long-clock-report long-clock-report-fail

# SLVT share, beside that of the release 3.0 layout where it is built
long-check-slvt: $(LONG_FINAL).odb
	@$(if $(wildcard $(LP_FINAL).def),printf 'release 3.0: '; python3 checks/slvt_share.py $(LP_FINAL).def | head -1 \
	  | sed 's/ *\(PASS\|FAIL\)$$//')
	@$(MAKE) --no-print-directory check-slvt SLVT_DESIGN=$(LONG_FINAL).def

.PHONY: long-check-slvt

# the sign-off configuration and the folders of its runs
LONG_TOML := signoff/shiraz_awg_long.toml
LONG_SIGNOFF_OUT := build/signoff/shiraz_awg_long
LONG_IDLE_OUT := build/signoff/shiraz_awg_long-idle

# idle power: the share of the workload's standard-cell power and the limit of release 3.0
LONG_IDLE_MAX := 1.53

long-check-idle-power:
	@python3 checks/idle_power.py --standard-max $(LONG_IDLE_MAX) $(LONG_IDLE_OUT)/report.json $(LONG_SIGNOFF_OUT)/report.json

# An idle run of 1.6 mW beside an 18 mW workload passes the share and fails the limit, and one
# of 1.0 mW beside 5 mW the reverse.
long-check-idle-power-fail:
	@mkdir -p $(LONG_DAMAGED)
	@$(call lp_power_report,1.6e-3,0.0376) > $(LONG_DAMAGED)/power_idle_high.rpt
	@$(call lp_power_report,18e-3,0.054) > $(LONG_DAMAGED)/power_workload.rpt
	@$(call lp_power_report,1.0e-3,0.037) > $(LONG_DAMAGED)/power_idle_low.rpt
	@$(call lp_power_report,5e-3,0.041) > $(LONG_DAMAGED)/power_workload_small.rpt
	@$(call expect_failure,python3 checks/idle_power.py --standard-max $(LONG_IDLE_MAX) \
	  $(LONG_DAMAGED)/power_idle_high.rpt $(LONG_DAMAGED)/power_workload.rpt,$(LONG_DAMAGED)/idle_power_high.log)
	@grep -q '^idle standard-cell power .*FAIL$$' $(LONG_DAMAGED)/idle_power_high.log \
	  && ! grep -q '^idle share .*FAIL$$' $(LONG_DAMAGED)/idle_power_high.log \
	  || { echo "1.6 mW did not fail on the limit alone"; exit 1; }
	@$(call expect_failure,python3 checks/idle_power.py --standard-max $(LONG_IDLE_MAX) \
	  $(LONG_DAMAGED)/power_idle_low.rpt $(LONG_DAMAGED)/power_workload_small.rpt,$(LONG_DAMAGED)/idle_power_share.log)
	@grep -q '^idle share of standard-cell workload power .*FAIL$$' $(LONG_DAMAGED)/idle_power_share.log \
	  && ! grep -q '^idle standard-cell power .*FAIL$$' $(LONG_DAMAGED)/idle_power_share.log \
	  || { echo "a 20 % share did not fail on the share alone"; exit 1; }

.PHONY: long-check-idle-power long-check-idle-power-fail

# Scan shift through every chain of the final netlist, with the two CTRL bits that only a
# power-up clears named as in release 3.0.
LONG_SCAN_FLOPS ?= u_regs.offset_binary$$$$_DFFE_PP_ u_regs.sync_active_low$$$$_DFFE_PP_
LONG_SCAN_VARIABLES = $(LONG_LEVEL_VARIABLES) FLOW_BUILD=$(LONG_FLOW) CHECKS_BUILD=$(LONG_CHECKS) \
  SCAN_DEF=$(LONG_FINAL).def SCAN_BENCH=$(LONG_SOURCE)/tests/scan_shift_tb.sv 'SCAN_FLOPS=$(LONG_SCAN_FLOPS)' \
  SCAN_CUT_SKIP=^spare_

long-check-scan-shift: $(LONG_SOURCE)/.patched $(LONG_FINAL).odb
	@$(MAKE) --no-print-directory check-scan-shift $(LONG_SCAN_VARIABLES)

# A chain cut, no reset after the shift, and a reset of one domain only. The SI pins of the
# spare flip-flops are tied and stand first in the netlist, so the cut passes them over.
long-check-scan-shift-fail: $(LONG_SOURCE)/.patched $(LONG_FINAL).odb
	@$(MAKE) --no-print-directory check-scan-shift-fail $(LONG_SCAN_VARIABLES)
	@$(MAKE) --no-print-directory scan-shift-procedures-fail $(LONG_SCAN_VARIABLES)

.PHONY: long-check-scan-shift long-check-scan-shift-fail

# The bank block spans the north of the die, so the south band's units at its west and east
# ends are printed against it, not judged, and the datapath's are judged.
LONG_UNITS_OPTIONS ?= --bank-master $(LONG_BANK_MASTER) $(foreach unit,queue axi sequencer table gain0 gain1 mixer,\
  --unplanned $(unit))

# the checks of the releases before, with the level's own files
LONG_CHECK_VARIABLES = $(LONG_LEVEL_VARIABLES) FLOW_BUILD=$(LONG_FLOW) CHECKS_BUILD=$(LONG_CHECKS) \
  FOUR_STATE_NETLIST=$(LONG_HANDOFF)/$(LONG_TOP).v FOUR_STATE_BENCH=$(LONG_SOURCE)/tests/four_state_reset_tb.sv \
  CHECK_RTL_FILES="$(LONG_RTL_SOURCES)" UNITS_DEF=$(LONG_FINAL).def UNITS_OPTIONS="$(LONG_UNITS_OPTIONS)" \
  VIEW_DIR=$(LONG_HANDOFF) VIEW_DEF=$(LONG_FINAL).def HANDOFF_VIEWS=$(LONG_HANDOFF) \
  SIGNOFF_REPORT=$(LONG_SIGNOFF_OUT)/report.json HANDOFF_UNTIMED=none
LONG_FINAL_CHECKS := check-four-state check-units check-views check-handoff-timing
LONG_OWN_CHECKS := long-check-floorplan long-clock-report long-check-scan-shift long-check-abstract \
  long-abstract-trial long-check-slvt

signoff-run-long: $(LONG_FINAL).odb $(LONG_FINAL).gds long-handoff $(LONG_MACRO_VIEWS)
	signoff run $(LONG_TOML) --out $(LONG_SIGNOFF_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-idle-long: $(LONG_FINAL).odb $(LONG_FINAL).gds $(LONG_MACRO_VIEWS)
	signoff run $(LONG_TOML) --only power -D power_run=idle --out $(LONG_IDLE_OUT) -j $(SIGNOFF_JOBS)

signoff-checks-long: $(LONG_FINAL).odb $(LONG_FINAL).gds long-handoff
	@status=0; \
	for target in $(LONG_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	for target in $(LONG_FINAL_CHECKS); do \
	  $(MAKE) --no-print-directory $$target $(LONG_CHECK_VARIABLES) || status=1; \
	done; \
	$(MAKE) --no-print-directory long-check-idle-power || status=1; \
	exit $$status

# each check of the level on its bad inputs
LONG_OWN_FAIL_CHECKS := long-check-floorplan-fail long-clock-report-fail long-check-scan-shift-fail \
  long-check-abstract-fail long-abstract-trial-fail long-check-idle-power-fail check-slvt-fail check-four-state-fail
LONG_FINAL_FAIL_CHECKS := check-units-fail check-views-fail check-views-clocks-fail check-handoff-timing-fail

signoff-checks-long-fail: $(LONG_FINAL).odb $(LONG_FINAL).gds long-handoff
	@status=0; \
	for target in $(LONG_OWN_FAIL_CHECKS); do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	for target in $(LONG_FINAL_FAIL_CHECKS); do \
	  $(MAKE) --no-print-directory $$target $(LONG_CHECK_VARIABLES) || status=1; \
	done; \
	exit $$status

.PHONY: signoff-run-long signoff-idle-long signoff-checks-long signoff-checks-long-fail
