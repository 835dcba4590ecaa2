# Release 4.1 is release 4.0 built on release 3.2, the level shiraz_awg_long2. Its copy, layout
# and checks are release 4.0's own, run in a sub-make whose folders are release 4.1's and whose
# release 3.0 copy is release 3.2's, with release 4.1's tree and balance scripts and sign-off
# configuration. A target of release 4.0 run by hand on these folders without all of those
# settings rebuilds the layout by release 4.0's recipe.
# Its bench reads its own cases, tests/cases/long2, made by release 4.0's generator in its copy,
# which carries release 3.2's rule for a write held through a core reset (lp3/checks.mk).
# Its tree and balance stages treat the register that closes the register port's readies as
# release 3.2's do (lp3/flow/early_sinks.tcl).
LONG2_BUILD ?= build/long2
LONG2_SOURCE := $(LONG2_BUILD)/src
LONG2_FLOW := $(LONG2_BUILD)/flow

LONG2_RTL_SOURCES = $(LONG2_SOURCE)/rtl/shiraz_long_pkg.sv \
  $(filter-out $(LONG2_SOURCE)/rtl/shiraz_long_pkg.sv,$(sort $(wildcard $(LONG2_SOURCE)/rtl/*.sv)))

LONG2_SETTINGS = LONG_BUILD=$(LONG2_BUILD) LONG_CASES=tests/cases/long2 LP_BUILD=$(LP3_BUILD)/base LP_PATCHES="$(LP_PATCHES) $(LP3_PATCHES)" \
  LONG_CTS="long2/flow/cts.tcl long/flow/cts.tcl lp3/flow/early_sinks.tcl" \
  LONG_CLOCK_ECO="long2/flow/clock_eco.tcl lp3/flow/clock_eco.tcl lp2/flow/clock_eco.tcl lp3/flow/early_sinks.tcl" LONG_TOML=signoff/shiraz_awg_long2.toml LONG_SIGNOFF_OUT=build/signoff/shiraz_awg_long2 \
  LONG_IDLE_OUT=build/signoff/shiraz_awg_long2-idle

long2-source:
	@$(MAKE) --no-print-directory long-source $(LONG2_SETTINGS)

LONG2_STAGES := synth floorplan place cts route final handoff clock-report

$(addprefix long2-,$(LONG2_STAGES)): long2-%:
	@$(MAKE) --no-print-directory long-$* $(LONG2_SETTINGS)

long2-clean:
	rm -rf $(LONG2_BUILD)

.PHONY: long2-source $(addprefix long2-,$(LONG2_STAGES)) long2-clean
