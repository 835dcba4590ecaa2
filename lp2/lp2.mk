# Release 3.1 is a new layout of release 3.0's netlist, the level shiraz_awg_lp2: release 3.0's
# sources, synthesis, floorplan, placement, tree and routing, with release 4.0's stitch by clock
# branch and a clock balance stage of its own after routing. Its folder holds only what differs.
LP2_BUILD ?= build/lp2
LP2_FLOW := $(LP2_BUILD)/flow
LP2_REPORTS := $(LP2_FLOW)/reports
LP2_LOGS := $(LP2_FLOW)/logs
LP2_HANDOFF := $(LP2_FLOW)/handoff
LP2_CHECKS := $(LP2_BUILD)/checks
LP2_DAMAGED := $(LP2_CHECKS)/damaged
LP2_FINAL := $(LP2_FLOW)/6_final
LP2_SYNTH := $(LP2_FLOW)/1_synth.v

$(LP2_FLOW)/%: private BUILD := $(LP2_FLOW)
$(LP2_FLOW)/%: private REPORTS := $(LP2_REPORTS)
$(LP2_FLOW)/%: private LOGS := $(LP2_LOGS)
$(LP2_FLOW)/%: private HANDOFF := $(LP2_HANDOFF)
$(LP2_FLOW)/%: private RTL_SOURCES = $(LP_RTL_SOURCES)
$(LP2_FLOW)/%: private SDC := $(LP_SDC)

# the stitch of release 4.0, the balance stage and the timing rounds of the release's own, and
# release 3.0's scripts for the rest
LP2_STITCH := long/flow/stitch.tcl
LP2_CLOCK_ECO ?= $(firstword $(wildcard lp2/flow/clock_eco.tcl) long/flow/clock_eco.tcl)
LP2_ECO ?= $(firstword $(wildcard lp2/flow/eco.tcl) flow/eco.tcl)
# The tree and balance scripts may be followed by the scripts that they source, so that the
# stages are redone when any of them changes.
LP2_CTS ?= $(firstword $(wildcard lp2/flow/cts.tcl) $(LP_CTS))

# Hold repair after the tree and on global routes keeps 17 ps, not release 3.0's 20 ps: on the
# trial's links within 10 ps of the old margin whose clock leaves the balance stage left alone,
# the estimate was at most 7.0 ps above the extracted FF hold (make lp2-hold-estimate). The
# timing rounds after the balance stage repair hold up to a margin of their own.
LP2_HOLD_MARGIN ?= 17
LP2_ECO_HOLD_MARGIN ?= 10

$(LP2_FLOW)/%: private HOLD_MARGIN := $(LP2_HOLD_MARGIN)
$(LP2_FLOW)/%: private ECO_HOLD_MARGIN := $(LP2_ECO_HOLD_MARGIN)

$(LP2_FLOW)/1_synth.v: $(LP_SOURCE)/.patched tools/synth.tcl FORCE
	$(call stage,$(call run_synth,$@,$(LOGS)/1_synth.log))

$(LP2_FLOW)/2_1_floorplan.odb: $(LP2_FLOW)/1_synth.v $(LP_SDC_FILES) flow/setup.tcl $(LP_FLOORPLAN) FORCE
	$(call stage,$(lp_env) $(call pnr_stage,$(LP_FLOORPLAN),$<))

$(LP2_FLOW)/2_2_pdn.odb: $(LP2_FLOW)/2_1_floorplan.odb $(LP_SDC_FILES) flow/setup.tcl flow/pdn.tcl FORCE
	$(call stage,$(lp_env) $(call pnr_stage,flow/pdn.tcl,$<))

$(LP2_FLOW)/2_3_scan.odb: $(LP2_FLOW)/2_2_pdn.odb $(LP2_FLOW)/1_synth.v $(LP_SDC_FILES) flow/setup.tcl flow/scan.tcl FORCE
	$(call stage,$(lp_env) $(call pnr_stage,flow/scan.tcl,$<,swap))

$(LP2_FLOW)/3_1_global.odb: $(LP2_FLOW)/2_3_scan.odb $(LP_SDC_FILES) flow/setup.tcl $(LP_PLACE) FORCE
	$(call stage,$(lp_env) $(call pnr_stage,$(LP_PLACE),$<,global))

$(LP2_FLOW)/3_2_stitch.odb: $(LP2_FLOW)/3_1_global.odb $(LP2_FLOW)/1_synth.v $(LP_SDC_FILES) flow/setup.tcl \
  $(LP2_STITCH) FORCE
	$(call stage,$(lp_env) $(call pnr_stage,$(LP2_STITCH),$<))

$(LP2_FLOW)/3_3_repair.odb: $(LP2_FLOW)/3_2_stitch.odb $(LP_SDC_FILES) flow/setup.tcl $(LP_PLACE) FORCE
	$(call stage,$(lp_env) $(call pnr_stage,$(LP_PLACE),$<,repair))

