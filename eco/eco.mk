# Release 1.1 is an ECO on the routed release 1.0 database. The frozen sources stay as they
# are; the changes to them are the patches in eco/patches, applied in order to a copy.
ECO_BUILD := build/eco
ECO_SOURCE := $(ECO_BUILD)/src
ECO_FLOW := $(ECO_BUILD)/flow
ECO_PATCHES := $(sort $(wildcard eco/patches/*.patch))
FROZEN_SOURCES := rtl tb model tests constraints

ECO_RTL_SOURCES = $(ECO_SOURCE)/rtl/shiraz_pkg.sv \
  $(filter-out $(ECO_SOURCE)/rtl/shiraz_pkg.sv,$(sort $(wildcard $(ECO_SOURCE)/rtl/*.sv)))

# the patched copy, made again whenever a frozen source or a patch changes
$(ECO_SOURCE)/.patched: $(shell find $(FROZEN_SOURCES) -type f) $(ECO_PATCHES) eco/eco.mk
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r $(FROZEN_SOURCES) $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 -s -N --no-backup-if-mismatch -d $(ECO_SOURCE) < $$patch || exit 1; \
	done
	touch $@

eco-source: $(ECO_SOURCE)/.patched

# synthesis of the patched copy, with the settings of release 1.0
$(ECO_FLOW)/1_synth.v: REPORTS := $(ECO_FLOW)/reports
$(ECO_FLOW)/1_synth.v: LOGS := $(ECO_FLOW)/logs
$(ECO_FLOW)/1_synth.v: RTL_SOURCES = $(ECO_RTL_SOURCES)
$(ECO_FLOW)/1_synth.v: SDC := $(ECO_SOURCE)/constraints/shiraz_awg_func.sdc
$(ECO_FLOW)/1_synth.v: $(ECO_SOURCE)/.patched tools/synth.tcl FORCE
	$(call stage,$(call run_synth,$@,$(LOGS)/1_synth.log))

eco-synth: $(ECO_FLOW)/1_synth.v

.PHONY: eco-source eco-synth

# the start: release 1.0's final layout from the unchanged tree, held to the digests of one rebuild
START_RECORD := runs/release-1.0-start.txt
START_VERSIONS := tools/release-1.0-versions.txt
START_FILES = odb=$(BUILD)/6_final.odb def=$(BUILD)/6_final.def gds=$(BUILD)/6_final.gds lef=$(HANDOFF)/$(TOP).lef

# written again only when its content changes, so that what depends on it is not redone
$(ECO_BUILD)/versions.txt: FORCE
	@mkdir -p $(@D)
	@$(MAKE) -s --no-print-directory tool-versions > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

eco-start-record: final $(HANDOFF)/$(TOP).lef $(ECO_BUILD)/versions.txt
	python3 eco/start_check.py record $(START_RECORD) $(START_VERSIONS) $(ECO_BUILD)/versions.txt $(START_FILES)

$(ECO_BUILD)/start.checked: $(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.gds $(HANDOFF)/$(TOP).lef \
  $(START_RECORD) $(START_VERSIONS) $(ECO_BUILD)/versions.txt eco/start_check.py
	python3 eco/start_check.py compare $(START_RECORD) $(START_VERSIONS) $(ECO_BUILD)/versions.txt $(START_FILES) > $@.log; \
	  status=$$?; cat $@.log; [ $$status = 0 ] && { cmp -s $@.log $@ || cp $@.log $@; }

eco-start-check: $(ECO_BUILD)/start.checked

# a start whose DEF has one instance moved by a site
eco-start-check-fail: $(ECO_BUILD)/versions.txt
	@mkdir -p $(ECO_BUILD)/damaged
	@awk '!done && / PLACED \( [0-9]+ [0-9]+ \)/ { sub(/PLACED \( /, "PLACED ( 54"); done = 1 } { print }' \
	  $(BUILD)/6_final.def > $(ECO_BUILD)/damaged/6_final.def
	@$(call expect_failure,python3 eco/start_check.py compare $(START_RECORD) $(START_VERSIONS) $(ECO_BUILD)/versions.txt \
	  $(subst def=$(BUILD)/6_final.def,def=$(ECO_BUILD)/damaged/6_final.def,$(START_FILES)),$(ECO_BUILD)/damaged/start.log)

.PHONY: eco-start-record eco-start-check eco-start-check-fail

# ECO stages on the release 1.0 database; each stage's reports and logs stay in the ECO's folder
ECO_SDC := $(ECO_SOURCE)/constraints/shiraz_awg_func.sdc
ECO_SDC_FILES = $(wildcard $(ECO_SOURCE)/constraints/*.sdc)
ECO_STAGES := $(ECO_FLOW)/start_nets.txt $(ECO_FLOW)/7_1_patch.odb $(ECO_FLOW)/7_2_place.odb \
  $(ECO_FLOW)/7_3_route.odb $(ECO_FLOW)/7_4_repair.odb $(ECO_FLOW)/7_final.odb $(ECO_FLOW)/7_final.gds

$(ECO_STAGES) $(ECO_FLOW)/7_2_place.png: REPORTS := $(ECO_FLOW)/reports
$(ECO_STAGES) $(ECO_FLOW)/7_2_place.png: LOGS := $(ECO_FLOW)/logs
$(ECO_STAGES): SDC := $(ECO_SDC)

$(ECO_FLOW)/start_nets.txt: $(BUILD)/6_final.odb eco/nets.tcl eco/start_nets.tcl $(ECO_BUILD)/start.checked
	@mkdir -p $(@D) $(LOGS)
	STAGE_INPUT=$< NETS_OUTPUT=$@ $(call run_pnr,eco/start_nets.tcl,$(LOGS)/start_nets.log)

$(ECO_FLOW)/7_3_route.odb: $(ECO_FLOW)/7_2_place.odb $(ECO_FLOW)/start_nets.txt $(ECO_SOURCE)/.patched \
  flow/setup.tcl flow/timing_report.tcl eco/nets.tcl eco/route.tcl FORCE
	$(call stage,START_NETS=$(ECO_FLOW)/start_nets.txt NEW_CELLS=$(ECO_FLOW)/7_2_place.new \
	  $(call timed_stage,eco/route.tcl,$<,route,1))

# The patch: the logic of the patched RTL that differs from the start, found by simulating both
# netlists and cut at nets equal in both, then applied to the start database and proved equal
# to the synthesized netlist of the patched RTL before anything is placed.
$(ECO_FLOW)/7_1_patch.edits.tcl: $(ECO_FLOW)/1_synth.v $(BUILD)/6_final.v eco/find_patch.py $(ECO_BUILD)/start.checked FORCE
	@mkdir -p $(@D) $(ECO_FLOW)/reports $(ECO_FLOW)/logs
	$(call stage,python3 eco/find_patch.py --start $(BUILD)/6_final.v --new $(ECO_FLOW)/1_synth.v \
	  $(foreach lib,$(LIBERTY) $(MACRO_LIBERTY),--lib $(lib)) --sync $(ECO_FLOW)/1_synth.sync \
	  --tcl $@ --report $(ECO_FLOW)/reports/7_1_patch.txt > $(ECO_FLOW)/logs/7_1_find_patch.log 2>&1 \
	  && tail -1 $(ECO_FLOW)/logs/7_1_find_patch.log || { tail -5 $(ECO_FLOW)/logs/7_1_find_patch.log; rm -f $@; exit 1; })

$(ECO_FLOW)/7_1_patch.odb: $(BUILD)/6_final.odb $(ECO_FLOW)/7_1_patch.edits.tcl $(ECO_FLOW)/1_synth.v flow/setup.tcl \
  eco/patch.tcl tools/eco_equivalence.sh FORCE
	$(call stage,ECO_EDITS=$(ECO_FLOW)/7_1_patch.edits.tcl $(call timed_stage,eco/patch.tcl,$<,patch,1) && \
	  $(call eco_proof,$(ECO_FLOW)/1_synth.v,$(ECO_FLOW)/7_1_patch.v,$(ECO_FLOW)/equivalence/patch,$(LOGS)/7_1_patch_proof.log))

eco-patch: $(ECO_FLOW)/7_1_patch.odb

# new cells legalized beside the locked start, spare clusters, clock leaves and chains
$(ECO_FLOW)/7_2_place.odb: $(ECO_FLOW)/7_1_patch.odb $(BUILD)/1_synth.sync flow/setup.tcl eco/place.tcl \
  eco/scan_hookup.tcl FORCE
	$(call stage,NEW_CELLS=$(ECO_FLOW)/7_1_patch.new $(call timed_stage,eco/place.tcl,$<,place,1))

# the spare clusters and the new cells on the layout
$(ECO_FLOW)/7_2_place.png: $(ECO_FLOW)/7_2_place.odb eco/spares_image.py FORCE
	$(call stage,SPARES_DEF=$(ECO_FLOW)/7_2_place.def SPARES_NEW=$(ECO_FLOW)/7_2_place.new SPARES_IMAGE=$@ \
	  QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -r eco/spares_image.py > $(LOGS)/7_2_place_image.log 2>&1)

# Repair rounds like those of release 1.0, on the new cells and the nets routed again only.
ISOLATION_BUFFER := BUFx2_ASAP7_75t_SL
eco_repair_rounds = input=$<; cells=$(ECO_FLOW)/7_2_place.new; nets=$(REPORTS)/eco_routed_nets.txt; \
  for round in 1 2 3; do \
    ROUND=$$round ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) HOLD_BUFFER=$(HOLD_BUFFER) \
    ISOLATION_BUFFER=$(ISOLATION_BUFFER) CORNERS="$(CORNERS)" CLOCK_TREE_BUILT=1 FILL_CELLS="$(FILL_CELLS)" \
    STAGE_INPUT=$$input STAGE_OUTPUT=$(@:.odb=) STEP=repair REPORTS=$(REPORTS) NEW_CELLS=$$cells TOUCHED_NETS=$$nets \
    $(call run_pnr,eco/repair.tcl,$(LOGS)/7_4_repair_$$round.log) || exit 1; \
    [ "$$(cat $(@:.odb=.left))" = 0 ] && break; \
    input=$@; cells=$(@:.odb=.new); nets=$(@:.odb=.nets); \
  done

$(ECO_FLOW)/7_4_repair.odb: $(ECO_FLOW)/7_3_route.odb $(ECO_SOURCE)/.patched flow/setup.tcl flow/timing_report.tcl \
  eco/nets.tcl eco/repair.tcl FORCE
	$(call stage,$(eco_repair_rounds))

$(ECO_FLOW)/7_final.odb: $(ECO_FLOW)/7_4_repair.odb $(ECO_SOURCE)/.patched flow/setup.tcl flow/final.tcl \
  flow/timing_report.tcl flow/clock_branches.tcl FORCE
	$(call stage,$(call timed_stage,flow/final.tcl,$<,final,1))

$(ECO_FLOW)/7_final.gds: $(ECO_FLOW)/7_final.odb flow/gds.py FORCE
	$(call stage,GDS_DEF=$(<:.odb=.def) GDS_OUTPUT=$@ $(KLAYOUT) -zz -r flow/gds.py > $(LOGS)/7_final_gds.log 2>&1)

eco-place: $(ECO_FLOW)/7_2_place.odb $(ECO_FLOW)/7_2_place.png
eco-route: $(ECO_FLOW)/7_3_route.odb
eco-repair: $(ECO_FLOW)/7_4_repair.odb
eco-final: $(ECO_FLOW)/7_final.odb $(ECO_FLOW)/7_final.gds

.PHONY: eco-patch eco-place eco-route eco-repair eco-final

# hand-off views of release 1.1, written as for release 1.0
ECO_HANDOFF := $(ECO_FLOW)/handoff
ECO_VIEWS := $(addprefix $(ECO_HANDOFF)/$(TOP),.gds .lef .v _slow.lib _fast.lib _slow.spef _fast.spef _func.sdc _shift.sdc)

$(ECO_HANDOFF)/$(TOP).gds: $(ECO_FLOW)/7_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(ECO_HANDOFF)/$(TOP)_slow.spef: $(ECO_FLOW)/7_final.odb flow/parasitics.tcl
	@mkdir -p $(@D) $(ECO_FLOW)/logs
	PARASITICS_DEF=$(ECO_FLOW)/7_final.def PARASITICS_OUTPUT=$@ \
	  openroad -no_splash -no_init -threads $(HANDOFF_THREADS) -exit flow/parasitics.tcl \
	  > $(ECO_FLOW)/logs/handoff_parasitics.log 2>&1

$(ECO_HANDOFF)/$(TOP)_fast.spef: $(ECO_HANDOFF)/$(TOP)_slow.spef
	cp $< $@

$(ECO_HANDOFF)/$(TOP).lef: REPORTS := $(ECO_FLOW)/reports
$(ECO_HANDOFF)/$(TOP).lef: SDC := $(ECO_SDC)
$(ECO_HANDOFF)/$(TOP).lef: $(ECO_FLOW)/7_final.odb flow/setup.tcl flow/handoff.tcl FORCE
	@mkdir -p $(@D)
	$(call stage,VIEWS=$(ECO_HANDOFF) PHYSICAL_CELLS="$(PHYSICAL_CELLS)" CORNERS="$(CORNERS)" CLOCK_TREE_BUILT=1 \
	  STAGE_INPUT=$< STEP=abstract REPORTS=$(REPORTS) $(call run_pnr,flow/handoff.tcl,$(ECO_FLOW)/logs/handoff_abstract.log))

$(ECO_HANDOFF)/$(TOP).v: $(ECO_HANDOFF)/$(TOP).lef

$(ECO_HANDOFF)/$(TOP)_%.lib: REPORTS := $(ECO_FLOW)/reports
$(ECO_HANDOFF)/$(TOP)_%.lib: $(ECO_FLOW)/7_final.odb $(ECO_HANDOFF)/$(TOP)_%.spef $(ECO_SOURCE)/.patched flow/setup.tcl \
  flow/handoff.tcl FORCE
	@mkdir -p $(ECO_HANDOFF)/model_sdc
	for file in $(ECO_SDC_FILES); do grep -v 'set_driving_cell' $$file > $(ECO_HANDOFF)/model_sdc/$$(basename $$file); done
	$(call stage,VIEWS=$(ECO_HANDOFF) SPEF=$(ECO_HANDOFF)/$(TOP)_$*.spef CORNERS=$* CLOCK_TREE_BUILT=1 \
	  SDC=$(ECO_HANDOFF)/model_sdc/$(notdir $(ECO_SDC)) STAGE_INPUT=$< STEP=model REPORTS=$(REPORTS) \
	  $(call run_pnr,flow/handoff.tcl,$(ECO_FLOW)/logs/handoff_$*.log))

$(ECO_FLOW)/handoff_arrivals_%.tcl: $(ECO_HANDOFF)/$(TOP).v $(ECO_HANDOFF)/$(TOP)_%.spef $(ECO_SOURCE)/.patched flow/handoff_sdc.tcl
	STEP=measure CORNER=$* NETLIST=$(ECO_HANDOFF)/$(TOP).v SPEF=$(ECO_HANDOFF)/$(TOP)_$*.spef SDC=$(ECO_SDC) \
	  ARRIVALS=$@ $(HANDOFF_STA) flow/handoff_sdc.tcl > $(ECO_FLOW)/logs/handoff_arrivals_$*.log 2>&1

$(ECO_HANDOFF)/$(TOP)_%.sdc: $(ECO_SOURCE)/.patched flow/handoff_sdc.tcl \
  $(ECO_FLOW)/handoff_arrivals_slow.tcl $(ECO_FLOW)/handoff_arrivals_fast.tcl
	STEP=write MODE=$* CORNER=slow NETLIST=$(ECO_HANDOFF)/$(TOP).v SDC=$(ECO_SOURCE)/constraints/$(TOP)_$*.sdc OUTPUT=$@ \
	  ARRIVALS_SLOW=$(ECO_FLOW)/handoff_arrivals_slow.tcl ARRIVALS_FAST=$(ECO_FLOW)/handoff_arrivals_fast.tcl \
	  $(HANDOFF_STA) flow/handoff_sdc.tcl > $(ECO_FLOW)/logs/handoff_sdc_$*.log 2>&1

eco-handoff: $(ECO_VIEWS)

# The abstract of release 1.1 against release 1.0's: the size, the pins and their shapes must be
# equal line for line. Its obstructions carry the routed wires, so they follow the ECO's routing,
# and the check counts them by layer.
eco-check-lef: $(ECO_HANDOFF)/$(TOP).lef
	@python3 eco/lef_compare.py $(HANDOFF)/$(TOP).lef $<

# an abstract with one pin shape moved by a track
eco-check-lef-fail: $(ECO_HANDOFF)/$(TOP).lef
	@mkdir -p $(ECO_BUILD)/damaged
	@awk '/PIN scan_en/ { pin = 1 } pin && /^ *RECT / && !done { sub(/RECT +[0-9.]+/, "RECT  28.2"); done = 1 } { print }' \
	  $< > $(ECO_BUILD)/damaged/$(TOP).lef
	@$(call expect_failure,python3 eco/lef_compare.py $(HANDOFF)/$(TOP).lef $(ECO_BUILD)/damaged/$(TOP).lef,$(ECO_BUILD)/damaged/lef.log)

.PHONY: eco-handoff eco-check-lef eco-check-lef-fail

# the whole sign-off of release 1.1: the sign-off command, the idle power run and the project's
# own checks, on the ECO's layout and views
ECO_SIGNOFF_OUT := build/signoff/shiraz_awg_eco1
ECO_IDLE_OUT := build/signoff/shiraz_awg_eco1-idle
ECO_CHECKS := build/eco/checks
ECO_CHECK_VARIABLES = FLOW_BUILD=$(ECO_FLOW) CHECKS_BUILD=$(ECO_CHECKS) PLACED_DEF=$(ECO_FLOW)/7_final.def \
  FOUR_STATE_NETLIST=$(ECO_HANDOFF)/$(TOP).v CHECK_RTL_FILES="$(ECO_RTL_SOURCES)" HIERARCHY_SOURCES="$(ECO_RTL_SOURCES)" \
  SCAN_DEF=$(ECO_FLOW)/7_final.def SLVT_DESIGN=$(ECO_FLOW)/7_final.def UNITS_DEF=$(ECO_FLOW)/7_final.def \
  VIEW_DIR=$(ECO_HANDOFF) VIEW_DEF=$(ECO_FLOW)/7_final.def HANDOFF_VIEWS=$(ECO_HANDOFF) \
  SIGNOFF_REPORT=$(ECO_SIGNOFF_OUT)/report.json CLOCK_CONSTRAINTS=$(ECO_SDC) HANDOFF_UNTIMED=none
ECO_FINAL_CHECKS := check-floorplan check-four-state check-scan-shift check-slvt check-units eco-clock-report \
  check-views check-handoff-timing

# the clock report on the ECO's layout, with its hand-off parasitics
$(ECO_FLOW)/reports/7_final_clock_report.txt: $(ECO_FLOW)/7_final.odb $(ECO_HANDOFF)/$(TOP)_slow.spef \
  checks/clock_report.tcl FORCE
	$(call stage,CLOCK_DEF=$(ECO_FLOW)/7_final.def CLOCK_SDC=$(ECO_SDC) SPEF=$(ECO_HANDOFF)/$(TOP)_slow.spef \
	  openroad -no_splash -exit checks/clock_report.tcl > $@.log 2>&1; status=$$?; \
	  grep -v '^\[\|^read ' $@.log > $@; cat $@; exit $$status)

eco-clock-report: $(ECO_FLOW)/reports/7_final_clock_report.txt

signoff-run-eco: eco-final eco-handoff macro-views
	signoff run signoff/shiraz_awg_eco1.toml --out $(ECO_SIGNOFF_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-idle-eco: eco-final macro-views
	signoff run signoff/shiraz_awg_eco1.toml --only power -D power_run=idle --out $(ECO_IDLE_OUT) -j $(SIGNOFF_JOBS)

signoff-checks-eco: eco-final eco-handoff
	@status=0; \
	$(MAKE) --no-print-directory eco-start-check || status=1; \
	$(MAKE) --no-print-directory eco-check-lef || status=1; \
	for target in $(ECO_FINAL_CHECKS); do \
	  $(MAKE) --no-print-directory $$target $(ECO_CHECK_VARIABLES) || status=1; \
	done; \
	$(MAKE) --no-print-directory check-idle-power IDLE_POWER=$(ECO_IDLE_OUT)/report.json \
	  WORKLOAD_POWER=$(ECO_SIGNOFF_OUT)/report.json || status=1; \
	exit $$status

eco-clean:
	rm -rf $(ECO_BUILD)

.PHONY: eco-clock-report signoff-run-eco signoff-idle-eco signoff-checks-eco eco-clean

eco: eco-final eco-handoff

.PHONY: eco

# The placement stage on trial inputs, before the patch stage exists: the release 1.0
# database with no new cell, and with the cells of eco/place_trial.tcl. Each trial leaves
# its database, DEF, reports and picture in its own folder.
ECO_START ?= $(BUILD)/6_final.odb
ECO_START_SYNC ?= $(dir $(ECO_START))1_synth.sync
ECO_TRIAL := $(ECO_BUILD)/trial
ECO_TRIAL_GATE ?=

# stage session: $(1) script, $(2) input database, $(3) folder
eco_stage = CORNERS="$(CORNERS)" CLOCK_TREE_BUILT=1 SYNC_LIST=$(ECO_START_SYNC) STAGE_INPUT=$(2) \
  STAGE_OUTPUT=$(3)/5_4_spares NEW_CELLS=$(3)/new_cells.txt REPORTS=$(3)/reports $(call run_pnr,$(1),$(3)/place.log)

# the stage and its picture: $(1) input database, $(2) folder
eco_place = $(call eco_stage,eco/place.tcl,$(1),$(2)) && \
  SPARES_DEF=$(2)/5_4_spares.def SPARES_NEW=$(2)/5_4_spares.new SPARES_IMAGE=$(2)/spares.png \
  QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -r eco/spares_image.py > $(2)/image.log 2>&1

eco-place-trial: $(ECO_START)
	rm -rf $(ECO_TRIAL)
	mkdir -p $(ECO_TRIAL)/empty/reports $(ECO_TRIAL)/cells/reports
	: > $(ECO_TRIAL)/empty/new_cells.txt
	$(call eco_place,$(ECO_START),$(ECO_TRIAL)/empty)
	CORNERS="$(CORNERS)" CLOCK_TREE_BUILT=1 TRIAL_GATE=$(ECO_TRIAL_GATE) STAGE_INPUT=$(ECO_START) \
	  STAGE_OUTPUT=$(ECO_TRIAL)/cells/patched NEW_CELLS=$(ECO_TRIAL)/cells/new_cells.txt \
	  $(call run_pnr,eco/place_trial.tcl,$(ECO_TRIAL)/cells/trial.log)
	$(call eco_place,$(ECO_TRIAL)/cells/patched.odb,$(ECO_TRIAL)/cells)
	@grep -hE 'eco place: ([0-9]|largest)' $(ECO_TRIAL)/empty/place.log $(ECO_TRIAL)/cells/place.log

# The stage must stop on a list that leaves out a new flop, on a new cell far from where the
# patch put it and on a start cell that moved.
ECO_FAIL := $(ECO_TRIAL)/fail

# $(1) folder of the damaged run, $(2) message that the stage must stop with
define eco_place_stops
grep -q '$(2)' $(1)/place.log || { tail -n 5 $(1)/place.log; echo "$(1): the stage did not stop with '$(2)'"; exit 1; }; \
grep -h '^Error: ' $(1)/place.log; echo "stopped on the damaged run, as it should"
endef

eco-place-trial-fail: eco-place-trial
	mkdir -p $(ECO_FAIL)/short/reports $(ECO_FAIL)/far/reports $(ECO_FAIL)/moved/reports
	head -n 2 $(ECO_TRIAL)/cells/new_cells.txt > $(ECO_FAIL)/short/new_cells.txt
	cp $(ECO_TRIAL)/cells/new_cells.txt $(ECO_FAIL)/far/new_cells.txt
	cp $(ECO_TRIAL)/cells/new_cells.txt $(ECO_FAIL)/moved/new_cells.txt
	DAMAGE=far CORNERS="$(CORNERS)" CLOCK_TREE_BUILT=1 STAGE_INPUT=$(ECO_TRIAL)/cells/patched.odb \
	  STAGE_OUTPUT=$(ECO_FAIL)/far/patched $(call run_pnr,eco/place_fail.tcl,$(ECO_FAIL)/far/damage.log)
	@if $(call eco_stage,eco/place.tcl,$(ECO_TRIAL)/cells/patched.odb,$(ECO_FAIL)/short); then \
	  echo "$(ECO_FAIL)/short: the damaged run passed"; exit 1; fi
	@$(call eco_place_stops,$(ECO_FAIL)/short,clk_core drives 2 pins)
	@if DISPLACEMENT_LIMIT=10.0 $(call eco_stage,eco/place.tcl,$(ECO_FAIL)/far/patched.odb,$(ECO_FAIL)/far); then \
	  echo "$(ECO_FAIL)/far: the damaged run passed"; exit 1; fi
	@$(call eco_place_stops,$(ECO_FAIL)/far,more than 10.0 um)
	@if DAMAGE=moved $(call eco_stage,eco/place_fail.tcl,$(ECO_TRIAL)/cells/patched.odb,$(ECO_FAIL)/moved); then \
	  echo "$(ECO_FAIL)/moved: the damaged run passed"; exit 1; fi
	@$(call eco_place_stops,$(ECO_FAIL)/moved,start cells changed)

.PHONY: eco-place-trial eco-place-trial-fail
