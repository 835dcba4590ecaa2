# function checks of release 4.0 on its own copy
LONG_CHECKS := $(LONG_BUILD)/checks

long-model-test: long-source
	cd $(LONG_SOURCE)/model && python3 -m unittest -q test_shiraz_model test_net_zero

# The cases are generated in the copy by its patched generator and must equal the committed
# ones. To change them, copy the generated folder over tests/cases/long.
LONG_CASES := tests/cases/long
LONG_CASES_REFERENCE ?= $(LONG_CASES)

long-cases: long-source
	@mkdir -p $(LONG_CHECKS)
	rm -rf $(LONG_SOURCE)/$(LONG_CASES)
	cd $(LONG_SOURCE) && python3 model/gen_cases.py > $(abspath $(LONG_CHECKS))/cases.log
	diff -r -q $(LONG_SOURCE)/$(LONG_CASES) $(LONG_CASES_REFERENCE)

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
