include tools/checks.mk

CHECKS_BUILD := build/checks
FLOW_BUILD ?= build/flow
OPENROAD_CHECK := openroad -no_splash -threads 2 -exit -no_init

# inputs, each of which a run may name instead
PLACED_DEF ?= $(FLOW_BUILD)/3_4_detail.def
ROUTED_DEF ?= $(FLOW_BUILD)/5_route.def
CTS_DEF ?= $(FLOW_BUILD)/4_1_cts.def
CTS_SPEF ?=
CLOCK_CONSTRAINTS ?= constraints/shiraz_awg_func.sdc
CHECK_LIBERTY ?= $(LIBERTY)
CHECK_MACRO_LIBERTY ?= $(MACRO_LIBERTY)
FOUR_STATE_NETLIST ?= $(FLOW_BUILD)/1_synth.v
FOUR_STATE_BENCH ?= tests/four_state_reset_tb.sv
SCAN_DEF ?= $(PLACED_DEF)
SCAN_NETLIST ?=
SCAN_BENCH ?= tests/scan_shift_tb.sv
SCAN_FLOPS ?=
SCAN_CUT_SKIP ?=
SLVT_DESIGN ?= $(FLOW_BUILD)/1_synth.v
IDLE_POWER ?= $(FLOW_BUILD)/reports/power_idle.rpt
WORKLOAD_POWER ?= $(FLOW_BUILD)/reports/power_workload.rpt

