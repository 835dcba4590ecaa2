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

# The release 1.2 RTL against the release's RTL, each leaf gate read as an enable: the 1.2
# synthesized netlist against the RTL of release 1.2, and against the release's synthesized
# netlist. With the release's own synthesis proof these three compare the two RTLs.
LP_RTL_EQUIVALENCE := $(LP_FLOW)/rtl_1.2.equivalence
LP_ECO2_EQUIVALENCE := $(LP_FLOW)/synth_1.2.equivalence

$(LP_ECO2_EQUIVALENCE): $(ECO2_FLOW)/1_synth.v $(ECO2_SOURCE)/.patched tools/equivalence.sh FORCE
	$(call stage,THREADS=$(LP_EQUIVALENCE_THREADS) RTL_SOURCES="$(ECO2_RTL_SOURCES)" \
	  tools/equivalence.sh $(ECO2_FLOW)/1_synth.v $(ECO2_FLOW)/1_synth.stages $(BUILD)/equivalence/synth_1.2 \
	  > $(LOGS)/synth_1.2_equivalence.log 2>&1 && tail -1 $(LOGS)/synth_1.2_equivalence.log > $@)

$(LP_RTL_EQUIVALENCE): $(LP_FLOW)/1_synth.v $(ECO2_FLOW)/1_synth.v tools/lp_equivalence.sh FORCE
	$(call stage,THREADS=$(LP_EQUIVALENCE_THREADS) tools/lp_equivalence.sh $(ECO2_FLOW)/1_synth.v $< \
	  $(BUILD)/equivalence/rtl_1.2 > $(LOGS)/rtl_1.2_equivalence.log 2>&1 && \
	  tail -1 $(LOGS)/rtl_1.2_equivalence.log > $@)

lp-equivalence-rtl: $(LP_FLOW)/1_synth.equivalence $(LP_ECO2_EQUIVALENCE) $(LP_RTL_EQUIVALENCE)

# The release's netlist with its first XOR2x2 made an XNOR2x2 must be found not equivalent to
# the release 1.2 netlist, and with the enable of its first leaf gate tied high it must not pass.
# That gate drives one coefficient word, and the proof ends there without an answer, not with a
# trace, because the word's registers find no partner.
LP_DAMAGED_GATE ?= u_leaf_

# $(1) damaged netlist, $(2) name
lp_rtl_damaged = THREADS=$(LP_EQUIVALENCE_THREADS) tools/lp_equivalence.sh $(ECO2_FLOW)/1_synth.v $(1) \
  $(LP_EQUIVALENCE_DAMAGED)/$(2)

lp-equivalence-rtl-fail: $(LP_FLOW)/1_synth.v $(ECO2_FLOW)/1_synth.v
	@mkdir -p $(LP_EQUIVALENCE_DAMAGED)
	@perl -pe '!$$done && s/^(\s*)XOR2x2_ASAP7_75t_R /$${1}XNOR2x2_ASAP7_75t_R / && ($$done = 1)' \
	  $(LP_FLOW)/1_synth.v > $(LP_EQUIVALENCE_DAMAGED)/1_synth_xnor.v
	@perl -0pe '!$$done && s/(ICGx\d_ASAP7_75t_R\s+\S*$(LP_DAMAGED_GATE)\S*\s*\([^;]*?)\.ENA\([^)]*\)/$${1}.ENA(1'"'"'b1)/ && ($$done = 1)' \
	  $(LP_FLOW)/1_synth.v > $(LP_EQUIVALENCE_DAMAGED)/1_synth_open_gate.v
	@for damage in xnor open_gate; do \
	  ! cmp -s $(LP_FLOW)/1_synth.v $(LP_EQUIVALENCE_DAMAGED)/1_synth_$$damage.v || \
	    { echo "$(LP_EQUIVALENCE_DAMAGED)/1_synth_$$damage.v: the netlist was not damaged"; exit 1; }; \
	done
	@$(call expect_failure,$(call lp_rtl_damaged,$(LP_EQUIVALENCE_DAMAGED)/1_synth_xnor.v,rtl_xnor),\
	  $(LP_EQUIVALENCE_DAMAGED)/rtl_xnor.log)
	@grep -q 'Verdict: NOT-EQUIVALENT' $(LP_EQUIVALENCE_DAMAGED)/rtl_xnor.log || \
	  { echo "$(LP_EQUIVALENCE_DAMAGED)/rtl_xnor.log: the proof stopped without a verdict"; exit 1; }
	@$(call expect_failure,$(call lp_rtl_damaged,$(LP_EQUIVALENCE_DAMAGED)/1_synth_open_gate.v,rtl_open_gate),\
	  $(LP_EQUIVALENCE_DAMAGED)/rtl_open_gate.log)
	@grep 'Verdict' $(LP_EQUIVALENCE_DAMAGED)/rtl_open_gate.log | sed 's/.*Verdict: /open leaf gate: /' | cut -c1-100

.PHONY: lp-equivalence lp-equivalence-fail lp-equivalence-rtl lp-equivalence-rtl-fail
