# Release 3.0 is the 1.2 function at 1.0 GHz on a new layout that draws less power, on the
# outline and pins of release 1.2. Its sources are the 1.2 copy with its own changes, a patch
# per unit in lp/patches, and its own constraints where they differ from 1.2's. The copy's
# marker holds the digest of every file in it, so the stages that read the marker are redone
# when any source changes.
LP_BUILD ?= build/lp
LP_SOURCE := $(LP_BUILD)/src
LP_FLOW := $(LP_BUILD)/flow
LP_REPORTS := $(LP_FLOW)/reports
LP_LOGS := $(LP_FLOW)/logs
LP_HANDOFF := $(LP_FLOW)/handoff
LP_PATCHES := $(sort $(wildcard lp/patches/*.patch))
LP_CONSTRAINTS := $(sort $(wildcard lp/constraints/*.sdc))
LP_SDC := $(LP_SOURCE)/constraints/shiraz_awg_func.sdc
LP_SHIFT_SDC := $(LP_SOURCE)/constraints/shiraz_awg_shift.sdc

LP_RTL_SOURCES = $(LP_SOURCE)/rtl/shiraz_pkg.sv \
  $(filter-out $(LP_SOURCE)/rtl/shiraz_pkg.sv,$(sort $(wildcard $(LP_SOURCE)/rtl/*.sv)))

$(LP_SOURCE)/.patched: $(shell find $(FROZEN_SOURCES) -type f) $(ECO_PATCHES) $(ECO2_PATCHES) $(LP_PATCHES) \
  $(LP_CONSTRAINTS) lp/lp.mk
	rm -rf $(LP_SOURCE)
	mkdir -p $(LP_SOURCE)
	cp -r $(FROZEN_SOURCES) $(LP_SOURCE)/
	for patch in $(ECO_PATCHES) $(ECO2_PATCHES); do \
	  patch -p1 -s -N --no-backup-if-mismatch -d $(LP_SOURCE) < $$patch || exit 1; \
	done
	for patch in $(LP_PATCHES); do \
	  patch -p1 -s -N --no-backup-if-mismatch -d $(LP_SOURCE) < $$patch || exit 1; \
	done
	$(if $(LP_CONSTRAINTS),cp $(LP_CONSTRAINTS) $(LP_SOURCE)/constraints/)
	cd $(LP_SOURCE) && find . -type f ! -name .patched | sort | xargs sha256sum > .patched

lp-source: $(LP_SOURCE)/.patched

.PHONY: lp-source

# Every stage of release 3.0 runs in its own folder with its own constraints.
$(LP_FLOW)/%: private BUILD := $(LP_FLOW)
$(LP_FLOW)/%: private REPORTS := $(LP_REPORTS)
$(LP_FLOW)/%: private LOGS := $(LP_LOGS)
$(LP_FLOW)/%: private HANDOFF := $(LP_HANDOFF)
$(LP_FLOW)/%: private RTL_SOURCES = $(LP_RTL_SOURCES)
$(LP_FLOW)/%: private SDC := $(LP_SDC)

LP_SDC_FILES = $(LP_SDC) $(LP_SHIFT_SDC) $(LP_SOURCE)/.patched

# The stage scripts read the constraints from the environment, and make exports a
# target's own value of SDC to no recipe, so each stage names them.
lp_env := export SDC=$(LP_SDC);

# release 3.0's own floorplan, clock tree, placement and final settings where they differ, else
# the drop-in scripts of release 2.0 on the same outline and pins, and the shared stage scripts
LP_FLOORPLAN ?= $(firstword $(wildcard lp/flow/floorplan.tcl) fast/flow/floorplan.tcl)
LP_PLACE ?= $(firstword $(wildcard lp/flow/place.tcl) fast/flow/place.tcl)
LP_CTS ?= $(firstword $(wildcard lp/flow/cts.tcl) fast/flow/cts.tcl)
LP_SPARES := $(wildcard lp/flow/spares.tcl)
LP_ROUTE ?= $(firstword $(wildcard lp/flow/route.tcl) flow/route.tcl)
LP_FINAL_SCRIPT ?= $(firstword $(wildcard lp/flow/final.tcl) flow/final.tcl)
LP_RECOVER := $(wildcard lp/flow/recover.tcl)
LP_BRANCHES := flow/clock_branches.tcl $(wildcard lp/flow/clock_branches.tcl)

$(LP_FLOW)/1_synth.v: $(LP_SOURCE)/.patched tools/synth.tcl FORCE
	$(call stage,$(call run_synth,$@,$(LOGS)/1_synth.log))

$(LP_FLOW)/2_1_floorplan.odb: $(LP_FLOW)/1_synth.v $(LP_SDC_FILES) flow/setup.tcl $(LP_FLOORPLAN) FORCE
	$(call stage,$(lp_env) $(call pnr_stage,$(LP_FLOORPLAN),$<))

$(LP_FLOW)/2_2_pdn.odb: $(LP_FLOW)/2_1_floorplan.odb $(LP_SDC_FILES) flow/setup.tcl flow/pdn.tcl FORCE
	$(call stage,$(lp_env) $(call pnr_stage,flow/pdn.tcl,$<))

$(LP_FLOW)/2_3_scan.odb: $(LP_FLOW)/2_2_pdn.odb $(LP_FLOW)/1_synth.v $(LP_SDC_FILES) flow/setup.tcl flow/scan.tcl FORCE
	$(call stage,$(lp_env) $(call pnr_stage,flow/scan.tcl,$<,swap))

$(LP_FLOW)/3_1_global.odb: $(LP_FLOW)/2_3_scan.odb $(LP_SDC_FILES) flow/setup.tcl $(LP_PLACE) FORCE
	$(call stage,$(lp_env) $(call pnr_stage,$(LP_PLACE),$<,global))

$(LP_FLOW)/3_2_stitch.odb: $(LP_FLOW)/3_1_global.odb $(LP_FLOW)/1_synth.v $(LP_SDC_FILES) flow/setup.tcl \
  flow/scan.tcl FORCE
	$(call stage,$(lp_env) $(call pnr_stage,flow/scan.tcl,$<,stitch))

$(LP_FLOW)/3_3_repair.odb: $(LP_FLOW)/3_2_stitch.odb $(LP_SDC_FILES) flow/setup.tcl $(LP_PLACE) FORCE
	$(call stage,$(lp_env) $(call pnr_stage,$(LP_PLACE),$<,repair))

$(LP_FLOW)/3_4_detail.odb: $(LP_FLOW)/3_3_repair.odb $(LP_SDC_FILES) flow/setup.tcl $(LP_PLACE) $(LP_SPARES) \
  flow/report.tcl FORCE
	$(call stage,$(lp_env) $(call pnr_stage,$(LP_PLACE),$<,detail))

$(LP_FLOW)/3_4_detail.png: $(LP_FLOW)/3_4_detail.odb flow/image.tcl FORCE
	$(call stage,$(call image_stage,3_4))

$(LP_FLOW)/4_1_cts.odb: $(LP_FLOW)/3_4_detail.odb $(LP_SDC_FILES) flow/setup.tcl $(LP_CTS) $(LP_BRANCHES) $(LP_RECOVER) FORCE
	$(call stage,$(lp_env) $(call timed_stage,$(LP_CTS),$<,tree,0))

$(LP_FLOW)/4_2_repair.odb: $(LP_FLOW)/4_1_cts.odb $(LP_SDC_FILES) flow/setup.tcl $(LP_CTS) $(LP_BRANCHES) \
  $(LP_RECOVER) flow/timing_report.tcl FORCE
	$(call stage,$(lp_env) $(call timed_stage,$(LP_CTS),$<,repair,1))

$(LP_FLOW)/5_1_global.odb: $(LP_FLOW)/4_2_repair.odb $(LP_SDC_FILES) flow/setup.tcl $(LP_ROUTE) $(LP_RECOVER) \
  flow/timing_report.tcl FORCE
	$(call stage,$(lp_env) $(call timed_stage,$(LP_ROUTE),$<,global,1))

$(LP_FLOW)/5_2_route.odb: $(LP_FLOW)/5_1_global.odb $(LP_SDC_FILES) flow/setup.tcl $(LP_ROUTE) $(LP_RECOVER) \
  flow/timing_report.tcl FORCE
	$(call stage,$(lp_env) $(call timed_stage,$(LP_ROUTE),$<,detail,1))

$(LP_FLOW)/5_2_route.png: $(LP_FLOW)/5_2_route.odb flow/image.tcl FORCE
	$(call stage,$(call image_stage,5_2))

$(LP_FLOW)/5_3_eco.odb: $(LP_FLOW)/5_2_route.odb $(LP_SDC_FILES) flow/setup.tcl flow/eco.tcl flow/timing_report.tcl FORCE
	$(call stage,$(lp_env) $(eco_rounds))

$(LP_FLOW)/6_final.odb: $(LP_FLOW)/5_3_eco.odb $(LP_SDC_FILES) flow/setup.tcl $(LP_FINAL_SCRIPT) \
  flow/timing_report.tcl $(LP_BRANCHES) FORCE
	$(call stage,$(lp_env) $(call timed_stage,$(LP_FINAL_SCRIPT),$<,final,1))

$(LP_FLOW)/6_final.gds: $(LP_FLOW)/6_final.odb flow/gds.py FORCE
	$(call stage,GDS_DEF=$(<:.odb=.def) GDS_OUTPUT=$@ $(KLAYOUT) -zz -r flow/gds.py > $(LOGS)/6_final_gds.log 2>&1)

lp-synth: $(LP_FLOW)/1_synth.v
lp-floorplan: $(LP_FLOW)/2_3_scan.odb
lp-place: $(LP_FLOW)/3_4_detail.odb $(LP_FLOW)/3_4_detail.png
lp-cts: $(LP_FLOW)/4_2_repair.odb
lp-route: $(LP_FLOW)/5_2_route.odb $(LP_FLOW)/5_2_route.png
lp-final: $(LP_FLOW)/6_final.odb $(LP_FLOW)/6_final.gds

lp-clean:
	rm -rf $(LP_BUILD)

.PHONY: lp-synth lp-floorplan lp-place lp-cts lp-route lp-final lp-clean
