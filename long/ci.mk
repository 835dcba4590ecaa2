# continuous integration of release 4.0
include tools/long_checks.mk

ci-function-long: long-source $(LONG_MACRO_VIEWS)
	signoff run signoff/shiraz_awg_long.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/ci-function-long \
	  -j $(SIGNOFF_JOBS)

model-test-long: long-source
	cd $(LONG_SOURCE)/model && python3 -m unittest -q test_shiraz_model test_net_zero

ci-early-long: $(LONG_FLOW)/3_4_detail.odb $(LONG_MACRO_VIEWS)
	signoff run signoff/shiraz_awg_long.toml --early $(LONG_FLOW)/3_4_detail.def --out $(CI_OUT)/ci-early-long \
	  -j $(SIGNOFF_JOBS)

ci-long: ci-function-long model-test-long $(LONG_FLOW)/3_4_detail.odb long-equivalence ci-early-long

.PHONY: ci-function-long model-test-long ci-early-long ci-long