FLOW_SETTINGS := flow/*.tcl
HIERARCHY_SOURCES ?= rtl/*.sv
CHECK_RTL_FILES := rtl/shiraz_pkg.sv $(filter-out rtl/shiraz_pkg.sv,$(sort $(wildcard rtl/*.sv)))
MACRO_MODELS := $(sort $(wildcard rtl/models/*.sv))

# kit cell models, read where they lie
# dff.v holds second copies of three flops of the SEQ file, so it stays out.
KIT_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS := $(filter-out %/dff.v,$(sort $(wildcard $(KIT_MODELS)/*.v)))
CELL_FLAVORS := $(CHECKS_BUILD)/cells/flavors.v

# OpenROAD prints its messages in brackets; the checks print plain lines
show_results = grep -v -e '^\[' -e '^$$' $(1)

# $(1) command that must fail on a bad input, $(2) log
define expect_failure
if $(1) > $(2) 2>&1; then $(call show_results,$(2)); echo "$(2): the bad input passed"; exit 1; fi; \
grep -E 'FAIL|rror' $(2); echo "failed on the bad input, as it should"
endef

$(CELL_FLAVORS): checks/cell_flavors.py
	@mkdir -p $(@D)
	python3 checks/cell_flavors.py $@ $(CELL_MODELS)

# floorplan and scan targets of a placed layout
floorplan_check = PLACED_DEF=$(1) FLOW_SETTINGS="$(or $(2),$(FLOW_SETTINGS))" CHECK_RTL="$(HIERARCHY_SOURCES)" \
  $(OPENROAD_CHECK) checks/floorplan_targets.tcl

check-floorplan:
	@mkdir -p $(CHECKS_BUILD)
	@$(call floorplan_check,$(PLACED_DEF)) > $(CHECKS_BUILD)/floorplan.log 2>&1; status=$$?; \
	$(call show_results,$(CHECKS_BUILD)/floorplan.log); exit $$status

# Each damaged copy of the placed layout must fail, and so must a layout that is not there
# and settings that route signals above M7.
FLOORPLAN_DAMAGE := orientation halo pins aspect blockages chain sync domain

check-floorplan-fail:
	@mkdir -p $(CHECKS_BUILD)/damaged
	@for damage in $(FLOORPLAN_DAMAGE); do \
	  python3 checks/damage_layout.py $$damage $(PLACED_DEF) $(CHECKS_BUILD)/damaged/$$damage.def || exit 1; \
	  $(call expect_failure,$(call floorplan_check,$(CHECKS_BUILD)/damaged/$$damage.def),$(CHECKS_BUILD)/damaged/$$damage.log) || exit 1; \
	done
	@$(call expect_failure,$(call floorplan_check,$(CHECKS_BUILD)/damaged/missing.def),$(CHECKS_BUILD)/damaged/missing.log)
	@$(call expect_failure,$(call floorplan_check,$(PLACED_DEF),$(FLOW_SETTINGS) tests/cases/routing_above_m7.tcl),$(CHECKS_BUILD)/damaged/routing.log)
	@$(if $(wildcard $(ROUTED_DEF)),python3 checks/damage_layout.py wire $(ROUTED_DEF) $(CHECKS_BUILD)/damaged/wire.def \
	  && $(call expect_failure,$(call floorplan_check,$(CHECKS_BUILD)/damaged/wire.def),$(CHECKS_BUILD)/damaged/wire.log),\
	  echo "$(ROUTED_DEF) is not there, so signal wires above M7 were not tried")

# no control output unknown after reset, on the RTL and on a netlist
four_state_rtl = $(FOUR_STATE_BENCH) $(CHECK_RTL_FILES) $(MACRO_MODELS)
four_state_netlist = $(FOUR_STATE_BENCH) $(FOUR_STATE_NETLIST) $(MACRO_MODELS)

check-four-state: check-four-state-rtl check-four-state-netlist

check-four-state-rtl: $(CELL_FLAVORS)
	@mkdir -p $(CHECKS_BUILD)/four_state
	@$(call check_sim_files,$(CHECKS_BUILD)/four_state/rtl.f,$(four_state_rtl),$(CELL_MODELS))
	@$(call check_sim_run,$(CHECKS_BUILD)/four_state/rtl.f,four_state_reset_tb,$(CHECKS_BUILD)/four_state/rtl.log); status=$$?; \
	grep -E 'cycles|four-state|rror' $(CHECKS_BUILD)/four_state/rtl.log; exit $$status

check-four-state-netlist: $(CELL_FLAVORS)
	@mkdir -p $(CHECKS_BUILD)/four_state
	@$(call check_sim_files,$(CHECKS_BUILD)/four_state/netlist.f,$(four_state_netlist),$(CELL_MODELS) $(CELL_FLAVORS))
	@$(call check_sim_run,$(CHECKS_BUILD)/four_state/netlist.f,four_state_reset_tb,$(CHECKS_BUILD)/four_state/netlist.log); status=$$?; \
	grep -E 'cycles|four-state|rror' $(CHECKS_BUILD)/four_state/netlist.log; exit $$status

# a top whose cmd_ready register has no reset
check-four-state-fail: $(CELL_FLAVORS)
	@mkdir -p $(CHECKS_BUILD)/four_state
	@$(call check_sim_files,$(CHECKS_BUILD)/four_state/unreset.f,tests/four_state_reset_tb.sv tests/cases/four_state_unreset.sv,$(CELL_MODELS))
	@$(call expect_failure,$(call check_sim_run,$(CHECKS_BUILD)/four_state/unreset.f,four_state_reset_tb,$(CHECKS_BUILD)/four_state/unreset.log),$(CHECKS_BUILD)/four_state/unreset.log)

# Shift through every chain of a netlist, written from the placed layout unless one is named.
# The flops of SCAN_FLOPS are located in their chains for a bench that loads and checks them by name.
scan_netlist = $(or $(SCAN_NETLIST),$(CHECKS_BUILD)/scan_shift/netlist.v)
scan_chains = python3 checks/scan_chains.py $(1) $(2)/scan_chains.svh$(if $(SCAN_FLOPS), $(foreach flop,$(SCAN_FLOPS),--flop '$(flop)')) \
  > $(2)/chains.txt && { grep broken $(2)/chains.txt; true; }
scan_files = $(call check_sim_files,$(2)/shift.f,$(SCAN_BENCH) $(1) $(MACRO_MODELS),$(CELL_MODELS) $(CELL_FLAVORS),$(2))

# the netlist is written afresh on every run, so that it never stands for an older layout
define write_scan_netlist
@mkdir -p $(CHECKS_BUILD)/scan_shift
@$(if $(SCAN_NETLIST),true,NETLIST_DEF=$(SCAN_DEF) NETLIST_OUTPUT=$(scan_netlist) \
  $(OPENROAD_CHECK) checks/def_netlist.tcl > $(CHECKS_BUILD)/scan_shift/netlist.log 2>&1 \
  || { $(call show_results,$(CHECKS_BUILD)/scan_shift/netlist.log); echo "netlist from $(SCAN_DEF): FAIL"; exit 1; })
endef

check-scan-shift: $(CELL_FLAVORS)
	$(write_scan_netlist)
	@$(call scan_chains,$(scan_netlist),$(CHECKS_BUILD)/scan_shift)
	@$(call scan_files,$(scan_netlist),$(CHECKS_BUILD)/scan_shift)
	@$(call check_sim_run,$(CHECKS_BUILD)/scan_shift/shift.f,scan_shift_tb,$(CHECKS_BUILD)/scan_shift/shift.log); status=$$?; \
	grep -E '^chain|^reset after|scan shift|rror' $(CHECKS_BUILD)/scan_shift/shift.log; exit $$status

# the same netlist with one link of a chain cut, and the intact one without its reset after the shift
check-scan-shift-fail: $(CELL_FLAVORS)
	$(write_scan_netlist)
	@mkdir -p $(CHECKS_BUILD)/scan_shift_cut
	@python3 checks/damage_netlist.py $(if $(SCAN_CUT_SKIP),--skip '$(SCAN_CUT_SKIP)' )$(scan_netlist) \
	  $(CHECKS_BUILD)/scan_shift_cut/netlist.v
	@$(call scan_chains,$(CHECKS_BUILD)/scan_shift_cut/netlist.v,$(CHECKS_BUILD)/scan_shift_cut)
	@$(call scan_files,$(CHECKS_BUILD)/scan_shift_cut/netlist.v,$(CHECKS_BUILD)/scan_shift_cut)
	@$(call expect_failure,$(call check_sim_run,$(CHECKS_BUILD)/scan_shift_cut/shift.f,scan_shift_tb,$(CHECKS_BUILD)/scan_shift_cut/shift.log),$(CHECKS_BUILD)/scan_shift_cut/shift.log)
	@$(call scan_chains,$(scan_netlist),$(CHECKS_BUILD)/scan_shift)
	@$(call scan_files,$(scan_netlist),$(CHECKS_BUILD)/scan_shift)
	@$(call expect_failure,$(call check_sim_run,$(CHECKS_BUILD)/scan_shift/shift.f,scan_shift_tb +no_reset,$(CHECKS_BUILD)/scan_shift/no_reset.log),$(CHECKS_BUILD)/scan_shift/no_reset.log)

# clock arrival, insertion and skew per regional gate, on a layout after the clock tree
clock_check = CLOCK_DEF=$(1) CLOCK_SDC=$(2) SPEF=$(3) LIBERTY="$(CHECK_LIBERTY)" MACRO_LIBERTY="$(CHECK_MACRO_LIBERTY)" \
  $(OPENROAD_CHECK) checks/clock_report.tcl

check-clocks:
	@mkdir -p $(CHECKS_BUILD)
	@$(call clock_check,$(CTS_DEF),$(CLOCK_CONSTRAINTS),$(CTS_SPEF)) > $(CHECKS_BUILD)/clocks.log 2>&1; status=$$?; \
	$(call show_results,$(CHECKS_BUILD)/clocks.log); exit $$status

# engine 0 gate moved to the far corner, with wires estimated from placement
check-clocks-fail:
	@mkdir -p $(CHECKS_BUILD)/damaged
	@python3 checks/damage_layout.py gate $(CTS_DEF) $(CHECKS_BUILD)/damaged/gate.def
	@$(call expect_failure,$(call clock_check,$(CHECKS_BUILD)/damaged/gate.def,$(CLOCK_CONSTRAINTS),),$(CHECKS_BUILD)/damaged/gate.log)

check-slvt:
	@python3 checks/slvt_share.py $(SLVT_DESIGN)

check-slvt-fail:
	@mkdir -p $(CHECKS_BUILD)
	@$(call expect_failure,python3 checks/slvt_share.py tests/cases/slvt_heavy.v,$(CHECKS_BUILD)/slvt_heavy.log)

check-idle-power:
	@python3 checks/idle_power.py $(IDLE_POWER) $(WORKLOAD_POWER)

# a design whose clocks run free while it idles, and one whose logic toggles while it idles
check-idle-power-fail:
	@mkdir -p $(CHECKS_BUILD)
	@$(call expect_failure,python3 checks/idle_power.py tests/cases/power_free_clock_idle.rpt \
	  tests/cases/power_free_clock_workload.rpt,$(CHECKS_BUILD)/idle_power_free_clock.log)
	@$(call expect_failure,python3 checks/idle_power.py tests/cases/power_hot_idle.rpt \
	  tests/cases/power_free_clock_workload.rpt,$(CHECKS_BUILD)/idle_power_hot_idle.log)

# figures of the integration notes, from the hand-off views, the clock report and the
# reports of the whole sign-off and of the idle power run
INTEGRATION_BUILD := $(CHECKS_BUILD)/integration
INTEGRATION_VIEWS ?= $(FLOW_BUILD)/handoff
INTEGRATION_CLOCK_REPORT ?= $(FLOW_BUILD)/reports/6_final_clock_report.txt
INTEGRATION_SIGNOFF ?= build/signoff/shiraz_awg/report.json
INTEGRATION_IDLE ?= build/signoff/shiraz_awg-idle/report.json

# insertion at one corner: $(1) corner, $(2) its cell Liberty, $(3) parasitics
insertion_check = INSERTION_CORNER=$(1) INSERTION_NETLIST=$(INTEGRATION_VIEWS)/$(TOP).v INSERTION_SPEF=$(3) \
  INSERTION_SDC=$(CLOCK_CONSTRAINTS) LIBERTY="$(2)" MACRO_LIBERTY="$(CHECK_MACRO_LIBERTY)" \
  $(OPENROAD_CHECK) checks/clock_insertion.tcl

# Stand-alone timing of the hand-off views (netlist, kit Liberty, SPEF and the written SDC) in
# each mode at the slow and fast corner, against the figures of the sign-off report. The four
# sessions run side by side, one thread each.
HANDOFF_VIEWS ?= $(FLOW_BUILD)/handoff
SIGNOFF_REPORT ?= build/signoff/shiraz_awg/report.json
HANDOFF_CASES := func:slow func:fast shift:slow shift:fast
HANDOFF_TIMING := $(CHECKS_BUILD)/handoff_timing

# The judge accepts one class of untimed endpoints. With gated it takes those behind a clock
# gate whose test enable is held at 1 in shift, as in the release 1.0 views, and with none it
# takes no untimed endpoint at all.
HANDOFF_UNTIMED ?= gated

# $(1) mode, $(2) corner, $(3) SDC, $(4) folder, $(5) untimed endpoints accepted if not HANDOFF_UNTIMED
define handoff_timing
python3 checks/handoff_timing.py endpoints $(SIGNOFF_REPORT) $(1) $(2) $(4)/$(1)_$(2).endpoints && \
case $(2) in slow) liberty="$(SLOW_LIBERTY)";; fast) liberty="$(FAST_LIBERTY)";; *) exit 1;; esac && \
CORNER=$(2) CORNER_LIBERTY="$$liberty" NETLIST=$(HANDOFF_VIEWS)/$(TOP).v \
  SPEF=$(HANDOFF_VIEWS)/$(TOP)_$(2).spef HANDOFF_SDC=$(3) ENDPOINTS=$(4)/$(1)_$(2).endpoints \
  RESULTS=$(4)/$(1)_$(2).results sta -no_splash -no_init -threads 1 -exit checks/handoff_timing.tcl \
  > $(4)/$(1)_$(2).log 2>&1 && \
python3 checks/handoff_timing.py judge --untimed $(or $(5),$(HANDOFF_UNTIMED)) $(SIGNOFF_REPORT) $(1) $(2) \
  $(4)/$(1)_$(2).results $(4)/$(1)_$(2).log
endef

check-handoff-timing:
	@mkdir -p $(HANDOFF_TIMING)
	@for case in $(HANDOFF_CASES); do \
	  mode=$${case%:*}; corner=$${case#*:}; \
	  { $(call handoff_timing,$${mode},$${corner},$(HANDOFF_VIEWS)/$(TOP)_$${mode}.sdc,$(HANDOFF_TIMING)) \
	    || echo "$$mode $$corner: FAIL (the session or its report)"; } > $(HANDOFF_TIMING)/$${mode}_$$corner.txt & \
	done; wait
	@status=0; for case in $(HANDOFF_CASES); do \
	  cat $(HANDOFF_TIMING)/$${case%:*}_$${case#*:}.txt; \
	  grep -q ': PASS$$' $(HANDOFF_TIMING)/$${case%:*}_$${case#*:}.txt || status=1; \
	done; exit $$status

# excerpt for the run records
handoff-timing-record: check-handoff-timing
	@{ echo "# written by make handoff-timing-record (checks/handoff_timing.py) at commit $$(git rev-parse --short HEAD)"; \
	  for case in $(HANDOFF_CASES); do cat $(HANDOFF_TIMING)/$${case%:*}_$${case#*:}.txt; done; } > runs/handoff-timing.txt

# the func SDC without the input delay of timebase_sync, timed at the fast corner, and the shift
# SDC with scan_en held at its port again, timed at the slow corner with no untimed endpoint
# accepted
check-handoff-timing-fail:
	@mkdir -p $(HANDOFF_TIMING)/damaged
	@grep -v 'get_ports timebase_sync' $(HANDOFF_VIEWS)/$(TOP)_func.sdc > $(HANDOFF_TIMING)/damaged/$(TOP)_func.sdc
	@$(call expect_failure,$(call handoff_timing,func,fast,$(HANDOFF_TIMING)/damaged/$(TOP)_func.sdc,$(HANDOFF_TIMING)/damaged),$(HANDOFF_TIMING)/damaged/judge.log)
	@{ cat $(HANDOFF_VIEWS)/$(TOP)_shift.sdc; echo 'set_case_analysis 1 [get_ports scan_en]'; } > $(HANDOFF_TIMING)/damaged/$(TOP)_shift.sdc
	@$(call expect_failure,$(call handoff_timing,shift,slow,$(HANDOFF_TIMING)/damaged/$(TOP)_shift.sdc,$(HANDOFF_TIMING)/damaged,none),$(HANDOFF_TIMING)/damaged/judge_shift.log)


integration_report = python3 checks/integration_figures.py --clock-report $(1) --signoff $(INTEGRATION_SIGNOFF) \
  --idle $(INTEGRATION_IDLE) --limits signoff/shiraz_awg.limits.toml --configuration signoff/shiraz_awg.toml \
  --netlist $(INTEGRATION_VIEWS)/$(TOP).v --scan-chains $(FLOW_BUILD)/reports/scan_chains.txt

integration-figures:
	@mkdir -p $(INTEGRATION_BUILD)
	@status=0; \
	python3 checks/pin_table.py $(INTEGRATION_VIEWS)/$(TOP).lef > $(INTEGRATION_BUILD)/pins.txt || status=1; \
	cat $(INTEGRATION_BUILD)/pins.txt; echo; \
	$(call insertion_check,slow,$(SLOW_LIBERTY),$(INTEGRATION_VIEWS)/$(TOP)_slow.spef) \
	  > $(INTEGRATION_BUILD)/insertion_slow.log 2>&1 || status=1; \
	$(call show_results,$(INTEGRATION_BUILD)/insertion_slow.log); echo; \
	$(call insertion_check,fast,$(FAST_LIBERTY),$(INTEGRATION_VIEWS)/$(TOP)_fast.spef) \
	  > $(INTEGRATION_BUILD)/insertion_fast.log 2>&1 || status=1; \
	$(call show_results,$(INTEGRATION_BUILD)/insertion_fast.log); echo; \
	$(call integration_report,$(INTEGRATION_CLOCK_REPORT)) > $(INTEGRATION_BUILD)/reports.txt || status=1; \
	cat $(INTEGRATION_BUILD)/reports.txt; echo; \
	python3 checks/idle_power.py $(INTEGRATION_IDLE) $(INTEGRATION_SIGNOFF) || status=1; \
	exit $$status

# an abstract without its size, a clock report without one gate's arrival, and a corner
# whose parasitics are not there
integration-figures-fail:
	@mkdir -p $(INTEGRATION_BUILD)/damaged
	@grep -v '^  SIZE ' $(INTEGRATION_VIEWS)/$(TOP).lef > $(INTEGRATION_BUILD)/damaged/no_size.lef
	@$(call expect_failure,python3 checks/pin_table.py $(INTEGRATION_BUILD)/damaged/no_size.lef,$(INTEGRATION_BUILD)/damaged/no_size.log)
	@grep -v '^u_cg_banks arrival' $(INTEGRATION_CLOCK_REPORT) > $(INTEGRATION_BUILD)/damaged/clock_report.txt
	@$(call expect_failure,$(call integration_report,$(INTEGRATION_BUILD)/damaged/clock_report.txt),$(INTEGRATION_BUILD)/damaged/clock_report.log)
	@$(call expect_failure,$(call insertion_check,slow,$(SLOW_LIBERTY),$(INTEGRATION_BUILD)/damaged/missing.spef),$(INTEGRATION_BUILD)/damaged/missing_spef.log)

# each unit of a layout in its own colour, its main cluster and the longest nets between units
UNITS_DEF ?= $(FLOW_BUILD)/6_final.def
UNITS_OUT := $(CHECKS_BUILD)/units
UNITS_OPTIONS ?=
unit_map = $(OPENROAD_CHECK) -python checks/unit_map.py $(1) \
  $(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS),--lef $(lef)) --cells $(2).cells $(UNITS_OPTIONS)
unit_image = UNIT_CELLS=$(1).cells UNIT_IMAGE=$(1).png UNIT_TITLE=$(notdir $(2)) QT_QPA_PLATFORM=offscreen \
  $(KLAYOUT) -zz -r checks/unit_image.py

check-units:
	@mkdir -p $(UNITS_OUT)
	@rm -f $(UNITS_OUT)/units.cells $(UNITS_OUT)/units.png
	@$(call unit_map,$(UNITS_DEF),$(UNITS_OUT)/units) > $(UNITS_OUT)/units.log 2>&1; status=$$?; \
	$(call show_results,$(UNITS_OUT)/units.log); \
	$(call unit_image,$(UNITS_OUT)/units,$(UNITS_DEF)) > $(UNITS_OUT)/image.log 2>&1 \
	  || { cat $(UNITS_OUT)/image.log; echo "unit picture: FAIL"; exit 1; }; \
	echo "unit picture: $(UNITS_OUT)/units.png"; exit $$status

# the mixer's cells renamed out of every unit, and a layout that is not there
check-units-fail:
	@mkdir -p $(UNITS_OUT)/damaged
	@python3 checks/damage_layout.py unit $(UNITS_DEF) $(UNITS_OUT)/damaged/unit.def
	@$(call expect_failure,$(call unit_map,$(UNITS_OUT)/damaged/unit.def,$(UNITS_OUT)/damaged/unit),$(UNITS_OUT)/damaged/unit.log)
	@$(call expect_failure,$(call unit_map,$(UNITS_OUT)/damaged/missing.def,$(UNITS_OUT)/damaged/missing),$(UNITS_OUT)/damaged/missing.log)

checks: check-units check-floorplan check-four-state check-scan-shift check-clocks check-slvt check-idle-power \
  check-handoff-timing check-views

checks-fail: check-units-fail check-floorplan-fail check-four-state-fail check-scan-shift-fail check-clocks-fail \
  check-slvt-fail check-idle-power-fail integration-figures-fail check-handoff-timing-fail check-views-fail

.PHONY: checks checks-fail check-units check-units-fail check-floorplan check-floorplan-fail check-four-state check-four-state-rtl \
  check-four-state-netlist check-four-state-fail check-scan-shift check-scan-shift-fail check-clocks \
  check-clocks-fail check-slvt check-slvt-fail check-idle-power check-idle-power-fail integration-figures \
  integration-figures-fail check-handoff-timing check-handoff-timing-fail handoff-timing-record
