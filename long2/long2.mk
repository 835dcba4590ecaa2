# Release 4.1 is release 4.0 built on release 3.2, the level shiraz_awg_long2. Its copy is made
# as release 4.0's is, from the release 3.2 copy: the patches in long/patches, the files in
# long/rtl and long/constraints, then the renaming apart of release 4.0.
LONG2_BUILD ?= build/long2
LONG2_SOURCE := $(LONG2_BUILD)/src
LONG2_PATCHES := $(sort $(wildcard long2/patches/*.patch))

LONG2_RTL_SOURCES = $(LONG2_SOURCE)/rtl/shiraz_long_pkg.sv \
  $(filter-out $(LONG2_SOURCE)/rtl/shiraz_long_pkg.sv,$(sort $(wildcard $(LONG2_SOURCE)/rtl/*.sv)))

$(LONG2_SOURCE)/.patched: $(LP3_SOURCE)/.patched $(LONG_PATCHES) $(LONG2_PATCHES) $(LONG_FILES) long/long.mk \
  long2/long2.mk
	rm -rf $(LONG2_SOURCE)
	mkdir -p $(LONG2_SOURCE)
	cp -r $(LP3_SOURCE)/. $(LONG2_SOURCE)/
	rm -f $(LONG2_SOURCE)/.patched
	for patch in $(LONG_PATCHES) $(LONG2_PATCHES); do \
	  patch -p1 -s -N -E --no-backup-if-mismatch -d $(LONG2_SOURCE) < $$patch || exit 1; \
	done
	$(if $(wildcard long/rtl),cp -r long/rtl/. $(LONG2_SOURCE)/rtl/)
	$(if $(wildcard long/constraints),cp long/constraints/*.sdc $(LONG2_SOURCE)/constraints/)
	cd $(LONG2_SOURCE) && modules=$$(ls rtl/shiraz_*.sv | sed 's|rtl/shiraz_||; s|\.sv$$||' | grep -vx awg); \
	  files=$$(find rtl tb tests -name '*.sv' -o -name '*.svh'); \
	  $(call long_rename,$$modules,$$files) && \
	  for module in $$modules; do mv rtl/shiraz_$$module.sv rtl/shiraz_long_$$module.sv; done && \
	  mv rtl/shiraz_awg.sv rtl/$(LONG_TOP).sv && mv tb/shiraz_awg_tb.sv tb/$(LONG_TOP)_tb.sv && \
	  mv constraints/shiraz_awg_func.sdc constraints/$(LONG_TOP)_func.sdc && \
	  mv constraints/shiraz_awg_shift.sdc constraints/$(LONG_TOP)_shift.sdc
	cd $(LONG2_SOURCE) && find . -type f ! -name .patched | sort | xargs sha256sum > .patched

long2-source: $(LONG2_SOURCE)/.patched

long2-clean:
	rm -rf $(LONG2_BUILD)

.PHONY: long2-source long2-clean
