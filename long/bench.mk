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

.PHONY: long-model-test long-cases long-cases-fail
