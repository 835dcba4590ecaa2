# Release 4.0 is the long-shape derivative of release 3.0, the level shiraz_awg_long. Its sources
# are the release 3.0 copy with its own changes, a patch per unit in long/patches written against
# the release 3.0 names, and its new files in long/rtl. Every module and package is then renamed
# apart, so that both channel kinds compile into one chip simulation and one chip netlist: the top
# becomes shiraz_awg_long and every other shiraz_ name shiraz_long_. The macro models keep the
# kit's names.
LONG_TOP := shiraz_awg_long
LONG_BUILD ?= build/long
LONG_SOURCE := $(LONG_BUILD)/src
LONG_FLOW := $(LONG_BUILD)/flow
LONG_REPORTS := $(LONG_FLOW)/reports
LONG_LOGS := $(LONG_FLOW)/logs
LONG_HANDOFF := $(LONG_FLOW)/handoff
LONG_PATCHES := $(sort $(wildcard long/patches/*.patch))
LONG_FILES := $(sort $(shell find long/rtl long/constraints -type f 2>/dev/null))
LONG_SDC := $(LONG_SOURCE)/constraints/$(LONG_TOP)_func.sdc
LONG_SHIFT_SDC := $(LONG_SOURCE)/constraints/$(LONG_TOP)_shift.sdc

LONG_RTL_SOURCES = $(LONG_SOURCE)/rtl/shiraz_long_pkg.sv \
  $(filter-out $(LONG_SOURCE)/rtl/shiraz_long_pkg.sv,$(sort $(wildcard $(LONG_SOURCE)/rtl/*.sv)))

# renaming: the bench and the top, then every other module of the copy by its file name
long_rename = rename="-e s/\<shiraz_awg_tb\>/shiraz_awg_long_tb/g -e s/\<shiraz_awg\>/shiraz_awg_long/g"; \
  for module in $(1); do rename="$$rename -e s/\<shiraz_$$module\>/shiraz_long_$$module/g"; done; \
  sed -i -E $$rename $(2)

$(LONG_SOURCE)/.patched: $(LP_SOURCE)/.patched $(LONG_PATCHES) $(LONG_FILES) long/long.mk
	rm -rf $(LONG_SOURCE)
	mkdir -p $(LONG_SOURCE)
	cp -r $(LP_SOURCE)/. $(LONG_SOURCE)/
	rm -f $(LONG_SOURCE)/.patched
	for patch in $(LONG_PATCHES); do \
	  patch -p1 -s -N -E --no-backup-if-mismatch -d $(LONG_SOURCE) < $$patch || exit 1; \
	done
	$(if $(wildcard long/rtl),cp -r long/rtl/. $(LONG_SOURCE)/rtl/)
	$(if $(wildcard long/constraints),cp long/constraints/*.sdc $(LONG_SOURCE)/constraints/)
	cd $(LONG_SOURCE) && modules=$$(ls rtl/shiraz_*.sv | sed 's|rtl/shiraz_||; s|\.sv$$||' | grep -vx awg); \
	  files=$$(find rtl tb tests -name '*.sv' -o -name '*.svh'); \
	  $(call long_rename,$$modules,$$files) && \
	  for module in $$modules; do mv rtl/shiraz_$$module.sv rtl/shiraz_long_$$module.sv; done && \
	  mv rtl/shiraz_awg.sv rtl/$(LONG_TOP).sv && mv tb/shiraz_awg_tb.sv tb/$(LONG_TOP)_tb.sv && \
	  mv constraints/shiraz_awg_func.sdc constraints/$(LONG_TOP)_func.sdc && \
	  mv constraints/shiraz_awg_shift.sdc constraints/$(LONG_TOP)_shift.sdc
	cd $(LONG_SOURCE) && find . -type f ! -name .patched | sort | xargs sha256sum > .patched

long-source: $(LONG_SOURCE)/.patched

.PHONY: long-source

# layout stages
include long/flow.mk
