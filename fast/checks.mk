# The grade's views are written as those of release 1.0, from its own constraints, and its
# abstract as that of release 1.2. Its checks are those of the releases before.
FAST_CHECKS := $(FAST_BUILD)/checks
FAST_FINAL := $(FAST_FLOW)/6_final
FAST_VIEWS := $(addprefix $(FAST_HANDOFF)/$(TOP),.gds .lef .v _slow.lib _fast.lib _slow.spef _fast.spef _func.sdc _shift.sdc)

# hand-off views
$(FAST_HANDOFF)/$(TOP).gds: $(FAST_FINAL).gds
	@mkdir -p $(@D)
	cp $< $@

$(FAST_HANDOFF)/$(TOP)_slow.spef: $(FAST_FINAL).odb flow/parasitics.tcl
	@mkdir -p $(@D) $(FAST_LOGS)
	PARASITICS_DEF=$(FAST_FINAL).def PARASITICS_OUTPUT=$@ \
	  openroad -no_splash -no_init -threads $(HANDOFF_THREADS) -exit flow/parasitics.tcl > $(FAST_LOGS)/handoff_parasitics.log 2>&1

$(FAST_HANDOFF)/$(TOP)_fast.spef: $(FAST_HANDOFF)/$(TOP)_slow.spef
	cp $< $@

# the netlist without taps and fill, from the step that writes the abstract up to release 1.1
$(FAST_HANDOFF)/$(TOP).v: $(FAST_FINAL).odb $(FAST_SDC_FILES) flow/setup.tcl flow/handoff.tcl FORCE
	@mkdir -p $(@D) $(FAST_FLOW)/netlist_views
	$(call stage,$(fast_env) VIEWS=$(FAST_FLOW)/netlist_views PHYSICAL_CELLS="$(PHYSICAL_CELLS)" CORNERS="$(CORNERS)" \
	  CLOCK_TREE_BUILT=1 STAGE_INPUT=$< STEP=abstract REPORTS=$(FAST_REPORTS) \
	  $(call run_pnr,flow/handoff.tcl,$(FAST_LOGS)/handoff_netlist.log) && \
	  cp $(FAST_FLOW)/netlist_views/$(TOP).v $@)

