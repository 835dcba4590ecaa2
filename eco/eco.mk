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

$(ECO_BUILD)/versions.txt: FORCE
	@mkdir -p $(@D)
	@$(MAKE) -s --no-print-directory tool-versions > $@

eco-start-record: final $(HANDOFF)/$(TOP).lef $(ECO_BUILD)/versions.txt
	python3 eco/start_check.py record $(START_RECORD) $(START_VERSIONS) $(ECO_BUILD)/versions.txt $(START_FILES)

$(ECO_BUILD)/start.checked: $(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.gds $(HANDOFF)/$(TOP).lef \
  $(START_RECORD) $(START_VERSIONS) $(ECO_BUILD)/versions.txt eco/start_check.py
	python3 eco/start_check.py compare $(START_RECORD) $(START_VERSIONS) $(ECO_BUILD)/versions.txt $(START_FILES) > $@.log; \
	  status=$$?; cat $@.log; [ $$status = 0 ] && cp $@.log $@

eco-start-check: $(ECO_BUILD)/start.checked

# a start whose DEF has one instance moved by a site
eco-start-check-fail: $(ECO_BUILD)/versions.txt
	@mkdir -p $(ECO_BUILD)/damaged
	@awk '!done && / PLACED \( [0-9]+ [0-9]+ \)/ { sub(/PLACED \( /, "PLACED ( 54"); done = 1 } { print }' \
	  $(BUILD)/6_final.def > $(ECO_BUILD)/damaged/6_final.def
	@$(call expect_failure,python3 eco/start_check.py compare $(START_RECORD) $(START_VERSIONS) $(ECO_BUILD)/versions.txt \
	  $(subst def=$(BUILD)/6_final.def,def=$(ECO_BUILD)/damaged/6_final.def,$(START_FILES)),$(ECO_BUILD)/damaged/start.log)

.PHONY: eco-start-record eco-start-check eco-start-check-fail
