# synthesis of release 4.0
$(LONG_FLOW)/1_synth.v: $(LONG_SOURCE)/.patched tools/synth.tcl tools/long_sync.tcl FORCE
	$(call stage,$(call run_synth,$@,$(LOGS)/1_synth.log) && \
	  tclsh tools/long_sync.tcl $(@:.v=.elaborated.v) $(TOP) $(@:.v=.sync) >> $(LOGS)/1_synth.log 2>&1)

# The synchronizer list of a netlist whose synchronizer modules lost their names must not pass.
LONG_SYNC_DAMAGED := $(LONG_BUILD)/damaged

long-sync-fail: $(LONG_FLOW)/1_synth.v
	@mkdir -p $(LONG_SYNC_DAMAGED)
	@sed -E 's/\<shiraz_long_(reset_)?sync/shiraz_long_\1stage/g' $(LONG_FLOW)/1_synth.elaborated.v \
	  > $(LONG_SYNC_DAMAGED)/1_synth.elaborated.v
	@! cmp -s $(LONG_FLOW)/1_synth.elaborated.v $(LONG_SYNC_DAMAGED)/1_synth.elaborated.v || \
	  { echo "$(LONG_SYNC_DAMAGED)/1_synth.elaborated.v: the netlist was not damaged"; exit 1; }
	@$(call expect_failure,tclsh tools/long_sync.tcl $(LONG_SYNC_DAMAGED)/1_synth.elaborated.v $(LONG_TOP) \
	  $(LONG_SYNC_DAMAGED)/1_synth.sync,$(LONG_SYNC_DAMAGED)/sync.log)

.PHONY: long-sync-fail
