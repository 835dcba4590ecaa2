# continuous integration of release 3.1, whose sources and function are release 3.0's
include tools/lp2.mk

ci-early-lp2: $(LP2_FLOW)/3_4_detail.odb macro-views
	signoff run signoff/shiraz_awg_lp2.toml --early $(LP2_FLOW)/3_4_detail.def --out $(CI_OUT)/ci-early-lp2 \
	  -j $(SIGNOFF_JOBS)

ci-lp2: lp2-place lp2-check-netlist lp2-equivalence ci-early-lp2

ci: ci-lp2

.PHONY: ci-early-lp2 ci-lp2
