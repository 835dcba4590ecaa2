# FF hold as hold repair estimates it before routing, against the extracted hold of the final
# layout, on the links whose clock leaves the balance stage did not change. The margin of hold
# repair before routing is set from it.
LP2_HOLD_ESTIMATE := $(LP2_REPORTS)/hold_estimate.txt
LP2_HOLD_SPEF := $(LP2_HANDOFF)/$(TOP)_fast.spef
LP2_HOLD_ESTIMATE_INPUTS := $(LP2_FLOW)/4_2_repair.odb $(LP2_FLOW)/5_2_route.odb $(LP2_FINAL).odb $(LP2_HOLD_SPEF) \
  $(LP_SDC_FILES) lp2/flow/hold_estimate.tcl

# The script runs in the flow's own layout tool at 4 threads, since the OpenROAD on the path reads
# none of the flow's databases and, from the DEFs, estimates the clock trunks otherwise (9.9 ps of
# worst hold at 4_2_repair against the flow's 20.0 ps).
$(LP2_HOLD_ESTIMATE) lp2-hold-estimate-fail: private PNR_THREADS := 4

# $(1) constraints, $(2) fast-corner parasitics, $(3) report
lp2_hold_estimate = HOLD_ESTIMATE_DB=$(LP2_FLOW)/4_2_repair.odb HOLD_ROUTED_DB=$(LP2_FLOW)/5_2_route.odb \
  HOLD_FINAL_DB=$(LP2_FINAL).odb HOLD_SDC=$(1) HOLD_SPEF=$(2) HOLD_REPORT=$(3) HOLD_TABLE=$(3:.txt=.tsv) \
  HOLD_MARGIN=$(LP2_HOLD_MARGIN) CORNERS="$(CORNERS)" $(PNR) lp2/flow/hold_estimate.tcl

$(LP2_HOLD_ESTIMATE): $(LP2_HOLD_ESTIMATE_INPUTS)
	@mkdir -p $(@D)
	@start=$$(date +%s); \
	$(call lp2_hold_estimate,$(LP_SDC),$(LP2_HOLD_SPEF),$@) > $@.log 2>&1; status=$$?; \
	grep -E 'FAIL|^hold estimate:' $@.log; echo "$@ took $$(( $$(date +%s) - start )) s"; exit $$status

lp2-hold-estimate: $(LP2_HOLD_ESTIMATE)
	@cat $<

# A missing fast-corner SPEF must fail, and so must constraints that define no clock.
LP2_HOLD_NO_SPEF := $(LP2_DAMAGED)/hold_estimate_no_spef
LP2_HOLD_NO_CLOCKS := $(LP2_DAMAGED)/hold_estimate_no_clocks

lp2-hold-estimate-fail: $(LP2_HOLD_ESTIMATE_INPUTS)
	@mkdir -p $(LP2_DAMAGED)
	@rm -f $(LP2_DAMAGED)/missing_fast.spef
	@$(call expect_failure,$(call lp2_hold_estimate,$(LP_SDC),$(LP2_DAMAGED)/missing_fast.spef,$(LP2_HOLD_NO_SPEF).txt),\
	  $(LP2_HOLD_NO_SPEF).log)
	@grep -q '^HOLD_SPEF .* missing: FAIL$$' $(LP2_HOLD_NO_SPEF).log \
	  || { echo "the missing SPEF was not the cause of the failure"; exit 1; }
	@printf '%s\n' 'set_case_analysis 0 [get_ports scan_en]' 'set_load 10 [all_outputs]' > $(LP2_DAMAGED)/no_clocks.sdc
	@$(call expect_failure,$(call lp2_hold_estimate,$(LP2_DAMAGED)/no_clocks.sdc,$(LP2_HOLD_SPEF),$(LP2_HOLD_NO_CLOCKS).txt),\
	  $(LP2_HOLD_NO_CLOCKS).log)
	@grep -q '^constraints .* define no clock: FAIL$$' $(LP2_HOLD_NO_CLOCKS).log \
	  || { echo "the constraints without clocks were not the cause of the failure"; exit 1; }

.PHONY: lp2-hold-estimate lp2-hold-estimate-fail
