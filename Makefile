ifndef FLOW_HOME
$(error FLOW_HOME must name the OpenROAD flow folder that holds platforms/asap7)
endif

TOP := shiraz_awg
RTL_SOURCES ?= rtl/shiraz_pkg.sv $(filter-out rtl/shiraz_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC ?= constraints/shiraz_awg_func.sdc
SDC_FILES = $(SDC) $(filter-out $(SDC),$(wildcard $(dir $(SDC))*.sdc))

BUILD := build/flow
REPORTS := $(BUILD)/reports
LOGS := $(BUILD)/logs

# kit views
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
THRESHOLDS := RVT LVT SLVT
corner_liberty = $(foreach vt,$(THRESHOLDS), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
LIBERTY := $(call corner_liberty,SS)
SLOW_LIBERTY := $(LIBERTY)
FAST_LIBERTY := $(call corner_liberty,FF)
MACROS := fakeram_256x64 fakeram7_128x64 fakeregfile_64x64
MACRO_LIBERTY := $(MACROS:%=$(LIB_DIR)/%.lib)
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS := $(MACROS:%=$(PLATFORM_DIR)/lef/%.lef)

# Plain flops with Q have no scan twin, and scan flops come in only by the scan step.
# The small x1p and xp cells stay out, as in the kit's own flow, for pin access.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF*

# the sign-off command's folder, whose sdc.tcl the constraints source
SIGNOFF_HOME := $(patsubst %/bin/,%,$(dir $(realpath $(shell command -v signoff))))

export TOP SDC SIGNOFF_HOME PLATFORM_DIR LIBERTY SLOW_LIBERTY FAST_LIBERTY MACRO_LIBERTY TECH_LEF CELL_LEFS MACRO_LEFS DONT_USE

include tools/tools.mk

.DEFAULT_GOAL := place

# A stage runs only when the content of its inputs or its settings differ from the
# sha256 stamp written beside its output by the last run that succeeded.
define stage
@mkdir -p $(@D) $(REPORTS) $(LOGS)
@stamp=$$({ sha256sum $(filter-out FORCE,$^); echo '$(SETTINGS) $(TOOL_SETTINGS)'; } | sha256sum | cut -c1-64); \
if [ -e $@ ] && [ "$$stamp" = "$$(cat $@.sha256 2>/dev/null)" ]; then \
  echo "$@ is up to date"; \
else \
  rm -f $@.sha256; echo "making $@"; \
  $(1) && echo $$stamp > $@.sha256; \
fi
endef

SETTINGS = $(TOP) $(notdir $(LIBERTY) $(MACRO_LIBERTY) $(CELL_LEFS) $(MACRO_LEFS)) $(DONT_USE)

# pnr stage: $(1) script, $(2) input, $(3) step
pnr_stage = STAGE_INPUT=$(2) STAGE_OUTPUT=$(@:.odb=) STEP=$(3) SYNC_LIST=$(BUILD)/1_synth.sync REPORTS=$(REPORTS) \
  $(call run_pnr,$(1),$(LOGS)/$(notdir $(@:.odb=.log)))

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_3_scan.odb
place: $(BUILD)/3_4_detail.odb $(BUILD)/3_4_detail.png
equivalence: $(BUILD)/1_synth.equivalence $(BUILD)/3_4_detail.equivalence

$(BUILD)/1_synth.v: $(RTL_SOURCES) $(SDC_FILES) tools/synth.tcl FORCE
	$(call stage,$(call run_synth,$@,$(LOGS)/1_synth.log))

$(BUILD)/2_1_floorplan.odb: $(BUILD)/1_synth.v $(SDC_FILES) flow/setup.tcl flow/floorplan.tcl FORCE
	$(call stage,$(call pnr_stage,flow/floorplan.tcl,$<))

$(BUILD)/2_2_pdn.odb: $(BUILD)/2_1_floorplan.odb $(SDC_FILES) flow/setup.tcl flow/pdn.tcl FORCE
	$(call stage,$(call pnr_stage,flow/pdn.tcl,$<))

$(BUILD)/2_3_scan.odb: $(BUILD)/2_2_pdn.odb $(BUILD)/1_synth.v $(SDC_FILES) flow/setup.tcl flow/scan.tcl FORCE
	$(call stage,$(call pnr_stage,flow/scan.tcl,$<,swap))

$(BUILD)/3_1_global.odb: $(BUILD)/2_3_scan.odb $(SDC_FILES) flow/setup.tcl flow/place.tcl FORCE
	$(call stage,$(call pnr_stage,flow/place.tcl,$<,global))

$(BUILD)/3_2_stitch.odb: $(BUILD)/3_1_global.odb $(BUILD)/1_synth.v $(SDC_FILES) flow/setup.tcl flow/scan.tcl FORCE
	$(call stage,$(call pnr_stage,flow/scan.tcl,$<,stitch))

$(BUILD)/3_3_repair.odb: $(BUILD)/3_2_stitch.odb $(SDC_FILES) flow/setup.tcl flow/place.tcl FORCE
	$(call stage,$(call pnr_stage,flow/place.tcl,$<,repair))

$(BUILD)/3_4_detail.odb: $(BUILD)/3_3_repair.odb $(SDC_FILES) flow/setup.tcl flow/place.tcl flow/report.tcl FORCE
	$(call stage,$(call pnr_stage,flow/place.tcl,$<,detail))

# pictures come from the DEF, which the open tools read
$(BUILD)/3_4_detail.png: $(BUILD)/3_4_detail.odb flow/image.tcl FORCE
	$(call stage,QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(<:.odb=.def) IMAGE_OUTPUT=$(@:.png=) \
	  openroad -no_splash -exit flow/image.tcl > $(LOGS)/3_4_image.log 2>&1)

clean:
	rm -rf $(BUILD)/1_* $(BUILD)/2_* $(BUILD)/3_* $(BUILD)/equivalence $(REPORTS) $(LOGS)

FORCE:

.DELETE_ON_ERROR:

.PHONY: synth floorplan place equivalence clean FORCE

# own checks and the landing gate
include checks/checks.mk
include checks/gate.mk

# continuous integration: the bench with mutants, the flow through placement with its
# gate and equivalence, the early sign-off checks and the floorplan targets
SIGNOFF_JOBS ?= 8
CI_OUT := build/signoff

ci-function:
	signoff run signoff/shiraz_awg.toml --only lock,design,bench,mutants --out $(CI_OUT)/ci-function -j $(SIGNOFF_JOBS)

ci-early: $(BUILD)/3_4_detail.odb
	signoff run signoff/shiraz_awg.toml --early $(BUILD)/3_4_detail.def --out $(CI_OUT)/ci-early -j $(SIGNOFF_JOBS)

ci: ci-function place flow-gate equivalence ci-early check-floorplan

.PHONY: ci ci-function ci-early
