# continuous integration of release 3.0
include tools/lp.mk

ci-function-lp: lp-source macro-views
	signoff run signoff/shiraz_awg_lp.toml --only lock,design,bench,coverage --out $(CI_OUT)/ci-function-lp \
	  -j $(SIGNOFF_JOBS)

model-test-lp: lp-source
	cd $(LP_SOURCE)/model && python3 -m unittest -q test_shiraz_model test_net_zero

ci-early-lp: $(LP_FLOW)/3_4_detail.odb macro-views
	signoff run signoff/shiraz_awg_lp.toml --early $(LP_FLOW)/3_4_detail.def --out $(CI_OUT)/ci-early-lp \
	  -j $(SIGNOFF_JOBS)

ci: ci-function-lp model-test-lp $(LP_FLOW)/3_4_detail.odb lp-equivalence ci-early-lp

# The mutant draw of the release and the comparison with the release 1.2 RTL would take CI past
# its 20 minutes, so they run apart. The whole sign-off run of make signoff holds the default
# draw. LP_SEED draws another set of mutants, for a review. The comparison ends without an answer
# on the release's RTL, so this target fails after the draw.
LP_FUNCTION_OUT = $(CI_OUT)/function-lp$(if $(LP_SEED),-seed$(LP_SEED))

function-lp: lp-source macro-views
	signoff run signoff/shiraz_awg_lp.toml --only mutants $(if $(LP_SEED),--seed $(LP_SEED)) \
	  --out $(LP_FUNCTION_OUT) -j $(SIGNOFF_JOBS)
	$(MAKE) --no-print-directory lp-equivalence-rtl

.PHONY: ci-function-lp model-test-lp ci-early-lp function-lp
