# Release 2.0 is the 1.2 function at clk_core 1.2 GHz, a new layout on the outline and pins of
# release 1.2. Its sources are the 1.2 copy with the grade's own changes: a patch per unit in
# fast/patches, whole units in fast/rtl where a unit is restructured, and its own constraints.
# The copy's marker holds the digest of every file in it, so the stages that read the marker
# are redone when any source changes.
FAST_BUILD ?= build/fast
FAST_SOURCE := $(FAST_BUILD)/src
FAST_FLOW := $(FAST_BUILD)/flow
FAST_REPORTS := $(FAST_FLOW)/reports
FAST_LOGS := $(FAST_FLOW)/logs
FAST_HANDOFF := $(FAST_FLOW)/handoff
FAST_PATCHES := $(sort $(wildcard fast/patches/*.patch))
FAST_UNITS := $(sort $(wildcard fast/rtl/*.sv))
FAST_CONSTRAINTS := $(sort $(wildcard fast/constraints/*.sdc))
FAST_SDC := $(FAST_SOURCE)/constraints/shiraz_awg_func.sdc
FAST_SHIFT_SDC := $(FAST_SOURCE)/constraints/shiraz_awg_shift.sdc

FAST_RTL_SOURCES = $(FAST_SOURCE)/rtl/shiraz_pkg.sv \
  $(filter-out $(FAST_SOURCE)/rtl/shiraz_pkg.sv,$(sort $(wildcard $(FAST_SOURCE)/rtl/*.sv)))

$(FAST_SOURCE)/.patched: $(shell find $(FROZEN_SOURCES) -type f) $(ECO_PATCHES) $(ECO2_PATCHES) $(FAST_PATCHES) \
  $(FAST_UNITS) $(FAST_CONSTRAINTS) fast/fast.mk
	rm -rf $(FAST_SOURCE)
	mkdir -p $(FAST_SOURCE)
	cp -r $(FROZEN_SOURCES) $(FAST_SOURCE)/
	for patch in $(ECO_PATCHES) $(ECO2_PATCHES); do \
	  patch -p1 -s -N --no-backup-if-mismatch -d $(FAST_SOURCE) < $$patch || exit 1; \
	done
	$(if $(FAST_UNITS),cp $(FAST_UNITS) $(FAST_SOURCE)/rtl/)
	for patch in $(FAST_PATCHES); do \
	  patch -p1 -s -N --no-backup-if-mismatch -d $(FAST_SOURCE) < $$patch || exit 1; \
	done
	cp $(FAST_CONSTRAINTS) $(FAST_SOURCE)/constraints/
	cd $(FAST_SOURCE) && find . -type f ! -name .patched | sort | xargs sha256sum > .patched

fast-source: $(FAST_SOURCE)/.patched

.PHONY: fast-source

# Every stage of the grade runs in its own folder with its own constraints.
$(FAST_FLOW)/%: private BUILD := $(FAST_FLOW)
$(FAST_FLOW)/%: private REPORTS := $(FAST_REPORTS)
$(FAST_FLOW)/%: private LOGS := $(FAST_LOGS)
$(FAST_FLOW)/%: private HANDOFF := $(FAST_HANDOFF)
$(FAST_FLOW)/%: private RTL_SOURCES = $(FAST_RTL_SOURCES)
$(FAST_FLOW)/%: private SDC := $(FAST_SDC)

FAST_SDC_FILES = $(FAST_SDC) $(FAST_SHIFT_SDC) $(FAST_SOURCE)/.patched

# The stage scripts read the constraints from the environment, and make exports a
# target's own value of SDC to no recipe, so each stage names them.
fast_env := export SDC=$(FAST_SDC);

# the grade's own floorplan, clock tree and placement settings, and the shared stage scripts
FAST_FLOORPLAN ?= $(firstword $(wildcard fast/flow/floorplan.tcl) flow/floorplan.tcl)
FAST_PLACE ?= $(firstword $(wildcard fast/flow/place.tcl) flow/place.tcl)
FAST_CTS ?= $(firstword $(wildcard fast/flow/cts.tcl) flow/cts.tcl)
FAST_BRANCHES := flow/clock_branches.tcl

$(FAST_FLOW)/1_synth.v: $(FAST_SOURCE)/.patched tools/synth.tcl FORCE
	$(call stage,$(call run_synth,$@,$(LOGS)/1_synth.log))

$(FAST_FLOW)/2_1_floorplan.odb: $(FAST_FLOW)/1_synth.v $(FAST_SDC_FILES) flow/setup.tcl $(FAST_FLOORPLAN) FORCE
	$(call stage,$(fast_env) $(call pnr_stage,$(FAST_FLOORPLAN),$<))

$(FAST_FLOW)/2_2_pdn.odb: $(FAST_FLOW)/2_1_floorplan.odb $(FAST_SDC_FILES) flow/setup.tcl flow/pdn.tcl FORCE
	$(call stage,$(fast_env) $(call pnr_stage,flow/pdn.tcl,$<))

$(FAST_FLOW)/2_3_scan.odb: $(FAST_FLOW)/2_2_pdn.odb $(FAST_FLOW)/1_synth.v $(FAST_SDC_FILES) flow/setup.tcl flow/scan.tcl FORCE
	$(call stage,$(fast_env) $(call pnr_stage,flow/scan.tcl,$<,swap))

$(FAST_FLOW)/3_1_global.odb: $(FAST_FLOW)/2_3_scan.odb $(FAST_SDC_FILES) flow/setup.tcl $(FAST_PLACE) FORCE
	$(call stage,$(fast_env) $(call pnr_stage,$(FAST_PLACE),$<,global))

$(FAST_FLOW)/3_2_stitch.odb: $(FAST_FLOW)/3_1_global.odb $(FAST_FLOW)/1_synth.v $(FAST_SDC_FILES) flow/setup.tcl \
  flow/scan.tcl FORCE
	$(call stage,$(fast_env) $(call pnr_stage,flow/scan.tcl,$<,stitch))

$(FAST_FLOW)/3_3_repair.odb: $(FAST_FLOW)/3_2_stitch.odb $(FAST_SDC_FILES) flow/setup.tcl $(FAST_PLACE) FORCE
	$(call stage,$(fast_env) $(call pnr_stage,$(FAST_PLACE),$<,repair))

$(FAST_FLOW)/3_4_detail.odb: $(FAST_FLOW)/3_3_repair.odb $(FAST_SDC_FILES) flow/setup.tcl $(FAST_PLACE) flow/report.tcl FORCE
	$(call stage,$(fast_env) $(call pnr_stage,$(FAST_PLACE),$<,detail))

$(FAST_FLOW)/3_4_detail.png: $(FAST_FLOW)/3_4_detail.odb flow/image.tcl FORCE
	$(call stage,$(call image_stage,3_4))

$(FAST_FLOW)/4_1_cts.odb: $(FAST_FLOW)/3_4_detail.odb $(FAST_SDC_FILES) flow/setup.tcl $(FAST_CTS) $(FAST_BRANCHES) FORCE
	$(call stage,$(fast_env) $(call timed_stage,$(FAST_CTS),$<,tree,0))

$(FAST_FLOW)/4_2_repair.odb: $(FAST_FLOW)/4_1_cts.odb $(FAST_SDC_FILES) flow/setup.tcl $(FAST_CTS) $(FAST_BRANCHES) \
  flow/timing_report.tcl FORCE
	$(call stage,$(fast_env) $(call timed_stage,$(FAST_CTS),$<,repair,1))

$(FAST_FLOW)/5_1_global.odb: $(FAST_FLOW)/4_2_repair.odb $(FAST_SDC_FILES) flow/setup.tcl flow/route.tcl \
  flow/timing_report.tcl FORCE
	$(call stage,$(fast_env) $(call timed_stage,flow/route.tcl,$<,global,1))

$(FAST_FLOW)/5_2_route.odb: $(FAST_FLOW)/5_1_global.odb $(FAST_SDC_FILES) flow/setup.tcl flow/route.tcl \
  flow/timing_report.tcl FORCE
	$(call stage,$(fast_env) $(call timed_stage,flow/route.tcl,$<,detail,1))

$(FAST_FLOW)/5_2_route.png: $(FAST_FLOW)/5_2_route.odb flow/image.tcl FORCE
	$(call stage,$(call image_stage,5_2))

$(FAST_FLOW)/5_3_eco.odb: $(FAST_FLOW)/5_2_route.odb $(FAST_SDC_FILES) flow/setup.tcl flow/eco.tcl flow/timing_report.tcl FORCE
	$(call stage,$(fast_env) $(eco_rounds))

$(FAST_FLOW)/6_final.odb: $(FAST_FLOW)/5_3_eco.odb $(FAST_SDC_FILES) flow/setup.tcl flow/final.tcl \
  flow/timing_report.tcl $(FAST_BRANCHES) FORCE
	$(call stage,$(fast_env) $(call timed_stage,flow/final.tcl,$<,final,1))

$(FAST_FLOW)/6_final.gds: $(FAST_FLOW)/6_final.odb flow/gds.py FORCE
	$(call stage,GDS_DEF=$(<:.odb=.def) GDS_OUTPUT=$@ $(KLAYOUT) -zz -r flow/gds.py > $(LOGS)/6_final_gds.log 2>&1)

# Failing setup endpoints at the slow corner, legalized, sorted by unit and cause: after
# placement and scan stitching, and after the timing repair of the placement.
$(FAST_REPORTS)/trial_%.tsv: $(FAST_FLOW)/%.odb fast/flow/trial.tcl
	$(fast_env) STAGE_INPUT=$< STEP=legalize TRIAL_OUTPUT=$@ CLOCK_TREE_BUILT=0 \
	  $(call run_pnr,fast/flow/trial.tcl,$(LOGS)/trial_$*.log)

fast-trial: $(FAST_REPORTS)/trial_3_2_stitch.tsv $(FAST_REPORTS)/trial_3_3_repair.tsv fast/trial_classes.py
	python3 fast/trial_classes.py $(FAST_REPORTS)/trial_3_2_stitch.tsv
	python3 fast/trial_classes.py --allow-none $(FAST_REPORTS)/trial_3_3_repair.tsv

# worst path of each timing class, after placement (legalized, estimated wires) and at the end
$(FAST_REPORTS)/classes_3_2_stitch.txt: $(FAST_FLOW)/3_2_stitch.odb fast/flow/class_paths.tcl
	$(fast_env) STAGE_INPUT=$< STEP=legalize CLASS_OUTPUT=$@ CLOCK_TREE_BUILT=0 \
	  $(call run_pnr,fast/flow/class_paths.tcl,$(LOGS)/classes_3_2_stitch.log)

$(FAST_REPORTS)/classes_6_final.txt: $(FAST_FLOW)/6_final.odb fast/flow/class_paths.tcl
	$(fast_env) STAGE_INPUT=$< STEP=routed SPEF=$(FAST_FLOW)/6_final_slow.spef CLASS_OUTPUT=$@ CORNERS=slow \
	  CLOCK_TREE_BUILT=1 $(call run_pnr,fast/flow/class_paths.tcl,$(LOGS)/classes_6_final.log)

fast-classes: $(FAST_REPORTS)/classes_3_2_stitch.txt $(FAST_REPORTS)/classes_6_final.txt
	cat $^

fast-synth: $(FAST_FLOW)/1_synth.v
fast-floorplan: $(FAST_FLOW)/2_3_scan.odb
fast-place: $(FAST_FLOW)/3_4_detail.odb $(FAST_FLOW)/3_4_detail.png
fast-cts: $(FAST_FLOW)/4_2_repair.odb
fast-route: $(FAST_FLOW)/5_2_route.odb $(FAST_FLOW)/5_2_route.png
fast-final: $(FAST_FLOW)/6_final.odb $(FAST_FLOW)/6_final.gds

fast-clean:
	rm -rf $(FAST_BUILD)

.PHONY: fast-trial fast-classes fast-synth fast-floorplan fast-place fast-cts fast-route fast-final fast-clean
