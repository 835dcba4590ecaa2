# Layout of release 4.0. Every stage runs in the derivative's own folder with its own top,
# constraints and macros: the bank is fakeram_256x128 here, where the Makefile's lists name the
# 256x64 bank of the releases before it.
LONG_MACROS ?= fakeram_256x128 fakeram7_128x64 fakeregfile_64x64
LONG_MACRO_LIBERTY := $(LONG_MACROS:%=$(LIB_DIR)/%.lib)
LONG_MACRO_LEFS := $(LONG_MACROS:%=$(PLATFORM_DIR)/lef/%.lef)
LONG_SDC_FILES = $(LONG_SDC) $(LONG_SHIFT_SDC) $(LONG_SOURCE)/.patched

$(LONG_FLOW)/%: private BUILD := $(LONG_FLOW)
$(LONG_FLOW)/%: private REPORTS := $(LONG_REPORTS)
$(LONG_FLOW)/%: private LOGS := $(LONG_LOGS)
$(LONG_FLOW)/%: private HANDOFF := $(LONG_HANDOFF)
$(LONG_FLOW)/%: private TOP := $(LONG_TOP)
$(LONG_FLOW)/%: private RTL_SOURCES = $(LONG_RTL_SOURCES)
$(LONG_FLOW)/%: private SDC := $(LONG_SDC)
$(LONG_FLOW)/%: private MACROS := $(LONG_MACROS)
$(LONG_FLOW)/%: private MACRO_LIBERTY := $(LONG_MACRO_LIBERTY)
$(LONG_FLOW)/%: private MACRO_LEFS := $(LONG_MACRO_LEFS)

# The stage scripts read the top, the constraints and the macro views from the environment,
# which a target's own values do not reach, so each stage exports them.
long_env := export TOP=$(LONG_TOP) SDC=$(LONG_SDC) MACRO_LIBERTY="$(LONG_MACRO_LIBERTY)" \
  MACRO_LEFS="$(LONG_MACRO_LEFS)";

# the derivative's own floorplan, pins, stitch and placement, else release 3.0's and the shared scripts
LONG_FLOORPLAN := long/flow/floorplan.tcl long/flow/pins.tcl
LONG_PDN ?= $(firstword $(wildcard long/flow/pdn.tcl) flow/pdn.tcl)
LONG_PLACE := long/flow/place.tcl lp/flow/spares.tcl long/flow/report.tcl
# The tree and balance scripts may be followed by the scripts that they source, so that the
# stages are redone when any of them changes.
LONG_CTS ?= $(firstword $(wildcard long/flow/cts.tcl) lp/flow/cts.tcl)
LONG_CLOCK_ECO ?= long/flow/clock_eco.tcl
LONG_ROUTE ?= $(firstword $(wildcard long/flow/route.tcl) lp/flow/route.tcl)
LONG_FINAL_SCRIPT ?= $(firstword $(wildcard long/flow/final.tcl) lp/flow/final.tcl)
LONG_RECOVER := lp/flow/recover.tcl
LONG_BRANCHES := flow/clock_branches.tcl lp/flow/clock_branches.tcl

$(LONG_FLOW)/2_1_floorplan.odb: $(LONG_FLOW)/1_synth.v $(LONG_SDC_FILES) flow/setup.tcl $(LONG_FLOORPLAN) FORCE
	$(call stage,$(long_env) $(call pnr_stage,$(firstword $(LONG_FLOORPLAN)),$<))

$(LONG_FLOW)/2_2_pdn.odb: $(LONG_FLOW)/2_1_floorplan.odb $(LONG_SDC_FILES) flow/setup.tcl $(LONG_PDN) FORCE
	$(call stage,$(long_env) $(call pnr_stage,$(LONG_PDN),$<))

$(LONG_FLOW)/2_3_scan.odb: $(LONG_FLOW)/2_2_pdn.odb $(LONG_FLOW)/1_synth.v $(LONG_SDC_FILES) flow/setup.tcl \
  flow/scan.tcl FORCE
	$(call stage,$(long_env) $(call pnr_stage,flow/scan.tcl,$<,swap))

$(LONG_FLOW)/3_1_global.odb: $(LONG_FLOW)/2_3_scan.odb $(LONG_SDC_FILES) flow/setup.tcl $(LONG_PLACE) FORCE
	$(call stage,$(long_env) $(call pnr_stage,$(firstword $(LONG_PLACE)),$<,global))

$(LONG_FLOW)/3_2_stitch.odb: $(LONG_FLOW)/3_1_global.odb $(LONG_FLOW)/1_synth.v $(LONG_SDC_FILES) flow/setup.tcl \
  long/flow/stitch.tcl FORCE
	$(call stage,$(long_env) $(call pnr_stage,long/flow/stitch.tcl,$<))

$(LONG_FLOW)/3_3_repair.odb: $(LONG_FLOW)/3_2_stitch.odb $(LONG_SDC_FILES) flow/setup.tcl $(LONG_PLACE) FORCE
	$(call stage,$(long_env) $(call pnr_stage,$(firstword $(LONG_PLACE)),$<,repair))

$(LONG_FLOW)/3_4_detail.odb: $(LONG_FLOW)/3_3_repair.odb $(LONG_SDC_FILES) flow/setup.tcl $(LONG_PLACE) FORCE
	$(call stage,$(long_env) $(call pnr_stage,$(firstword $(LONG_PLACE)),$<,detail))

$(LONG_FLOW)/3_4_detail.png: $(LONG_FLOW)/3_4_detail.odb flow/image.tcl FORCE
	$(call stage,$(long_env) $(call image_stage,3_4))

