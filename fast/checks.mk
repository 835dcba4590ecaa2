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
