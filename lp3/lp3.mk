# Release 3.2 is release 3.0 whose ports take no transfer while the logic behind them is in
# reset, the level shiraz_awg_lp3. Its sources are the release 3.0 copy with a patch per unit in
# lp3/patches, and it keeps release 3.0's constraints. The marker holds the digest of every file
# in the copy, as release 3.0's does.
LP3_BUILD ?= build/lp3
LP3_SOURCE := $(LP3_BUILD)/src
LP3_PATCHES := $(sort $(wildcard lp3/patches/*.patch))

LP3_RTL_SOURCES = $(LP3_SOURCE)/rtl/shiraz_pkg.sv \
  $(filter-out $(LP3_SOURCE)/rtl/shiraz_pkg.sv,$(sort $(wildcard $(LP3_SOURCE)/rtl/*.sv)))

$(LP3_SOURCE)/.patched: $(LP_SOURCE)/.patched $(LP3_PATCHES) lp3/lp3.mk
	rm -rf $(LP3_SOURCE)
	mkdir -p $(LP3_SOURCE)
	cp -r $(LP_SOURCE)/. $(LP3_SOURCE)/
	rm -f $(LP3_SOURCE)/.patched
	for patch in $(LP3_PATCHES); do \
	  patch -p1 -s -N --no-backup-if-mismatch -d $(LP3_SOURCE) < $$patch || exit 1; \
	done
	cd $(LP3_SOURCE) && find . -type f ! -name .patched | sort | xargs sha256sum > .patched

lp3-source: $(LP3_SOURCE)/.patched

lp3-clean:
	rm -rf $(LP3_BUILD)

.PHONY: lp3-source lp3-clean