$(LONG_FLOW)/4_1_cts.odb: $(LONG_FLOW)/3_4_detail.odb $(LONG_SDC_FILES) flow/setup.tcl $(LONG_CTS) $(LONG_BRANCHES) \
  $(LONG_RECOVER) FORCE
	$(call stage,$(long_env) $(call timed_stage,$(firstword $(LONG_CTS)),$<,tree,0))

$(LONG_FLOW)/4_2_repair.odb: $(LONG_FLOW)/4_1_cts.odb $(LONG_SDC_FILES) flow/setup.tcl $(LONG_CTS) $(LONG_BRANCHES) \
  $(LONG_RECOVER) flow/timing_report.tcl FORCE
	$(call stage,$(long_env) $(call timed_stage,$(firstword $(LONG_CTS)),$<,repair,1))

$(LONG_FLOW)/5_1_global.odb: $(LONG_FLOW)/4_2_repair.odb $(LONG_SDC_FILES) flow/setup.tcl $(LONG_ROUTE) \
  $(LONG_RECOVER) flow/timing_report.tcl FORCE
	$(call stage,$(long_env) $(call timed_stage,$(LONG_ROUTE),$<,global,1))

$(LONG_FLOW)/5_2_route.odb: $(LONG_FLOW)/5_1_global.odb $(LONG_SDC_FILES) flow/setup.tcl $(LONG_ROUTE) \
  $(LONG_RECOVER) flow/timing_report.tcl FORCE
	$(call stage,$(long_env) $(call timed_stage,$(LONG_ROUTE),$<,detail,1))

$(LONG_FLOW)/5_2_route.png: $(LONG_FLOW)/5_2_route.odb flow/image.tcl FORCE
	$(call stage,$(long_env) $(call image_stage,5_2))

# clock balance on the extracted wires, in rounds of one session each until no leaf changes
long_clock_rounds = input=$<; \
  for round in 1 2 3; do \
    ROUND=$$round CORNERS="$(CORNERS)" CLOCK_TREE_BUILT=1 FILL_CELLS="$(FILL_CELLS)" STAGE_INPUT=$$input \
    STAGE_OUTPUT=$(@:.odb=) REPORTS=$(REPORTS) \
    $(call run_pnr,$(firstword $(LONG_CLOCK_ECO)),$(LOGS)/5_3_clock_$$round.log) || exit 1; \
    [ "$$(cat $(@:.odb=.left))" = 0 ] && break; \
    input=$@; \
  done

$(LONG_FLOW)/5_3_clock.odb: $(LONG_FLOW)/5_2_route.odb $(LONG_SDC_FILES) flow/setup.tcl $(LONG_CLOCK_ECO) \
  $(LONG_BRANCHES) flow/timing_report.tcl FORCE
	$(call stage,$(long_env) $(long_clock_rounds))

$(LONG_FLOW)/5_3_eco.odb: $(LONG_FLOW)/5_3_clock.odb $(LONG_SDC_FILES) flow/setup.tcl flow/eco.tcl \
  flow/timing_report.tcl FORCE
	$(call stage,$(long_env) $(eco_rounds))

$(LONG_FLOW)/6_final.odb: $(LONG_FLOW)/5_3_eco.odb $(LONG_SDC_FILES) flow/setup.tcl $(LONG_FINAL_SCRIPT) \
  flow/timing_report.tcl $(LONG_BRANCHES) FORCE
	$(call stage,$(long_env) $(call timed_stage,$(LONG_FINAL_SCRIPT),$<,final,1))

$(LONG_FLOW)/6_final.gds: $(LONG_FLOW)/6_final.odb flow/gds.py FORCE
	$(call stage,$(long_env) GDS_DEF=$(<:.odb=.def) GDS_OUTPUT=$@ $(KLAYOUT) -zz -r flow/gds.py \
	  > $(LOGS)/6_final_gds.log 2>&1)

# the trial of the placed layout: worst setup path by class at the slow corner, the clock
# distance to every bank, and congestion from global routing
$(LONG_REPORTS)/trial_classes.txt: $(LONG_FLOW)/3_4_detail.odb $(LONG_SDC_FILES) flow/setup.tcl long/flow/trial.tcl
	$(long_env) STAGE_INPUT=$< REPORTS=$(LONG_REPORTS) $(call run_pnr,long/flow/trial.tcl,$(LOGS)/trial.log)

# congestion picture, from global routing by the open tools
$(LONG_FLOW)/3_4_congestion.png: $(LONG_FLOW)/3_4_detail.odb long/flow/congestion_image.tcl FORCE
	$(call stage,$(long_env) QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(<:.odb=.def) IMAGE_OUTPUT=$(@:.png=) \
	  openroad -no_splash -threads 4 -exit long/flow/congestion_image.tcl > $(LOGS)/3_4_congestion.log 2>&1)

long-trial: $(LONG_REPORTS)/trial_classes.txt $(LONG_FLOW)/3_4_congestion.png
	cat $(LONG_REPORTS)/trial_classes.txt $(LONG_REPORTS)/trial_bank_clocks.txt

long-synth: $(LONG_FLOW)/1_synth.v
long-floorplan: $(LONG_FLOW)/2_3_scan.odb
long-place: $(LONG_FLOW)/3_4_detail.odb $(LONG_FLOW)/3_4_detail.png
long-cts: $(LONG_FLOW)/4_2_repair.odb
long-route: $(LONG_FLOW)/5_2_route.odb $(LONG_FLOW)/5_2_route.png
long-final: $(LONG_FLOW)/6_final.odb $(LONG_FLOW)/6_final.gds

long-clean:
	rm -rf $(LONG_FLOW)

.PHONY: long-trial long-synth long-floorplan long-place long-cts long-route long-final long-clean

include tools/long.mk
