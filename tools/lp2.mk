# equivalence of release 3.1's placed and final netlists with release 3.0's RTL
LP2_EQUIVALENCE_THREADS := 4

lp2_equivalence = THREADS=$(LP2_EQUIVALENCE_THREADS) RTL_SOURCES="$(LP_RTL_SOURCES)" \
  tools/equivalence.sh $(1) $(LP2_FLOW)/1_synth.stages $(2) placed

$(LP2_FLOW)/3_4_detail.equivalence: $(LP2_FLOW)/3_4_detail.odb $(LP2_FLOW)/1_synth.v $(LP_SOURCE)/.patched \
  $(LP_PATCHES) tools/equivalence.sh FORCE
	$(call stage,$(call lp2_equivalence,$(<:.odb=.v),$(LP2_FLOW)/equivalence/place) \
	  > $(LP2_LOGS)/3_4_detail_equivalence.log 2>&1 && tail -1 $(LP2_LOGS)/3_4_detail_equivalence.log > $@)

# the routed hand-off netlist, without taps and fill
$(LP2_FLOW)/6_final.equivalence: $(LP2_HANDOFF)/$(TOP).v $(LP2_FLOW)/1_synth.v $(LP_SOURCE)/.patched \
  $(LP_PATCHES) tools/equivalence.sh FORCE
	$(call stage,$(call lp2_equivalence,$<,$(LP2_FLOW)/equivalence/final) \
	  > $(LP2_LOGS)/6_final_equivalence.log 2>&1 && tail -1 $(LP2_LOGS)/6_final_equivalence.log > $@)

lp2-equivalence: $(LP2_FLOW)/3_4_detail.equivalence
lp2-equivalence-final: $(LP2_FLOW)/6_final.equivalence

# The placed netlist with its first XOR2x2 made an XNOR2x2, which the proof must reject.
lp2-equivalence-fail: $(LP2_FLOW)/3_4_detail.odb $(LP2_FLOW)/1_synth.v
	@mkdir -p $(LP2_DAMAGED)
	@perl -pe '!$$done && s/^(\s*)XOR2x2_ASAP7_75t_R /$${1}XNOR2x2_ASAP7_75t_R / && ($$done = 1)' \
	  $(LP2_FLOW)/3_4_detail.v > $(LP2_DAMAGED)/3_4_detail.v
	@! cmp -s $(LP2_FLOW)/3_4_detail.v $(LP2_DAMAGED)/3_4_detail.v || \
	  { echo "$(LP2_DAMAGED)/3_4_detail.v: the netlist was not damaged"; exit 1; }
	@$(call expect_failure,$(call lp2_equivalence,$(LP2_DAMAGED)/3_4_detail.v,$(LP2_DAMAGED)/equivalence),\
	  $(LP2_DAMAGED)/equivalence.log)
	@grep -q 'Verdict: NOT-EQUIVALENT' $(LP2_DAMAGED)/equivalence.log || \
	  { echo "$(LP2_DAMAGED)/equivalence.log: the proof stopped without a verdict"; exit 1; }

# The placed netlist with the output buffer of dac_valid made an inverter, release 4.0's bad input,
# which the proof must reject too. The XOR2x2 case above ends INCONCLUSIVE on release 3.1's
# placed netlist and stays, listed as a miss.
lp2-equivalence-fail-output: $(LP2_FLOW)/3_4_detail.odb $(LP2_FLOW)/1_synth.v
	@mkdir -p $(LP2_DAMAGED)
	@perl -0pe 's/\bBUFx\d+f?_ASAP7_75t_(\w+)(\s+\S+\s*\(\.A\([^)]*\),\s*\.Y\(dac_valid\)\))/INVx2_ASAP7_75t_$$1$$2/' \
	  $(LP2_FLOW)/3_4_detail.v > $(LP2_DAMAGED)/3_4_detail_output.v
	@! cmp -s $(LP2_FLOW)/3_4_detail.v $(LP2_DAMAGED)/3_4_detail_output.v || \
	  { echo "$(LP2_DAMAGED)/3_4_detail_output.v: the netlist was not damaged"; exit 1; }
	@$(call expect_failure,$(call lp2_equivalence,$(LP2_DAMAGED)/3_4_detail_output.v,$(LP2_DAMAGED)/equivalence_output),\
	  $(LP2_DAMAGED)/equivalence_output.log)
	@grep -q 'Verdict: NOT-EQUIVALENT' $(LP2_DAMAGED)/equivalence_output.log || \
	  { echo "$(LP2_DAMAGED)/equivalence_output.log: the proof stopped without a verdict"; exit 1; }

.PHONY: lp2-equivalence lp2-equivalence-final lp2-equivalence-fail lp2-equivalence-fail-output
