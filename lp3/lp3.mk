# Release 3.2 is release 3.0 whose ports take no transfer while the logic behind them is in
# reset, the level shiraz_awg_lp3, laid out by release 3.1's recipe. Its sources are release
# 3.0's copy made with the patches of lp3/patches after those of lp/patches, and it keeps release
# 3.0's constraints. Each target below is release 3.0's or 3.1's own, run in a sub-make whose
# folders, patch list, tree and balance scripts and sign-off configuration are release 3.2's. A
# target of release 3.0 or 3.1 run by hand on these folders without all of those settings
# rebuilds the layout by that release's recipe.
LP3_BUILD ?= build/lp3
LP3_PATCHES := $(sort $(wildcard lp3/patches/*.patch))
LP3_SOURCE := $(LP3_BUILD)/base/src
LP3_FLOW := $(LP3_BUILD)/flow

LP3_RTL_SOURCES = $(LP3_SOURCE)/rtl/shiraz_pkg.sv \
  $(filter-out $(LP3_SOURCE)/rtl/shiraz_pkg.sv,$(sort $(wildcard $(LP3_SOURCE)/rtl/*.sv)))

# The tree step clocks the clk_core register that closes the register port's readies ahead of its
# branch, and the balance stage leaves it there (lp3/flow/early_sinks.tcl).
LP3_SETTINGS = LP_BUILD=$(LP3_BUILD)/base LP2_BUILD=$(LP3_BUILD) LP_PATCHES="$(LP_PATCHES) $(LP3_PATCHES)" \
  LP2_CTS="lp3/flow/cts.tcl $(LP_CTS) lp3/flow/early_sinks.tcl" \
  LP2_CLOCK_ECO="lp3/flow/clock_eco.tcl lp2/flow/clock_eco.tcl lp3/flow/early_sinks.tcl" LP2_TOML=signoff/shiraz_awg_lp3.toml \
  LP2_SIGNOFF_OUT=build/signoff/shiraz_awg_lp3 LP2_IDLE_OUT=build/signoff/shiraz_awg_lp3-idle

lp3-source:
	@$(MAKE) --no-print-directory lp-source $(LP3_SETTINGS)

LP3_STAGES := synth floorplan place cts route final handoff clock-report

$(addprefix lp3-,$(LP3_STAGES)): lp3-%:
	@$(MAKE) --no-print-directory lp2-$* $(LP3_SETTINGS)

lp3-clean:
	rm -rf $(LP3_BUILD)

.PHONY: lp3-source $(addprefix lp3-,$(LP3_STAGES)) lp3-clean