$(LP2_FLOW)/3_4_detail.odb: $(LP2_FLOW)/3_3_repair.odb $(LP_SDC_FILES) flow/setup.tcl $(LP_PLACE) $(LP_SPARES) \
  flow/report.tcl FORCE
	$(call stage,$(lp_env) $(call pnr_stage,$(LP_PLACE),$<,detail))

$(LP2_FLOW)/3_4_detail.png: $(LP2_FLOW)/3_4_detail.odb flow/image.tcl FORCE
	$(call stage,$(call image_stage,3_4))

$(LP2_FLOW)/4_1_cts.odb: $(LP2_FLOW)/3_4_detail.odb $(LP_SDC_FILES) flow/setup.tcl $(LP2_CTS) $(LP_BRANCHES) \
  $(LP_RECOVER) FORCE
	$(call stage,$(lp_env) $(call timed_stage,$(firstword $(LP2_CTS)),$<,tree,0))

$(LP2_FLOW)/4_2_repair.odb: $(LP2_FLOW)/4_1_cts.odb $(LP_SDC_FILES) flow/setup.tcl $(LP2_CTS) $(LP_BRANCHES) \
  $(LP_RECOVER) flow/timing_report.tcl FORCE
	$(call stage,$(lp_env) $(call timed_stage,$(firstword $(LP2_CTS)),$<,repair,1))

$(LP2_FLOW)/5_1_global.odb: $(LP2_FLOW)/4_2_repair.odb $(LP_SDC_FILES) flow/setup.tcl $(LP_ROUTE) $(LP_RECOVER) \
  flow/timing_report.tcl FORCE
	$(call stage,$(lp_env) $(call timed_stage,$(LP_ROUTE),$<,global,1))

$(LP2_FLOW)/5_2_route.odb: $(LP2_FLOW)/5_1_global.odb $(LP_SDC_FILES) flow/setup.tcl $(LP_ROUTE) $(LP_RECOVER) \
  flow/timing_report.tcl FORCE
	$(call stage,$(lp_env) $(call timed_stage,$(LP_ROUTE),$<,detail,1))

$(LP2_FLOW)/5_2_route.png: $(LP2_FLOW)/5_2_route.odb flow/image.tcl FORCE
	$(call stage,$(call image_stage,5_2))

# clock balance on the extracted wires, in rounds of one session each until no group changes
lp2_clock_rounds = input=$<; \
  for round in 1 2 3; do \
    ROUND=$$round CORNERS="$(CORNERS)" CLOCK_TREE_BUILT=1 FILL_CELLS="$(FILL_CELLS)" STAGE_INPUT=$$input \
    STAGE_OUTPUT=$(@:.odb=) REPORTS=$(REPORTS) \
    $(call run_pnr,$(firstword $(LP2_CLOCK_ECO)),$(LOGS)/5_3_clock_$$round.log) || exit 1; \
    [ "$$(cat $(@:.odb=.left))" = 0 ] && break; \
    input=$@; \
  done

$(LP2_FLOW)/5_3_clock.odb: $(LP2_FLOW)/5_2_route.odb $(LP_SDC_FILES) flow/setup.tcl $(LP2_CLOCK_ECO) \
  $(LP_BRANCHES) flow/timing_report.tcl FORCE
	$(call stage,$(lp_env) $(lp2_clock_rounds))

lp2_eco_rounds = input=$<; \
  for round in 1 2 3; do \
    ROUND=$$round ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) HOLD_BUFFER=$(HOLD_BUFFER) \
    CORNERS="$(CORNERS)" CLOCK_TREE_BUILT=1 FILL_CELLS="$(FILL_CELLS)" STAGE_INPUT=$$input \
    STAGE_OUTPUT=$(@:.odb=) STEP=eco REPORTS=$(REPORTS) \
    $(call run_pnr,$(LP2_ECO),$(LOGS)/5_3_eco_$$round.log) || exit 1; \
    [ "$$(cat $(@:.odb=.left))" = 0 ] && break; \
    input=$@; \
  done

$(LP2_FLOW)/5_3_eco.odb: $(LP2_FLOW)/5_3_clock.odb $(LP_SDC_FILES) flow/setup.tcl $(LP2_ECO) flow/timing_report.tcl FORCE
	$(call stage,$(lp_env) $(lp2_eco_rounds))

$(LP2_FLOW)/6_final.odb: $(LP2_FLOW)/5_3_eco.odb $(LP_SDC_FILES) flow/setup.tcl $(LP_FINAL_SCRIPT) \
  flow/timing_report.tcl $(LP_BRANCHES) FORCE
	$(call stage,$(lp_env) $(call timed_stage,$(LP_FINAL_SCRIPT),$<,final,1))

$(LP2_FLOW)/6_final.gds: $(LP2_FLOW)/6_final.odb flow/gds.py FORCE
	$(call stage,GDS_DEF=$(<:.odb=.def) GDS_OUTPUT=$@ $(KLAYOUT) -zz -r flow/gds.py > $(LOGS)/6_final_gds.log 2>&1)

