# function checks of release 4.0 on its own copy
LONG_CHECKS := $(LONG_BUILD)/checks

long-model-test: long-source
	cd $(LONG_SOURCE)/model && python3 -m unittest -q test_shiraz_model test_net_zero

# The cases are generated in the copy's folder tests/cases/long by its patched generator and must
# equal the committed ones, which the bench reads. To change them, copy the generated folder over
# LONG_CASES (release 4.1 sets tests/cases/long2).
LONG_GENERATED := tests/cases/long
LONG_CASES ?= tests/cases/long
LONG_CASES_REFERENCE ?= $(LONG_CASES)

long-cases: long-source
	@mkdir -p $(LONG_CHECKS)
	rm -rf $(LONG_SOURCE)/$(LONG_GENERATED)
	cd $(LONG_SOURCE) && python3 model/gen_cases.py > $(abspath $(LONG_CHECKS))/cases.log
	diff -r -q $(LONG_SOURCE)/$(LONG_GENERATED) $(LONG_CASES_REFERENCE)

# the comparison against a copy of the committed cases with one expected DAC word changed
LONG_DAMAGED_CASES := $(LONG_CHECKS)/damaged/cases

long-cases-fail: long-source
	@rm -rf $(LONG_DAMAGED_CASES) && mkdir -p $(dir $(LONG_DAMAGED_CASES))
	@cp -r $(LONG_CASES) $(LONG_DAMAGED_CASES)
	@sed -i '3s/^0/1/' $(LONG_DAMAGED_CASES)/single.dac.hex
	@! cmp -s $(LONG_CASES)/single.dac.hex $(LONG_DAMAGED_CASES)/single.dac.hex || \
	  { echo "$(LONG_DAMAGED_CASES): the cases were not damaged"; exit 1; }
	@$(call expect_failure,$(MAKE) --no-print-directory long-cases LONG_CASES_REFERENCE=$(LONG_DAMAGED_CASES),\
	  $(LONG_CHECKS)/damaged/cases.log)

