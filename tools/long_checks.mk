# equivalence of the level's synthesized and placed netlists with its sources
LONG_EQUIVALENCE_THREADS := 4

# $(1) netlist, $(2) folder, $(3) placed for a netlist with its chains
long_equivalence = TOP=$(LONG_TOP) MACRO_LIBERTY="$(LONG_MACRO_LIBERTY)" THREADS=$(LONG_EQUIVALENCE_THREADS) \
  RTL_SOURCES="$(LONG_RTL_SOURCES)" tools/equivalence.sh $(1) $(LONG_FLOW)/1_synth.stages $(2) $(3)

$(LONG_FLOW)/1_synth.equivalence: $(LONG_FLOW)/1_synth.v $(LONG_SOURCE)/.patched $(LONG_PATCHES) tools/equivalence.sh FORCE
	@mkdir -p $(LONG_LOGS)
	$(call stage,$(call long_equivalence,$<,$(LONG_FLOW)/equivalence/synth) \
	  > $(LONG_LOGS)/1_synth_equivalence.log 2>&1 && tail -1 $(LONG_LOGS)/1_synth_equivalence.log > $@)

$(LONG_FLOW)/3_4_detail.equivalence: $(LONG_FLOW)/3_4_detail.odb $(LONG_FLOW)/1_synth.v $(LONG_SOURCE)/.patched \
  $(LONG_PATCHES) tools/equivalence.sh FORCE
	@mkdir -p $(LONG_LOGS)
	$(call stage,$(call long_equivalence,$(<:.odb=.v),$(LONG_FLOW)/equivalence/place,placed) \
	  > $(LONG_LOGS)/3_4_detail_equivalence.log 2>&1 && tail -1 $(LONG_LOGS)/3_4_detail_equivalence.log > $@)

long-equivalence: $(LONG_FLOW)/1_synth.equivalence $(LONG_FLOW)/3_4_detail.equivalence

# The placed netlist with the output buffer of dac_valid made an inverter, which the proof must
# reject. The first XOR2x2 made an XNOR2x2, as for release 3.0, lies in the queue's pointer logic
# here, and that proof ends without an answer instead of a trace.
LONG_EQUIVALENCE_DAMAGED := $(LONG_BUILD)/damaged

long-equivalence-fail: $(LONG_FLOW)/3_4_detail.odb $(LONG_FLOW)/1_synth.v
	@mkdir -p $(LONG_EQUIVALENCE_DAMAGED)
	@perl -0pe 's/\bBUFx\d+f?_ASAP7_75t_(\w+)(\s+\S+\s*\(\.A\([^)]*\),\s*\.Y\(dac_valid\)\))/INVx2_ASAP7_75t_$$1$$2/' \
	  $(LONG_FLOW)/3_4_detail.v > $(LONG_EQUIVALENCE_DAMAGED)/3_4_detail.v
	@! cmp -s $(LONG_FLOW)/3_4_detail.v $(LONG_EQUIVALENCE_DAMAGED)/3_4_detail.v || \
	  { echo "$(LONG_EQUIVALENCE_DAMAGED)/3_4_detail.v: the netlist was not damaged"; exit 1; }
	@$(call expect_failure,$(call long_equivalence,$(LONG_EQUIVALENCE_DAMAGED)/3_4_detail.v,\
	  $(LONG_EQUIVALENCE_DAMAGED)/equivalence,placed),$(LONG_EQUIVALENCE_DAMAGED)/equivalence.log)
	@grep -q 'Verdict: NOT-EQUIVALENT' $(LONG_EQUIVALENCE_DAMAGED)/equivalence.log || \
	  { echo "$(LONG_EQUIVALENCE_DAMAGED)/equivalence.log: the proof stopped without a verdict"; exit 1; }

.PHONY: long-equivalence long-equivalence-fail