lp2-synth: $(LP2_FLOW)/1_synth.v
lp2-floorplan: $(LP2_FLOW)/2_3_scan.odb
lp2-place: $(LP2_FLOW)/3_4_detail.odb $(LP2_FLOW)/3_4_detail.png
lp2-cts: $(LP2_FLOW)/4_2_repair.odb
lp2-route: $(LP2_FLOW)/5_2_route.odb $(LP2_FLOW)/5_2_route.png
lp2-final: $(LP2_FLOW)/6_final.odb $(LP2_FLOW)/6_final.gds

lp2-clean:
	rm -rf $(LP2_BUILD)

.PHONY: lp2-synth lp2-floorplan lp2-place lp2-cts lp2-route lp2-final lp2-clean

# The release's synthesized netlist must be release 3.0's, byte for byte, before the layout starts.
LP2_NETLIST_CELLS := 34309
lp2_cells = grep -cE '^\s+[A-Za-z0-9_]+_ASAP7_75t_S?[RL] ' $(1)

# $(1) the release's netlist, $(2) release 3.0's
lp2_netlist_check = ( ok=1; \
  if cmp -s $(1) $(2); then echo "netlist $(1) equals $(2): PASS"; \
  else echo "netlist $(1) differs from $(2): FAIL"; ok=0; fi; \
  cells=$$($(call lp2_cells,$(1))); \
  if [ "$$cells" = $(LP2_NETLIST_CELLS) ]; then \
  echo "standard cells $$cells, release 3.0 $(LP2_NETLIST_CELLS): PASS"; \
  else echo "standard cells $$cells, release 3.0 $(LP2_NETLIST_CELLS): FAIL"; ok=0; fi; \
  [ $$ok = 1 ] )

lp2-check-netlist: $(LP2_SYNTH) $(LP_FLOW)/1_synth.v
	@$(call lp2_netlist_check,$(LP2_SYNTH),$(LP_FLOW)/1_synth.v)

# the netlist with one XOR2x2 made an XNOR2x2, and one with a cell that is not the kit's, judged
# against itself so that only the count can fail
lp2-check-netlist-fail: $(LP2_SYNTH) $(LP_FLOW)/1_synth.v
	@mkdir -p $(LP2_DAMAGED)
	@perl -pe '!$$done && s/^(\s*)XOR2x2_ASAP7_75t_R /$${1}XNOR2x2_ASAP7_75t_R / && ($$done = 1)' $(LP2_SYNTH) \
	  > $(LP2_DAMAGED)/1_synth_xnor.v
	@! cmp -s $(LP2_SYNTH) $(LP2_DAMAGED)/1_synth_xnor.v
	@$(call expect_failure,$(call lp2_netlist_check,$(LP2_DAMAGED)/1_synth_xnor.v,$(LP_FLOW)/1_synth.v),\
	  $(LP2_DAMAGED)/netlist_xnor.log)
	@perl -pe '!$$done && s/^(\s*)INVx1_ASAP7_75t_R /$${1}MISSING_CELL / && ($$done = 1)' $(LP_FLOW)/1_synth.v \
	  > $(LP2_DAMAGED)/1_synth_short.v
	@[ "$$($(call lp2_cells,$(LP2_DAMAGED)/1_synth_short.v))" != $(LP2_NETLIST_CELLS) ] || \
	  { echo "$(LP2_DAMAGED)/1_synth_short.v: no cell was taken out"; exit 1; }
	@$(call expect_failure,$(call lp2_netlist_check,$(LP2_DAMAGED)/1_synth_short.v,$(LP2_DAMAGED)/1_synth_short.v),\
	  $(LP2_DAMAGED)/netlist_short.log)
	@grep -q '^standard cells .*FAIL$$' $(LP2_DAMAGED)/netlist_short.log || \
	  { echo "$(LP2_DAMAGED)/netlist_short.log: the count was not judged"; exit 1; }

.PHONY: lp2-check-netlist lp2-check-netlist-fail

# The trial before any change of release 3.1's own: release 4.0's balance stage as it stands and
# release 3.0's timing rounds, in a build folder of its own.
LP2_TRIAL_SETTINGS := LP2_BUILD=build/lp2-trial LP2_CLOCK_ECO=long/flow/clock_eco.tcl LP2_ECO=flow/eco.tcl \
  LP2_ECO_HOLD_MARGIN=2 LP2_HOLD_MARGIN=20

# Its checks report the misses that the release closes, so they do not stop the target.
lp2-trial:
	$(MAKE) --no-print-directory lp2-final $(LP2_TRIAL_SETTINGS)
	-$(MAKE) --no-print-directory lp2-clock-report $(LP2_TRIAL_SETTINGS)
	-$(MAKE) --no-print-directory lp2-check-hold-buffers $(LP2_TRIAL_SETTINGS)
	-$(MAKE) --no-print-directory lp2-hold-estimate $(LP2_TRIAL_SETTINGS)

.PHONY: lp2-trial