# One channel of each kind in one simulation, the release 3.0 copy with its top shiraz_awg and the
# release 4.0 copy with its top shiraz_awg_long. The macro models are compiled once, from the 4.0
# copy, and a model that only the 3.0 copy has comes from there.
LONG_TWO_KINDS := $(LONG_CHECKS)/two_kinds
long_models = $(sort $(wildcard $(LONG_SOURCE)/rtl/models/*.sv))
lp_only_models = $(filter-out $(addprefix $(LP_SOURCE)/rtl/models/,$(notdir $(long_models))), \
  $(sort $(wildcard $(LP_SOURCE)/rtl/models/*.sv)))
two_kinds_sources = $(long_models) $(lp_only_models) $(LP_RTL_SOURCES) $(LONG_RTL_SOURCES) $(TWO_KINDS_MORE) \
  long/tb/two_kinds_tb.sv

# The simulator takes a second module of one name with a warning, so a module or package
# declared twice in the sources fails here first.
long-two-kinds: long-source
	@mkdir -p $(LONG_TWO_KINDS)
	@sed -n 's/^\(module\|package\)[[:space:]]\+\([A-Za-z0-9_]\+\).*/\2/p' $(two_kinds_sources) | sort | uniq -d \
	  > $(LONG_TWO_KINDS)/twice.txt
	@if [ -s $(LONG_TWO_KINDS)/twice.txt ]; then \
	  echo "TWO KINDS FAIL: compiled twice: $$(tr '\n' ' ' < $(LONG_TWO_KINDS)/twice.txt)"; exit 1; fi
	@$(call check_sim_files,$(LONG_TWO_KINDS)/sources.f,$(two_kinds_sources),$(CELL_MODELS))
	@$(call check_sim_run,$(LONG_TWO_KINDS)/sources.f,two_kinds_tb,$(LONG_TWO_KINDS)/run.log); status=$$?; \
	grep -E 'TWO KINDS|rror' $(LONG_TWO_KINDS)/run.log; \
	[ $$status = 0 ] && grep -q '^TWO KINDS PASS' $(LONG_TWO_KINDS)/run.log

# the same with the 3.0 copy's macro models compiled a second time
long-two-kinds-fail: long-source
	@$(call expect_failure,$(MAKE) --no-print-directory long-two-kinds TWO_KINDS_MORE="$(wildcard $(LP_SOURCE)/rtl/models/*.sv)" \
	  LONG_CHECKS=$(LONG_CHECKS)/damaged,$(LONG_CHECKS)/two_kinds_damaged.log)
	@grep -q 'compiled twice: fakeram' $(LONG_CHECKS)/two_kinds_damaged.log || \
	  { echo "$(LONG_CHECKS)/two_kinds_damaged.log: not failed for the models compiled twice"; exit 1; }

.PHONY: long-model-test long-cases long-cases-fail long-two-kinds long-two-kinds-fail

# The derivative's bench with a check bound into both engines that fails a run whose fetcher
# becomes free with a context already queued, the branch that coverage lists as unreached. It
# runs apart from the sign-off bench, which may not reach inside the design.
LONG_FETCH := $(LONG_CHECKS)/fetch
LONG_FETCH_CASES ?= regs load single back_to_back workload idle errors timebase conflicts resets wake long
long_fetch_sources = $(long_models) $(LONG_RTL_SOURCES) $(LONG_SOURCE)/tb/$(LONG_TOP)_tb.sv long/tb/fetch_check.sv

# $(1) folder, $(2) sources, $(3) case
long_fetch_run = $(call check_sim_files,$(1)/$(3).f,$(2),$(CELL_MODELS)) && \
  printf '%s\n' +test=$(3) +cases=$(LONG_CASES) +period_ns=1 >> $(1)/$(3).f && \
  $(call check_sim_run,$(1)/$(3).f,$(LONG_TOP)_tb,$(1)/$(3).log)

long-fetch-assertion: long-source
	@rm -rf $(LONG_FETCH) && mkdir -p $(LONG_FETCH)
	@for test in $(LONG_FETCH_CASES); do \
	  $(call long_fetch_run,$(LONG_FETCH),$(long_fetch_sources),$$test); status=$$?; \
	  if [ $$status = 0 ] && [ "$$(tail -n 1 $(LONG_FETCH)/$$test.log)" = "BENCH PASS" ] && \
	    ! grep -q 'FAIL' $(LONG_FETCH)/$$test.log; then echo "$$test: BENCH PASS, no fetcher took a queued context"; \
	  else grep -m 5 'FAIL\|rror' $(LONG_FETCH)/$$test.log; echo "$$test: FAIL"; exit 1; fi; \
	done

# The same check on a copy of the engine whose fetcher keeps at most two words ahead. It is then
# still busy when the next context is written and takes the branch, while the workload's samples
# all match, so only the bound check fails the run.
LONG_FETCH_DAMAGED := $(LONG_CHECKS)/damaged/fetch
LONG_FETCH_DAMAGED_CASE ?= workload

long-fetch-assertion-fail: long-source
	@rm -rf $(LONG_FETCH_DAMAGED) && mkdir -p $(LONG_FETCH_DAMAGED)
	@sed 's/read_request = fetch_busy && !allocated\[BUFFER_BITS\]/read_request = fetch_busy \&\& allocated < 2/' \
	  $(LONG_SOURCE)/rtl/shiraz_long_engine.sv > $(LONG_FETCH_DAMAGED)/shiraz_long_engine.sv
	@! cmp -s $(LONG_SOURCE)/rtl/shiraz_long_engine.sv $(LONG_FETCH_DAMAGED)/shiraz_long_engine.sv || \
	  { echo "$(LONG_FETCH_DAMAGED)/shiraz_long_engine.sv: the engine was not damaged"; exit 1; }
	@$(call long_fetch_run,$(LONG_FETCH_DAMAGED),$(subst $(LONG_SOURCE)/rtl/shiraz_long_engine.sv,\
	  $(LONG_FETCH_DAMAGED)/shiraz_long_engine.sv,$(long_fetch_sources)),$(LONG_FETCH_DAMAGED_CASE)); status=$$?; \
	log=$(LONG_FETCH_DAMAGED)/$(LONG_FETCH_DAMAGED_CASE).log; grep -m 2 'FETCH CHECK FAIL' $$log; grep 'BENCH' $$log | tail -n 1; \
	if [ $$status = 0 ]; then echo "$$log: the damaged engine passed"; exit 1; fi; \
	grep -q 'FETCH CHECK FAIL.*fetcher became free with a context already queued' $$log || \
	  { echo "$$log: not failed on the fetcher check"; exit 1; }; \
	echo "failed on the damaged engine, as it should"

.PHONY: long-fetch-assertion long-fetch-assertion-fail
