# equivalence of the grade's synthesized and placed netlists with its RTL
FAST_EQUIVALENCE_THREADS := 4

$(FAST_FLOW)/1_synth.equivalence: $(FAST_FLOW)/1_synth.v $(FAST_SOURCE)/.patched $(FAST_PATCHES) $(FAST_UNITS) \
  tools/equivalence.sh FORCE
	$(call stage,THREADS=$(FAST_EQUIVALENCE_THREADS) RTL_SOURCES="$(RTL_SOURCES)" \
	  tools/equivalence.sh $< $(BUILD)/1_synth.stages $(BUILD)/equivalence/synth \
	  > $(LOGS)/1_synth_equivalence.log 2>&1 && tail -1 $(LOGS)/1_synth_equivalence.log > $@)

$(FAST_FLOW)/3_4_detail.equivalence: $(FAST_FLOW)/3_4_detail.odb $(FAST_FLOW)/1_synth.v $(FAST_SOURCE)/.patched \
  $(FAST_PATCHES) $(FAST_UNITS) tools/equivalence.sh FORCE
	$(call stage,THREADS=$(FAST_EQUIVALENCE_THREADS) RTL_SOURCES="$(RTL_SOURCES)" \
	  tools/equivalence.sh $(<:.odb=.v) $(BUILD)/1_synth.stages $(BUILD)/equivalence/place placed \
	  > $(LOGS)/3_4_detail_equivalence.log 2>&1 && tail -1 $(LOGS)/3_4_detail_equivalence.log > $@)

# The placed netlist with its first XOR2x2 made an XNOR2x2, which the proof must reject.
FAST_DAMAGED := $(FAST_BUILD)/damaged

fast-equivalence-fail: $(FAST_FLOW)/3_4_detail.odb $(FAST_FLOW)/1_synth.v
	@mkdir -p $(FAST_DAMAGED)
	@perl -pe '!$$done && s/^(\s*)XOR2x2_ASAP7_75t_R /$${1}XNOR2x2_ASAP7_75t_R / && ($$done = 1)' \
	  $(FAST_FLOW)/3_4_detail.v > $(FAST_DAMAGED)/3_4_detail.v
	@! cmp -s $(FAST_FLOW)/3_4_detail.v $(FAST_DAMAGED)/3_4_detail.v || \
	  { echo "$(FAST_DAMAGED)/3_4_detail.v: the netlist was not damaged"; exit 1; }
	@$(call expect_failure,THREADS=$(FAST_EQUIVALENCE_THREADS) RTL_SOURCES="$(FAST_RTL_SOURCES)" \
	  tools/equivalence.sh $(FAST_DAMAGED)/3_4_detail.v $(FAST_FLOW)/1_synth.stages $(FAST_DAMAGED)/equivalence placed,\
	  $(FAST_DAMAGED)/equivalence.log)
	@grep -q 'Verdict: NOT-EQUIVALENT' $(FAST_DAMAGED)/equivalence.log || \
	  { echo "$(FAST_DAMAGED)/equivalence.log: the proof stopped without a verdict"; exit 1; }

.PHONY: fast-equivalence-fail
