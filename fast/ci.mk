# continuous integration of the 1.2 GHz grade
include tools/fast.mk

ci-function-fast: fast-source macro-views
	signoff run signoff/shiraz_awg_fast.toml --only lock,design,bench --out $(CI_OUT)/ci-function-fast -j $(SIGNOFF_JOBS)

model-test-fast: fast-source
	cd $(FAST_SOURCE)/model && python3 -m unittest -q test_shiraz_model test_net_zero

fast-equivalence: $(FAST_FLOW)/1_synth.equivalence $(FAST_FLOW)/3_4_detail.equivalence

ci-early-fast: $(FAST_FLOW)/3_4_detail.odb macro-views
	signoff run signoff/shiraz_awg_fast.toml --early $(FAST_FLOW)/3_4_detail.def --out $(CI_OUT)/ci-early-fast \
	  -j $(SIGNOFF_JOBS)

# clk_axi is exactly twice clk_core, so the request toggle is timed over one core period
FAST_REQUEST_REPORT := $(FAST_REPORTS)/request_path.txt
FAST_REQUEST_RELATION := 833.3

# $(1) SDC, $(2) report, $(3) log
request_path = REQUEST_DEF=$(FAST_FLOW)/3_4_detail.def REQUEST_SDC=$(1) REQUEST_REPORT=$(2) \
  openroad -no_splash -no_init -threads 4 -exit fast/request_path.tcl > $(3) 2>&1; \
  python3 fast/request_check.py $(2) $(3) $(FAST_REQUEST_RELATION)

fast-request-path: $(FAST_FLOW)/3_4_detail.odb fast/request_path.tcl fast/request_check.py
	@mkdir -p $(FAST_REPORTS) $(FAST_LOGS)
	@rm -f $(FAST_REQUEST_REPORT)
	@$(call request_path,$(FAST_SDC),$(FAST_REQUEST_REPORT),$(FAST_LOGS)/request_path.log)

# The constraints with clk_axi rounded on its own to 1666.7 ps leave the two clocks without a
# common period, and a report that is not there has no path, so both must fail.
fast-request-path-fail: $(FAST_FLOW)/3_4_detail.odb fast/request_path.tcl fast/request_check.py
	@mkdir -p $(FAST_DAMAGED)
	@sed -e 's|^set constraints_dir .*|set constraints_dir [file normalize $(FAST_SOURCE)/constraints]|' \
	  -e 's|^set axi_period .*|set axi_period 1666.7|' $(FAST_SDC) > $(FAST_DAMAGED)/rounded_axi.sdc
	@grep -q '^set axi_period 1666.7$$' $(FAST_DAMAGED)/rounded_axi.sdc || \
	  { echo "$(FAST_DAMAGED)/rounded_axi.sdc: clk_axi was not changed"; exit 1; }
	@rm -f $(FAST_DAMAGED)/rounded_axi.txt
	@$(call expect_failure,{ $(call request_path,$(FAST_DAMAGED)/rounded_axi.sdc,$(FAST_DAMAGED)/rounded_axi.txt,\
	  $(FAST_DAMAGED)/rounded_axi.log); },$(FAST_DAMAGED)/rounded_axi_check.log)
	@$(call expect_failure,python3 fast/request_check.py $(FAST_DAMAGED)/missing.txt /dev/null \
	  $(FAST_REQUEST_RELATION),$(FAST_DAMAGED)/missing_check.log)

ci: ci-function-fast model-test-fast $(FAST_FLOW)/3_4_detail.odb fast-equivalence ci-early-fast fast-request-path

# Coverage and the mutants of the grade take longer than CI allows, so they run with the sign-off.
# FAST_SEED draws another set of mutants, for a review.
FAST_FUNCTION_OUT = $(CI_OUT)/function-fast$(if $(FAST_SEED),-seed$(FAST_SEED))

function-fast: fast-source macro-views
	signoff run signoff/shiraz_awg_fast.toml --only coverage,mutants $(if $(FAST_SEED),--seed $(FAST_SEED)) \
	  --out $(FAST_FUNCTION_OUT) -j $(SIGNOFF_JOBS)

.PHONY: ci-function-fast model-test-fast fast-equivalence ci-early-fast fast-request-path fast-request-path-fail \
  function-fast
