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
	@if $(call eco_stage,eco/place.tcl,$(ECO_FAIL)/far/patched.odb,$(ECO_FAIL)/far); then \
	  echo "$(ECO_FAIL)/far: the damaged run passed"; exit 1; fi
	@$(call eco_place_stops,$(ECO_FAIL)/far,more than 10.0 um)
	@if DAMAGE=moved $(call eco_stage,eco/place_fail.tcl,$(ECO_TRIAL)/cells/patched.odb,$(ECO_FAIL)/moved); then \
	  echo "$(ECO_FAIL)/moved: the damaged run passed"; exit 1; fi
	@$(call eco_place_stops,$(ECO_FAIL)/moved,start cells changed)

.PHONY: eco-place-trial eco-place-trial-fail
