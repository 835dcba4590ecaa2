# equivalence of the release's synthesized and placed netlists with its RTL
LP_EQUIVALENCE_THREADS := 4

$(LP_FLOW)/1_synth.equivalence: $(LP_FLOW)/1_synth.v $(LP_SOURCE)/.patched $(LP_PATCHES) tools/equivalence.sh FORCE
	$(call stage,THREADS=$(LP_EQUIVALENCE_THREADS) RTL_SOURCES="$(RTL_SOURCES)" \
	  tools/equivalence.sh $< $(BUILD)/1_synth.stages $(BUILD)/equivalence/synth \
	  > $(LOGS)/1_synth_equivalence.log 2>&1 && tail -1 $(LOGS)/1_synth_equivalence.log > $@)

$(LP_FLOW)/3_4_detail.equivalence: $(LP_FLOW)/3_4_detail.odb $(LP_FLOW)/1_synth.v $(LP_SOURCE)/.patched \
  $(LP_PATCHES) tools/equivalence.sh FORCE
	$(call stage,THREADS=$(LP_EQUIVALENCE_THREADS) RTL_SOURCES="$(RTL_SOURCES)" \
	  tools/equivalence.sh $(<:.odb=.v) $(BUILD)/1_synth.stages $(BUILD)/equivalence/place placed \
	  > $(LOGS)/3_4_detail_equivalence.log 2>&1 && tail -1 $(LOGS)/3_4_detail_equivalence.log > $@)

lp-equivalence: $(LP_FLOW)/1_synth.equivalence $(LP_FLOW)/3_4_detail.equivalence

# The placed netlist with its first XOR2x2 made an XNOR2x2, which the proof must reject.
LP_EQUIVALENCE_DAMAGED := $(LP_BUILD)/damaged

lp-equivalence-fail: $(LP_FLOW)/3_4_detail.odb $(LP_FLOW)/1_synth.v
	@mkdir -p $(LP_EQUIVALENCE_DAMAGED)
	@perl -pe '!$$done && s/^(\s*)XOR2x2_ASAP7_75t_R /$${1}XNOR2x2_ASAP7_75t_R / && ($$done = 1)' \
	  $(LP_FLOW)/3_4_detail.v > $(LP_EQUIVALENCE_DAMAGED)/3_4_detail.v
	@! cmp -s $(LP_FLOW)/3_4_detail.v $(LP_EQUIVALENCE_DAMAGED)/3_4_detail.v || \
	  { echo "$(LP_EQUIVALENCE_DAMAGED)/3_4_detail.v: the netlist was not damaged"; exit 1; }
	@$(call expect_failure,THREADS=$(LP_EQUIVALENCE_THREADS) RTL_SOURCES="$(LP_RTL_SOURCES)" \
	  tools/equivalence.sh $(LP_EQUIVALENCE_DAMAGED)/3_4_detail.v $(LP_FLOW)/1_synth.stages \
	  $(LP_EQUIVALENCE_DAMAGED)/equivalence placed,$(LP_EQUIVALENCE_DAMAGED)/equivalence.log)
	@grep -q 'Verdict: NOT-EQUIVALENT' $(LP_EQUIVALENCE_DAMAGED)/equivalence.log || \
	  { echo "$(LP_EQUIVALENCE_DAMAGED)/equivalence.log: the proof stopped without a verdict"; exit 1; }

# The release 1.2 RTL against the release's synthesized netlist, each clock gate read as an
# enable. With the proof of that netlist against the release's RTL above, it compares the two RTLs.
# On the RTL with the coefficient store and register file gated it ended without an answer at
# its budget, so it stays out of CI, and the locked bench stands alone until it closes.
LP_RTL_EQUIVALENCE := $(LP_FLOW)/rtl_1.2.equivalence

$(LP_RTL_EQUIVALENCE): $(LP_FLOW)/1_synth.v $(ECO2_SOURCE)/.patched tools/lp_equivalence.sh FORCE
	$(call stage,THREADS=$(LP_EQUIVALENCE_THREADS) RTL_SOURCES="$(ECO2_RTL_SOURCES)" \
	  tools/lp_equivalence.sh $< $(BUILD)/1_synth.stages $(BUILD)/equivalence/rtl_1.2 \
	  > $(LOGS)/rtl_1.2_equivalence.log 2>&1 && tail -1 $(LOGS)/rtl_1.2_equivalence.log > $@)

lp-equivalence-rtl: $(LP_FLOW)/1_synth.equivalence $(LP_RTL_EQUIVALENCE)

# The release's netlist with the enable of its first leaf gate tied high must differ from the
# release 1.2 RTL.
LP_DAMAGED_GATE ?= u_leaf_

lp-equivalence-rtl-fail: $(LP_FLOW)/1_synth.v $(ECO2_SOURCE)/.patched
	@mkdir -p $(LP_EQUIVALENCE_DAMAGED)
	@perl -0pe '!$$done && s/(ICGx\d_ASAP7_75t_R\s+\S*$(LP_DAMAGED_GATE)\S*\s*\([^;]*?)\.ENA\([^)]*\)/$${1}.ENA(1'"'"'b1)/ && ($$done = 1)' \
	  $(LP_FLOW)/1_synth.v > $(LP_EQUIVALENCE_DAMAGED)/1_synth_open_gate.v
	@! cmp -s $(LP_FLOW)/1_synth.v $(LP_EQUIVALENCE_DAMAGED)/1_synth_open_gate.v || \
	  { echo "$(LP_EQUIVALENCE_DAMAGED)/1_synth_open_gate.v: the netlist was not damaged"; exit 1; }
	@$(call expect_failure,THREADS=$(LP_EQUIVALENCE_THREADS) RTL_SOURCES="$(ECO2_RTL_SOURCES)" \
	  tools/lp_equivalence.sh $(LP_EQUIVALENCE_DAMAGED)/1_synth_open_gate.v $(LP_FLOW)/1_synth.stages \
	  $(LP_EQUIVALENCE_DAMAGED)/rtl_1.2,\
	  $(LP_EQUIVALENCE_DAMAGED)/rtl_1.2.log)
	@grep -q 'Verdict: NOT-EQUIVALENT' $(LP_EQUIVALENCE_DAMAGED)/rtl_1.2.log || \
	  { echo "$(LP_EQUIVALENCE_DAMAGED)/rtl_1.2.log: the proof stopped without a verdict"; exit 1; }

.PHONY: lp-equivalence lp-equivalence-fail lp-equivalence-rtl lp-equivalence-rtl-fail