# one corner a session, from constraints without the driving cells of the inputs
$(FAST_HANDOFF)/$(TOP)_%.lib: $(FAST_FINAL).odb $(FAST_HANDOFF)/$(TOP)_%.spef $(FAST_SDC_FILES) flow/setup.tcl \
  flow/handoff.tcl FORCE
	@mkdir -p $(FAST_HANDOFF)/model_sdc
	for file in $(FAST_SOURCE)/constraints/*.sdc; do \
	  grep -v 'set_driving_cell' $$file > $(FAST_HANDOFF)/model_sdc/$$(basename $$file); done
	$(call stage,VIEWS=$(FAST_HANDOFF) SPEF=$(FAST_HANDOFF)/$(TOP)_$*.spef CORNERS=$* CLOCK_TREE_BUILT=1 \
	  SDC=$(FAST_HANDOFF)/model_sdc/$(notdir $(FAST_SDC)) STAGE_INPUT=$< STEP=model REPORTS=$(FAST_REPORTS) \
	  $(call run_pnr,flow/handoff.tcl,$(FAST_LOGS)/handoff_$*.log))

$(FAST_FLOW)/handoff_arrivals_%.tcl: $(FAST_HANDOFF)/$(TOP).v $(FAST_HANDOFF)/$(TOP)_%.spef $(FAST_SDC_FILES) \
  flow/handoff_sdc.tcl
	@mkdir -p $(FAST_LOGS)
	STEP=measure CORNER=$* NETLIST=$(FAST_HANDOFF)/$(TOP).v SPEF=$(FAST_HANDOFF)/$(TOP)_$*.spef SDC=$(FAST_SDC) \
	  ARRIVALS=$@ $(HANDOFF_STA) flow/handoff_sdc.tcl > $(FAST_LOGS)/handoff_arrivals_$*.log 2>&1

$(FAST_HANDOFF)/$(TOP)_%.sdc: $(FAST_SDC_FILES) flow/handoff_sdc.tcl \
  $(FAST_FLOW)/handoff_arrivals_slow.tcl $(FAST_FLOW)/handoff_arrivals_fast.tcl
	STEP=write MODE=$* CORNER=slow NETLIST=$(FAST_HANDOFF)/$(TOP).v SDC=$(FAST_SOURCE)/constraints/$(TOP)_$*.sdc OUTPUT=$@ \
	  ARRIVALS_SLOW=$(FAST_FLOW)/handoff_arrivals_slow.tcl ARRIVALS_FAST=$(FAST_FLOW)/handoff_arrivals_fast.tcl \
	  $(HANDOFF_STA) flow/handoff_sdc.tcl > $(FAST_LOGS)/handoff_sdc_$*.log 2>&1

# The abstract, its check and its chip trial are those of release 1.2 (eco/eco2/abstract.mk),
# run with the grade's folders. Its pins and size are held to the release 1.2 abstract.
FAST_ABSTRACT_VARIABLES = ABSTRACT_INPUT=$(FAST_FINAL).odb ABSTRACT_OUTPUT=$(FAST_HANDOFF)/$(TOP).lef \
  ABSTRACT_FOLDER=$(FAST_FLOW)/abstract ABSTRACT_REFERENCE=$(ECO2_HANDOFF)/$(TOP).lef

# The inner make has the rule of abstract.mk for this file, and this one would call itself.
ifneq ($(ABSTRACT_OUTPUT),$(FAST_HANDOFF)/$(TOP).lef)
$(FAST_HANDOFF)/$(TOP).lef: FORCE
	@$(MAKE) --no-print-directory eco2-abstract $(FAST_ABSTRACT_VARIABLES)
endif

fast-handoff: $(FAST_VIEWS)

fast-check-abstract fast-check-abstract-fail fast-abstract-trial fast-abstract-trial-fail: fast-%: $(FAST_HANDOFF)/$(TOP).lef
	@$(MAKE) --no-print-directory eco2-$* $(FAST_ABSTRACT_VARIABLES)

.PHONY: fast-handoff fast-check-abstract fast-check-abstract-fail fast-abstract-trial fast-abstract-trial-fail

# size and every pin against the release 1.2 abstract
FAST_PIN_REFERENCE := $(ECO2_HANDOFF)/$(TOP).lef

fast-check-pins: $(FAST_HANDOFF)/$(TOP).lef
	@python3 fast/pin_compare.py $(FAST_PIN_REFERENCE) $<

# The release 1.2 abstract must pass against itself, and a copy with scan_en one M5 track to
# the east must fail.
fast-check-pins-fail: $(FAST_PIN_REFERENCE)
	@mkdir -p $(FAST_CHECKS)/damaged
	@python3 fast/pin_compare.py $< $< > $(FAST_CHECKS)/damaged/pins_intact.log \
	  || { cat $(FAST_CHECKS)/damaged/pins_intact.log; exit 1; }
	@awk '/^ *PIN scan_en$$/ { pin = 1 } pin && /^ *RECT / && !done { $$2 += 0.048; $$4 += 0.048; done = 1 } { print }' \
	  $< > $(FAST_CHECKS)/damaged/pins.lef
	@! cmp -s $< $(FAST_CHECKS)/damaged/pins.lef
	@$(call expect_failure,python3 fast/pin_compare.py $< $(FAST_CHECKS)/damaged/pins.lef,$(FAST_CHECKS)/damaged/pins.log)

.PHONY: fast-check-pins fast-check-pins-fail

# The grade's outline is that of release 1.2, so the floorplan check measures the starting
# utilization on it from the first synthesis instead of reading the flow's setting.
FAST_OUTLINE := 181.062 129.33
FAST_FLOW_SETTINGS := flow/*.tcl fast/flow/*.tcl

$(FAST_CHECKS)/synthesized_area.txt: $(FAST_FLOW)/1_synth.v checks/synth_area.tcl
	@mkdir -p $(@D)
	@AREA_NETLIST=$< $(OPENROAD_CHECK) checks/synth_area.tcl > $@.log 2>&1 \
	  || { $(call show_results,$@.log); echo "synthesized area of $<: FAIL"; exit 1; }
	@grep '^synthesized area ' $@.log > $@

# $(1) layout, $(2) cell and macro area
fast_floorplan_check = SYNTHESIZED_AREA="$(2)" DIE_OUTLINE="$(FAST_OUTLINE)" \
  $(call floorplan_check,$(1),$(FAST_FLOW_SETTINGS))

fast-check-floorplan fast-check-floorplan-fail: private HIERARCHY_SOURCES = $(FAST_RTL_SOURCES)

fast-check-floorplan: $(FAST_CHECKS)/synthesized_area.txt
	@$(call fast_floorplan_check,$(FAST_FINAL).def,$$(cut -d' ' -f3-4 $<)) > $(FAST_CHECKS)/floorplan.log 2>&1; \
	status=$$?; $(call show_results,$(FAST_CHECKS)/floorplan.log); exit $$status

# The release 1.2 layout one site wider, which keeps its aspect and its pins on their edges, and
# the grade's layout with no synthesized area.
fast-check-floorplan-fail: $(FAST_CHECKS)/synthesized_area.txt
	@mkdir -p $(FAST_CHECKS)/damaged
	@sed 's/^DIEAREA ( 0 0 ) ( 181062 129330 ) ;$$/DIEAREA ( 0 0 ) ( 181116 129330 ) ;/' $(ECO2_FLOW)/8_final.def \
	  > $(FAST_CHECKS)/damaged/outline.def
	@! cmp -s $(ECO2_FLOW)/8_final.def $(FAST_CHECKS)/damaged/outline.def
	@$(call expect_failure,$(call fast_floorplan_check,$(FAST_CHECKS)/damaged/outline.def,$$(cut -d' ' -f3-4 $<)),\
	  $(FAST_CHECKS)/damaged/outline.log)
	@$(call expect_failure,$(call fast_floorplan_check,$(FAST_FINAL).def,),$(FAST_CHECKS)/damaged/no_area.log)

.PHONY: fast-check-floorplan fast-check-floorplan-fail

# clock report, with the grade's limit on the insertion at the DAC and command port registers
FAST_PORT_INSERTION_MAX := 230
FAST_CLOCK_REPORT := $(FAST_REPORTS)/6_final_clock_report.txt

# $(1) layout, $(2) constraints, $(3) parasitics
fast_clock_check = CLOCK_DEF=$(1) CLOCK_SDC=$(2) SPEF=$(3) PORT_INSERTION_MAX=$(FAST_PORT_INSERTION_MAX) \
  openroad -no_splash -exit checks/clock_report.tcl

$(FAST_CLOCK_REPORT): $(FAST_FINAL).odb $(FAST_HANDOFF)/$(TOP)_slow.spef $(FAST_SDC_FILES) checks/clock_report.tcl FORCE
	@mkdir -p $(@D)
	@$(call fast_clock_check,$(FAST_FINAL).def,$(FAST_SDC),$(FAST_HANDOFF)/$(TOP)_slow.spef) > $@.log 2>&1; status=$$?; \
	grep -v '^\[\|^read ' $@.log > $@; cat $@; exit $$status

fast-clock-report: $(FAST_CLOCK_REPORT)

# The release 1.2 layout, whose tree was built for 350 ps, must fail on both groups of port
# registers and on nothing else, and the grade's layout must fail without constraints.
fast-clock-report-fail: $(FAST_FINAL).odb $(FAST_HANDOFF)/$(TOP)_slow.spef $(ECO2_FLOW)/8_final.odb \
  $(ECO2_HANDOFF)/$(TOP)_slow.spef
	@mkdir -p $(FAST_CHECKS)/damaged
	@$(call expect_failure,$(call fast_clock_check,$(FAST_FINAL).def,,$(FAST_HANDOFF)/$(TOP)_slow.spef),\
	  $(FAST_CHECKS)/damaged/clock_report_no_sdc.log)
	@$(call expect_failure,$(call fast_clock_check,$(ECO2_FLOW)/8_final.def,$(ECO2_SDC),$(ECO2_HANDOFF)/$(TOP)_slow.spef),\
	  $(FAST_CHECKS)/damaged/clock_report.log)
	@[ "$$(grep -c 'FAIL$$' $(FAST_CHECKS)/damaged/clock_report.log)" = 2 ] \
	  && grep -q '^u_mix registers insertion.*FAIL$$' $(FAST_CHECKS)/damaged/clock_report.log \
	  && grep -q '^clk_cmd port registers insertion.*FAIL$$' $(FAST_CHECKS)/damaged/clock_report.log \
	  || { echo "the release 1.2 layout did not fail on the port registers alone"; exit 1; }

.PHONY: fast-clock-report fast-clock-report-fail

# scan shift of the 1.2 function: the two CTRL bits that only a power-up clears are named flops
# of the grade's own synthesis
FAST_SCAN_VARIABLES = FLOW_BUILD=$(FAST_FLOW) CHECKS_BUILD=$(FAST_CHECKS) SCAN_DEF=$(FAST_FINAL).def \
  SCAN_BENCH=$(FAST_SOURCE)/tests/scan_shift_tb.sv \
  'SCAN_FLOPS=u_regs.offset_binary$$$$_DFFE_PP_ u_regs.sync_active_low$$$$_DFFE_PP_'

fast-check-scan-shift: $(FAST_SOURCE)/.patched
	@$(MAKE) --no-print-directory check-scan-shift $(FAST_SCAN_VARIABLES)

# a chain cut, no reset after the shift, and a reset of one domain only
fast-check-scan-shift-fail: $(FAST_SOURCE)/.patched
	@$(MAKE) --no-print-directory check-scan-shift-fail $(FAST_SCAN_VARIABLES)
	@$(MAKE) --no-print-directory scan-shift-procedures-fail $(FAST_SCAN_VARIABLES)

.PHONY: fast-check-scan-shift fast-check-scan-shift-fail

# the checks of the releases before, with the grade's files
FAST_SIGNOFF_OUT := build/signoff/shiraz_awg_fast
FAST_IDLE_OUT := build/signoff/shiraz_awg_fast-idle
FAST_CHECK_VARIABLES = FLOW_BUILD=$(FAST_FLOW) CHECKS_BUILD=$(FAST_CHECKS) \
  FOUR_STATE_NETLIST=$(FAST_HANDOFF)/$(TOP).v CHECK_RTL_FILES="$(FAST_RTL_SOURCES)" \
  SLVT_DESIGN=$(FAST_FINAL).def UNITS_DEF=$(FAST_FINAL).def \
  VIEW_DIR=$(FAST_HANDOFF) VIEW_DEF=$(FAST_FINAL).def HANDOFF_VIEWS=$(FAST_HANDOFF) \
  SIGNOFF_REPORT=$(FAST_SIGNOFF_OUT)/report.json HANDOFF_UNTIMED=none
FAST_FINAL_CHECKS := check-four-state check-slvt check-units check-views check-handoff-timing

# The grade's floorplan places the mixer and DAC registers at the east edge and the timebase_sync
# register at its pin, and leaves the engines and interpolators to the placer, which puts one
# engine and its interpolator in the west column. Their places are printed, not judged.
FAST_CHECK_VARIABLES += UNITS_OPTIONS="--unplanned engine0 --unplanned engine1 --unplanned interp0 --unplanned interp1"
FAST_OWN_CHECKS := fast-check-floorplan fast-clock-report fast-check-scan-shift fast-check-abstract \
  fast-abstract-trial fast-check-pins

signoff-run-fast: fast-final fast-handoff macro-views
	signoff run signoff/shiraz_awg_fast.toml --out $(FAST_SIGNOFF_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-idle-fast: fast-final macro-views
	signoff run signoff/shiraz_awg_fast.toml --only power -D power_run=idle --out $(FAST_IDLE_OUT) -j $(SIGNOFF_JOBS)

signoff-checks-fast: fast-final fast-handoff
	@status=0; \
	for target in $(FAST_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	for target in $(FAST_FINAL_CHECKS); do \
	  $(MAKE) --no-print-directory $$target $(FAST_CHECK_VARIABLES) || status=1; \
	done; \
	$(MAKE) --no-print-directory check-idle-power IDLE_POWER=$(FAST_IDLE_OUT)/report.json \
	  WORKLOAD_POWER=$(FAST_SIGNOFF_OUT)/report.json || status=1; \
	exit $$status

# each check of the grade on its bad inputs
FAST_OWN_FAIL_CHECKS := fast-check-floorplan-fail fast-clock-report-fail fast-check-scan-shift-fail \
  fast-check-abstract-fail fast-abstract-trial-fail fast-check-pins-fail
FAST_FINAL_FAIL_CHECKS := check-units-fail check-views-fail check-views-clocks-fail

signoff-checks-fast-fail: fast-final fast-handoff
	@status=0; \
	for target in $(FAST_OWN_FAIL_CHECKS); do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	for target in $(FAST_FINAL_FAIL_CHECKS); do \
	  $(MAKE) --no-print-directory $$target $(FAST_CHECK_VARIABLES) || status=1; \
	done; \
	exit $$status

.PHONY: signoff-run-fast signoff-idle-fast signoff-checks-fast signoff-checks-fast-fail
