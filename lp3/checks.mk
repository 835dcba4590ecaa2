# reset entry of the ports on releases 3.2 and 4.1, and on release 3.0 for the failing run
include tools/lp3.mk

RESET_ENTRY_BENCH := lp3/tb/reset_entry_tb.sv
RESET_ENTRY_TESTS := command core axi
LP3_CHECKS := $(LP3_BUILD)/checks
LONG2_CHECKS := $(LONG2_BUILD)/checks

# $(1) copy, $(2) its RTL, $(3) folder
reset_entry_files = rm -rf $(3) && mkdir -p $(3) && \
  $(call check_sim_files,$(3)/sources.f,$(sort $(wildcard $(1)/rtl/models/*.sv)) $(2) $(RESET_ENTRY_BENCH),$(CELL_MODELS))

# Every test must print its pass line: $(1) copy, $(2) its RTL, $(3) folder, $(4) top of the design
define reset_entry_pass
$(call reset_entry_files,$(1),$(2),$(3)); \
status=0; for test in $(RESET_ENTRY_TESTS); do \
  $(call reset_entry_run,$(3)/sources.f,$(4),$$test,$(3)/$$test.log); result=$$?; \
  line=$$(grep -E "^RESET ENTRY (PASS|FAIL) $$test:" $(3)/$$test.log | tail -n 1); \
  if [ $$result = 0 ] && echo "$$line" | grep -q '^RESET ENTRY PASS'; then echo "$$test: $$line"; \
  else grep -m 5 -E 'FAIL|rror' $(3)/$$test.log; echo "$$test: FAIL"; status=1; fi; \
done; exit $$status
endef

lp3-reset-entry: lp3-source
	@$(call reset_entry_pass,$(LP3_SOURCE),$(LP3_RTL_SOURCES),$(LP3_CHECKS)/reset_entry,$(TOP))

long2-reset-entry: long2-source
	@$(call reset_entry_pass,$(LONG2_SOURCE),$(LONG2_RTL_SOURCES),$(LONG2_CHECKS)/reset_entry,$(LONG_TOP))

# Release 3.0 takes a command, a transfer or shows a response in each case, so every test must
# fail there on its own checks and not for want of a run.
LP3_UNMENDED := $(LP3_CHECKS)/reset_entry_unmended

lp3-reset-entry-fail: lp-source
	@$(call reset_entry_files,$(LP_SOURCE),$(LP_RTL_SOURCES),$(LP3_UNMENDED)); \
	status=0; for test in $(RESET_ENTRY_TESTS); do \
	  if $(call reset_entry_run,$(LP3_UNMENDED)/sources.f,$(TOP),$$test,$(LP3_UNMENDED)/$$test.log); then \
	    echo "$$test: passed on release 3.0"; status=1; \
	  elif grep -q "^RESET ENTRY FAIL $$test:" $(LP3_UNMENDED)/$$test.log; then \
	    grep "^RESET ENTRY FAIL $$test:" $(LP3_UNMENDED)/$$test.log; echo "$$test: failed on release 3.0, as it should"; \
	  else grep -m 5 'rror' $(LP3_UNMENDED)/$$test.log; echo "$$test: did not run to its checks"; status=1; fi; \
	done; exit $$status

.PHONY: lp3-reset-entry long2-reset-entry lp3-reset-entry-fail

# The vectors of release 3.2's copy come from the patches, the last of them the corrected reset
# vectors, and its generator, patched by lp3/patches/gen_cases.patch, must give them again byte for
# byte in a second copy.
LP3_GENERATED := $(LP3_CHECKS)/generated
LP3_CASES_REFERENCE ?= $(LP3_SOURCE)/tests/cases

lp3-cases: lp3-source
	@rm -rf $(LP3_GENERATED) && mkdir -p $(LP3_CHECKS)
	cp -r $(LP3_SOURCE) $(LP3_GENERATED)
	rm -f $(LP3_GENERATED)/tests/cases/*.hex
	cd $(LP3_GENERATED) && python3 model/gen_cases.py > $(abspath $(LP3_CHECKS))/cases.log
	diff -q $(LP3_GENERATED)/tests/cases $(LP3_CASES_REFERENCE)

# the comparison against a copy of the copy's vectors with one expected DAC word of the corrected
# trial changed back
LP3_DAMAGED_CASES := $(LP3_CHECKS)/damaged/cases

lp3-cases-fail: lp3-source
	@rm -rf $(LP3_DAMAGED_CASES) && mkdir -p $(dir $(LP3_DAMAGED_CASES))
	@cp -r $(LP3_SOURCE)/tests/cases $(LP3_DAMAGED_CASES)
	@line=$$(grep -n -m 1 '^0100000000$$' $(LP3_DAMAGED_CASES)/resets.dac.hex | cut -d: -f1); \
	  sed -i "$${line}s/^0100000000$$/0080008000/" $(LP3_DAMAGED_CASES)/resets.dac.hex
	@! cmp -s $(LP3_SOURCE)/tests/cases/resets.dac.hex $(LP3_DAMAGED_CASES)/resets.dac.hex || \
	  { echo "$(LP3_DAMAGED_CASES): the cases were not damaged"; exit 1; }
	@$(call expect_failure,$(MAKE) --no-print-directory lp3-cases LP3_CASES_REFERENCE=$(LP3_DAMAGED_CASES),\
	  $(LP3_CHECKS)/damaged/cases.log)

# Release 4.1's cases come from release 4.0's generator in its copy, which carries the same rule,
# and must equal the committed ones (long/bench.mk). To change them, copy the generated folder over
# tests/cases/long2.
long2-cases:
	@$(MAKE) --no-print-directory long-cases $(LONG2_SETTINGS)

long2-cases-fail:
	@$(MAKE) --no-print-directory long-cases-fail $(LONG2_SETTINGS)

# the sign-off function checks of both releases, as for the others; the mutant draw runs in the
# whole sign-off
ci-function-lp3: lp3-source macro-views
	signoff run signoff/shiraz_awg_lp3.toml --only lock,design,bench,coverage --out $(CI_OUT)/ci-function-lp3 \
	  -j $(SIGNOFF_JOBS)

ci-function-long2: long2-source $(LONG_MACRO_VIEWS)
	signoff run signoff/shiraz_awg_long2.toml --only lock,design,bench,coverage --out $(CI_OUT)/ci-function-long2 \
	  -j $(SIGNOFF_JOBS)

.PHONY: lp3-cases lp3-cases-fail long2-cases long2-cases-fail ci-function-lp3 ci-function-long2

# Sign-off of releases 3.2 and 4.1: the sign-off command, the idle power run and the project's
# checks of releases 3.1 and 4.0 on their layouts. Release 3.2's netlist is not release 3.0's,
# so the byte comparison of release 3.1 gives way to the proofs of its netlists against its RTL,
# which release 3.1 runs too.
LP3_OWN_CHECKS := $(filter-out lp2-check-netlist,$(LP2_OWN_CHECKS))

signoff-run-lp3:
	@$(MAKE) --no-print-directory signoff-run-lp2 $(LP3_SETTINGS)

signoff-idle-lp3:
	@$(MAKE) --no-print-directory signoff-idle-lp2 $(LP3_SETTINGS)

# Both releases also bound the outputs that rst_axi_n holds low and measure the clk_axi pin offset
# that their layouts allow (below).
signoff-checks-lp3:
	@status=0; \
	$(MAKE) --no-print-directory signoff-checks-lp2 $(LP3_SETTINGS) LP2_OWN_CHECKS="$(LP3_OWN_CHECKS)" || status=1; \
	$(MAKE) --no-print-directory reset-outputs-lp3 reset-outputs-fail clock-offset-lp3 || status=1; \
	exit $$status

signoff-run-long2:
	@$(MAKE) --no-print-directory signoff-run-long $(LONG2_SETTINGS)

signoff-idle-long2:
	@$(MAKE) --no-print-directory signoff-idle-long $(LONG2_SETTINGS)

signoff-checks-long2:
	@status=0; \
	$(MAKE) --no-print-directory signoff-checks-long $(LONG2_SETTINGS) || status=1; \
	$(MAKE) --no-print-directory long-flow-gate long-equivalence long-check-floorplan-placed $(LONG2_SETTINGS) \
	  || status=1; \
	$(MAKE) --no-print-directory reset-outputs-long2 clock-offset-long2 || status=1; \
	exit $$status

# each project check of releases 3.1 and 4.0 on its bad inputs, on the layouts and files of releases
# 3.2 and 4.1; release 3.2 leaves out the byte comparison with release 3.0's netlist, as above, and
# takes release 3.0's own layout as the bad input where release 3.1's targets take it
LP3_OWN_FAIL_CHECKS := $(filter-out lp2-check-netlist-fail,$(LP2_OWN_FAIL_CHECKS))

signoff-checks-lp3-fail: $(LP_FLOW)/6_final.odb $(LP_HANDOFF)/$(TOP)_slow.spef
	@$(MAKE) --no-print-directory signoff-checks-lp2-fail $(LP3_SETTINGS) LP2_OWN_FAIL_CHECKS="$(LP3_OWN_FAIL_CHECKS)" \
	  LP2_BASE_FLOW=$(LP_FLOW) LP2_BASE_SDC=$(LP_SDC)

signoff-checks-long2-fail:
	@$(MAKE) --no-print-directory signoff-checks-long-fail $(LONG2_SETTINGS)

.PHONY: signoff-run-lp3 signoff-idle-lp3 signoff-checks-lp3 signoff-run-long2 signoff-idle-long2 signoff-checks-long2 \
  signoff-checks-lp3-fail signoff-checks-long2-fail

# The clk_axi and clk_core paths of releases 3.2 and 4.1 on their hand-off views, at SS and FF:
# the worst setup and hold each way, and the pin offset that they leave (integration notes, Edge
# alignment). $(1) views, $(2) top, $(3) functional constraints, $(4) macros, $(5) folder
define clock_offset
mkdir -p $(5); status=0; \
for corner in slow fast; do \
  case $$corner in slow) liberty="$(SLOW_LIBERTY)";; fast) liberty="$(FAST_LIBERTY)";; esac; \
  INSERTION_TOP=$(2) INSERTION_MACROS="$(4)" INSERTION_SKIP='$(LP2_SPARE_FLOPS)' INSERTION_CORNER=$$corner INSERTION_NETLIST=$(1)/$(2).v \
    INSERTION_SPEF=$(1)/$(2)_$$corner.spef INSERTION_SDC=$(3) LIBERTY="$$liberty" \
    MACRO_LIBERTY="$(4:%=$(LIB_DIR)/%.lib)" $(OPENROAD_CHECK) checks/clock_insertion.tcl \
    > $(5)/insertion_$$corner.log 2>&1 || status=1; \
  echo "$$corner:"; grep -E ' slack |may reach|FAIL|clock insertion' $(5)/insertion_$$corner.log; \
done; exit $$status
endef

clock-offset-lp3: lp3-handoff
	@$(call clock_offset,$(LP3_FLOW)/handoff,$(TOP),$(LP3_SOURCE)/constraints/shiraz_awg_func.sdc,$(MACROS),$(LP3_BUILD)/checks/clock_offset)

clock-offset-long2: long2-handoff
	@$(call clock_offset,$(LONG2_FLOW)/handoff,$(LONG_TOP),$(LONG2_SOURCE)/constraints/$(LONG_TOP)_func.sdc,$(LONG_MACROS),$(LONG2_BUILD)/checks/clock_offset)

.PHONY: clock-offset-lp3 clock-offset-long2

# The five register port outputs that rst_axi_n holds low fall through the clear of its
# synchronizer's second stage, which the constraints leave untimed. They are bounded at SS on the
# hand-off views to 700 ps from the fall at the pin, the bound that the constraints give each
# reset input to its synchronizers. $(1) views, $(2) top, $(3) log, $(4) bound, $(5) outputs,
# $(6) parasitics if not the views', $(7) macro timing views
RESET_OUTPUTS := axi_bvalid axi_rvalid axi_awready axi_wready axi_arready
RESET_OUTPUT_BOUND := 700
reset_outputs = ( CORNER=slow CORNER_LIBERTY="$(SLOW_LIBERTY)" MACRO_LIBERTY="$(7)" NETLIST=$(1)/$(2).v \
  SPEF=$(or $(6),$(1)/$(2)_slow.spef) HANDOFF_SDC=$(1)/$(2)_func.sdc TOP=$(2) RESET_OUTPUT_BOUND=$(4) \
  RESET_OUTPUTS="$(5)" sta -no_splash -no_init -threads 1 -exit checks/reset_outputs.tcl > $(3) 2>&1; \
  status=$$?; grep -E 'PASS|FAIL|reset outputs' $(3); exit $$status )

reset-outputs-lp3: lp3-handoff
	@mkdir -p $(LP3_CHECKS)
	@$(call reset_outputs,$(LP3_FLOW)/handoff,$(TOP),$(LP3_CHECKS)/reset_outputs.log,$(RESET_OUTPUT_BOUND),\
	  $(RESET_OUTPUTS),,$(MACRO_LIBERTY))

reset-outputs-long2: long2-handoff
	@mkdir -p $(LONG2_CHECKS)
	@$(call reset_outputs,$(LONG2_FLOW)/handoff,$(LONG_TOP),$(LONG2_CHECKS)/reset_outputs.log,$(RESET_OUTPUT_BOUND),\
	  $(RESET_OUTPUTS),,$(LONG_MACROS:%=$(LIB_DIR)/%.lib))

# a bound of 100 ps, an output that no clear reaches (axi_bresp[1] is a plain register) and
# parasitics that are not there must each fail
reset-outputs-fail: lp3-handoff
	@mkdir -p $(LP3_CHECKS)/damaged
	@$(call expect_failure,$(call reset_outputs,$(LP3_FLOW)/handoff,$(TOP),$(LP3_CHECKS)/damaged/reset_tight.log,100,\
	  $(RESET_OUTPUTS),,$(MACRO_LIBERTY)),$(LP3_CHECKS)/damaged/reset_tight.txt)
	@grep -q '^axi_bvalid .* FAIL$$' $(LP3_CHECKS)/damaged/reset_tight.log || { echo "reset_tight.log: no bound failed"; exit 1; }
	@$(call expect_failure,$(call reset_outputs,$(LP3_FLOW)/handoff,$(TOP),$(LP3_CHECKS)/damaged/reset_plain.log,700,\
	  axi_bresp[1],,$(MACRO_LIBERTY)),$(LP3_CHECKS)/damaged/reset_plain.txt)
	@grep -q 'FAIL, no path' $(LP3_CHECKS)/damaged/reset_plain.log || { echo "reset_plain.log: the path was found"; exit 1; }
	@$(call expect_failure,$(call reset_outputs,$(LP3_FLOW)/handoff,$(TOP),$(LP3_CHECKS)/damaged/reset_no_spef.log,700,\
	  $(RESET_OUTPUTS),$(LP3_CHECKS)/damaged/missing.spef,$(MACRO_LIBERTY)),$(LP3_CHECKS)/damaged/reset_no_spef.txt)
	@echo "reset outputs check failed on every damaged input"

.PHONY: reset-outputs-lp3 reset-outputs-long2 reset-outputs-fail
