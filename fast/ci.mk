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

ci: ci-function-fast model-test-fast $(FAST_FLOW)/3_4_detail.odb fast-equivalence ci-early-fast

# Coverage and the mutants of the grade take longer than CI allows, so they run with the sign-off.
# FAST_SEED draws another set of mutants, for a review.
FAST_FUNCTION_OUT = $(CI_OUT)/function-fast$(if $(FAST_SEED),-seed$(FAST_SEED))

function-fast: fast-source macro-views
	signoff run signoff/shiraz_awg_fast.toml --only coverage,mutants $(if $(FAST_SEED),--seed $(FAST_SEED)) \
	  --out $(FAST_FUNCTION_OUT) -j $(SIGNOFF_JOBS)

.PHONY: ci-function-fast model-test-fast fast-equivalence ci-early-fast function-fast
