# Release 3.1 must carry fewer hold buffers than release 3.0, above all on the scan inputs, and
# keep more hold margin at FF.

LP2_HOLD_BUFFERS_MAX := 2300
LP2_HOLD_SCAN_INPUT_MAX := 500
LP2_HOLD_FAST_MIN := 10
LP2_HOLD_SLOW_MIN := 0

# hold buffers
lp2_hold_buffers = python3 checks/hold_buffers.py --all-max $(LP2_HOLD_BUFFERS_MAX) \
  --scan-input-max $(LP2_HOLD_SCAN_INPUT_MAX) $(1)

lp2-check-hold-buffers: $(LP2_FINAL).odb
	@$(call lp2_hold_buffers,$(LP2_FINAL).def)

# Release 3.0's layout must fail on its counts, and the release's layout cut off before its
# nets must fail as unreadable.
lp2-check-hold-buffers-fail: $(LP2_FINAL).odb
	@mkdir -p $(LP2_DAMAGED)
	@$(call expect_failure,$(call lp2_hold_buffers,$(LP2_BASE_FLOW)/6_final.def),$(LP2_DAMAGED)/hold_buffers_3.0.log)
	@grep -q '^hold buffers driving a scan input .*FAIL$$' $(LP2_DAMAGED)/hold_buffers_3.0.log \
	  && ! grep -q '^read layout .*FAIL$$' $(LP2_DAMAGED)/hold_buffers_3.0.log \
	  || { echo "release 3.0's layout did not fail on its counts"; exit 1; }
	@awk '/^NETS / { print "END DESIGN"; exit } { print }' $(LP2_FINAL).def > $(LP2_DAMAGED)/no_nets.def
	@grep -q '^COMPONENTS ' $(LP2_DAMAGED)/no_nets.def && ! grep -q '^NETS ' $(LP2_DAMAGED)/no_nets.def \
	  || { echo "$(LP2_DAMAGED)/no_nets.def: the nets were not cut off"; exit 1; }
	@$(call expect_failure,$(call lp2_hold_buffers,$(LP2_DAMAGED)/no_nets.def),$(LP2_DAMAGED)/no_nets.log)
	@grep -q '^read layout .*FAIL$$' $(LP2_DAMAGED)/no_nets.log \
	  || { echo "the layout without nets did not fail as unreadable"; exit 1; }

# hold margin at the fast and the slow corner
lp2_hold_margin = python3 checks/hold_margin.py --fast-min $(LP2_HOLD_FAST_MIN) --slow-min $(LP2_HOLD_SLOW_MIN) $(1)

lp2-check-hold-margin:
	@$(call lp2_hold_margin,$(LP2_SIGNOFF_OUT)/report.json)

# +5 ps at FF with +40 ps at SS must fail on FF alone, and a report without the FF figure
# must fail.
lp2-check-hold-margin-fail:
	@mkdir -p $(LP2_DAMAGED)/hold_short $(LP2_DAMAGED)/hold_missing
	@printf '%s\n' '{"figures": {"hold_slack_func_FF_ns": 0.005, "hold_slack_func_SS_ns": 0.040}}' \
	  > $(LP2_DAMAGED)/hold_short/report.json
	@$(call expect_failure,$(call lp2_hold_margin,$(LP2_DAMAGED)/hold_short/report.json),$(LP2_DAMAGED)/hold_short.log)
	@grep -q '^worst func hold slack, FF .*FAIL$$' $(LP2_DAMAGED)/hold_short.log \
	  && ! grep -q '^worst func hold slack, SS .*FAIL$$' $(LP2_DAMAGED)/hold_short.log \
	  || { echo "+5 ps at FF did not fail on FF alone"; exit 1; }
	@printf '%s\n' '{"figures": {"hold_slack_func_SS_ns": 0.040}}' > $(LP2_DAMAGED)/hold_missing/report.json
	@$(call expect_failure,$(call lp2_hold_margin,$(LP2_DAMAGED)/hold_missing/report.json),$(LP2_DAMAGED)/hold_missing.log)

.PHONY: lp2-check-hold-buffers lp2-check-hold-buffers-fail lp2-check-hold-margin lp2-check-hold-margin-fail
