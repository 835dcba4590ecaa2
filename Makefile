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
HANDOFF := $(BUILD)/handoff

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
  rm -f $@.sha256; echo "making $@"; start=$$(date +%s); \
  $(1) && echo $$stamp > $@.sha256 && echo "$@ took $$(( $$(date +%s) - start )) s"; \
fi
endef

# From the clock tree on, stages time the slow and the fast corner together and
# repair both. The margins are in ps.
CORNERS := slow fast
SETUP_MARGIN := 10
HOLD_MARGIN := 20

# Each threshold has an implant layer of its own, so every kind brings its fill cells.
FILL_CELLS := $(foreach vt,R L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
PHYSICAL_CELLS := TAPCELL_ASAP7_75t_R $(FILL_CELLS)

SETTINGS = $(TOP) $(notdir $(LIBERTY) $(FAST_LIBERTY) $(MACRO_LIBERTY) $(CELL_LEFS) $(MACRO_LEFS)) $(DONT_USE) \
  $(CORNERS) $(SETUP_MARGIN) $(HOLD_MARGIN) $(FILL_CELLS) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) \
  $(HOLD_BUFFER)

# pnr stage: $(1) script, $(2) input, $(3) step
pnr_stage = STAGE_INPUT=$(2) STAGE_OUTPUT=$(@:.odb=) STEP=$(3) SYNC_LIST=$(BUILD)/1_synth.sync REPORTS=$(REPORTS) \
  $(call run_pnr,$(1),$(LOGS)/$(notdir $(@:.odb=.log)))

# stage behind the tree: $(1) script, $(2) input, $(3) step, $(4) 1 once the tree is built
timed_stage = CORNERS="$(CORNERS)" CLOCK_TREE_BUILT=$(4) SETUP_MARGIN=$(SETUP_MARGIN) HOLD_MARGIN=$(HOLD_MARGIN) \
  FILL_CELLS="$(FILL_CELLS)" CTS_OPTIONS="$(CTS_OPTIONS)" $(call pnr_stage,$(1),$(2),$(3))

# image of a stage from its DEF: $(1) stage name
image_stage = QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(<:.odb=.def) IMAGE_OUTPUT=$(@:.png=) \
  openroad -no_splash -exit flow/image.tcl > $(LOGS)/$(1)_image.log 2>&1

KLAYOUT ?= klayout

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_3_scan.odb
place: $(BUILD)/3_4_detail.odb $(BUILD)/3_4_detail.png
cts: $(BUILD)/4_2_repair.odb
route: $(BUILD)/5_2_route.odb $(BUILD)/5_2_route.png
eco: $(BUILD)/5_3_eco.odb
final: $(BUILD)/6_final.odb $(BUILD)/6_final.gds
gds: $(BUILD)/6_final.gds
handoff: $(addprefix $(HANDOFF)/$(TOP),.gds .lef .v _slow.lib _fast.lib _slow.spef _fast.spef) \
  $(HANDOFF)/$(TOP)_func.sdc $(HANDOFF)/$(TOP)_shift.sdc
equivalence: $(BUILD)/1_synth.equivalence $(BUILD)/3_4_detail.equivalence
equivalence-final: $(BUILD)/6_final.equivalence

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
	$(call stage,$(call image_stage,3_4))

$(BUILD)/4_1_cts.odb: $(BUILD)/3_4_detail.odb $(SDC_FILES) flow/setup.tcl flow/cts.tcl flow/clock_branches.tcl FORCE
	$(call stage,$(call timed_stage,flow/cts.tcl,$<,tree,0))

$(BUILD)/4_2_repair.odb: $(BUILD)/4_1_cts.odb $(SDC_FILES) flow/setup.tcl flow/cts.tcl flow/clock_branches.tcl \
  flow/timing_report.tcl FORCE
	$(call stage,$(call timed_stage,flow/cts.tcl,$<,repair,1))

$(BUILD)/5_1_global.odb: $(BUILD)/4_2_repair.odb $(SDC_FILES) flow/setup.tcl flow/route.tcl flow/timing_report.tcl FORCE
	$(call stage,$(call timed_stage,flow/route.tcl,$<,global,1))

$(BUILD)/5_2_route.odb: $(BUILD)/5_1_global.odb $(SDC_FILES) flow/setup.tcl flow/route.tcl flow/timing_report.tcl FORCE
	$(call stage,$(call timed_stage,flow/route.tcl,$<,detail,1))

$(BUILD)/5_2_route.png: $(BUILD)/5_2_route.odb flow/image.tcl FORCE
	$(call stage,$(call image_stage,5_2))

# The ECO stage mends what the routed layout still misses, in up to three rounds of a
# session each, and passes the layout on as it is when nothing is violated. Its margins
# are small, so that it only mends.
ECO_SETUP_MARGIN := 0
ECO_HOLD_MARGIN := 2
HOLD_BUFFER := BUFx2_ASAP7_75t_R

eco_rounds = input=$<; \
  for round in 1 2 3; do \
    ROUND=$$round ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) HOLD_BUFFER=$(HOLD_BUFFER) \
    CORNERS="$(CORNERS)" CLOCK_TREE_BUILT=1 FILL_CELLS="$(FILL_CELLS)" STAGE_INPUT=$$input \
    STAGE_OUTPUT=$(@:.odb=) STEP=eco REPORTS=$(REPORTS) \
    $(call run_pnr,flow/eco.tcl,$(LOGS)/5_3_eco_$$round.log) || exit 1; \
    [ "$$(cat $(@:.odb=.left))" = 0 ] && break; \
    input=$@; \
  done

$(BUILD)/5_3_eco.odb: $(BUILD)/5_2_route.odb $(SDC_FILES) flow/setup.tcl flow/eco.tcl flow/timing_report.tcl FORCE
	$(call stage,$(eco_rounds))

$(BUILD)/6_final.odb: $(BUILD)/5_3_eco.odb $(SDC_FILES) flow/setup.tcl flow/final.tcl flow/timing_report.tcl \
  flow/clock_branches.tcl FORCE
	$(call stage,$(call timed_stage,flow/final.tcl,$<,final,1))

$(BUILD)/6_final.gds: $(BUILD)/6_final.odb flow/gds.py FORCE
	$(call stage,GDS_DEF=$(<:.odb=.def) GDS_OUTPUT=$@ $(KLAYOUT) -zz -r flow/gds.py > $(LOGS)/6_final_gds.log 2>&1)

# the project's own clock report on the final layout, with the hand-off parasitics
clock-report: $(REPORTS)/6_final_clock_report.txt

$(REPORTS)/6_final_clock_report.txt: $(BUILD)/6_final.odb $(HANDOFF)/$(TOP)_slow.spef checks/clock_report.tcl FORCE
	$(call stage,CLOCK_DEF=$(BUILD)/6_final.def CLOCK_SDC=$(SDC) SPEF=$(HANDOFF)/$(TOP)_slow.spef \
	  openroad -no_splash -exit checks/clock_report.tcl > $@.log 2>&1; status=$$?; \
	  grep -v '^\[\|^read ' $@.log > $@; cat $@; exit $$status)

# hand-off views
$(HANDOFF)/$(TOP).gds: $(BUILD)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

# The hand-off parasitics are extracted again by OpenROAD from the final DEF, with the kit's
# via resistances. The final stage's own SPEF timed func setup at SS 6.5 ps worse than this
# extraction. ASAP7 has one set of rules, so the fast file is a copy.
HANDOFF_THREADS := 4

$(HANDOFF)/$(TOP)_slow.spef: $(BUILD)/6_final.odb flow/parasitics.tcl
	@mkdir -p $(@D) $(LOGS)
	PARASITICS_DEF=$(BUILD)/6_final.def PARASITICS_OUTPUT=$@ \
	  openroad -no_splash -no_init -threads $(HANDOFF_THREADS) -exit flow/parasitics.tcl > $(LOGS)/handoff_parasitics.log 2>&1

$(HANDOFF)/$(TOP)_fast.spef: $(HANDOFF)/$(TOP)_slow.spef
	cp $< $@

# Each mode's constraints go out as one file with every value resolved. The clock arrivals
# that the port delays count from are measured on the hand-off views, one corner a session.
HANDOFF_STA = sta -no_splash -no_init -threads 1 -exit

$(BUILD)/handoff_arrivals_%.tcl: $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP)_%.spef $(SDC_FILES) flow/handoff_sdc.tcl
	@mkdir -p $(LOGS)
	STEP=measure CORNER=$* NETLIST=$(HANDOFF)/$(TOP).v SPEF=$(HANDOFF)/$(TOP)_$*.spef SDC=constraints/$(TOP)_func.sdc \
	  ARRIVALS=$@ $(HANDOFF_STA) flow/handoff_sdc.tcl > $(LOGS)/handoff_arrivals_$*.log 2>&1

$(HANDOFF)/$(TOP)_%.sdc: constraints/$(TOP)_%.sdc $(SDC_FILES) flow/handoff_sdc.tcl \
  $(BUILD)/handoff_arrivals_slow.tcl $(BUILD)/handoff_arrivals_fast.tcl
	STEP=write MODE=$* CORNER=slow NETLIST=$(HANDOFF)/$(TOP).v SDC=$< OUTPUT=$@ \
	  ARRIVALS_SLOW=$(BUILD)/handoff_arrivals_slow.tcl ARRIVALS_FAST=$(BUILD)/handoff_arrivals_fast.tcl \
	  $(HANDOFF_STA) flow/handoff_sdc.tcl > $(LOGS)/handoff_sdc_$*.log 2>&1

$(HANDOFF)/$(TOP).lef: $(BUILD)/6_final.odb flow/setup.tcl flow/handoff.tcl FORCE
	@mkdir -p $(@D)
	$(call stage,VIEWS=$(HANDOFF) PHYSICAL_CELLS="$(PHYSICAL_CELLS)" CORNERS="$(CORNERS)" CLOCK_TREE_BUILT=1 \
	  STAGE_INPUT=$< STEP=abstract REPORTS=$(REPORTS) $(call run_pnr,flow/handoff.tcl,$(LOGS)/handoff_abstract.log))

$(HANDOFF)/$(TOP).v: $(HANDOFF)/$(TOP).lef

# The timing views are written from constraints without the driving cells of the
# inputs, which the model would count into every arc, and one corner a session, so
# that the fast view keeps its own clock-to-output.
$(HANDOFF)/$(TOP)_%.lib: $(BUILD)/6_final.odb $(HANDOFF)/$(TOP)_%.spef $(SDC_FILES) flow/setup.tcl flow/handoff.tcl FORCE
	@mkdir -p $(HANDOFF)/model_sdc
	for file in $(SDC_FILES); do grep -v 'set_driving_cell' $$file > $(HANDOFF)/model_sdc/$$(basename $$file); done
	$(call stage,VIEWS=$(HANDOFF) SPEF=$(HANDOFF)/$(TOP)_$*.spef CORNERS=$* CLOCK_TREE_BUILT=1 \
	  SDC=$(HANDOFF)/model_sdc/$(notdir $(SDC)) STAGE_INPUT=$< STEP=model REPORTS=$(REPORTS) \
	  $(call run_pnr,flow/handoff.tcl,$(LOGS)/handoff_$*.log))

# The sign-off adds the specification's macro powers to whatever the macros' Liberty states, so
# it reads views whose power groups are taken out, and each macro draws exactly its planned power.
MACRO_VIEWS := $(MACROS:%=$(BUILD)/macro_views/%.lib)

macro-views: $(MACRO_VIEWS)

$(BUILD)/macro_views/%.lib: $(LIB_DIR)/%.lib flow/macro_views.py
	@mkdir -p $(@D)
	python3 flow/macro_views.py $< $@

clean:
	rm -rf $(BUILD)/1_* $(BUILD)/2_* $(BUILD)/3_* $(BUILD)/4_* $(BUILD)/5_* $(BUILD)/6_* $(BUILD)/equivalence \
	  $(BUILD)/macro_views $(HANDOFF) $(REPORTS) $(LOGS)

FORCE:

.DELETE_ON_ERROR:

.PHONY: synth floorplan place cts route eco final gds handoff clock-report equivalence equivalence-final macro-views \
  clean FORCE

# release 1.1, an ECO on the release 1.0 layout
include eco/eco.mk

# release 1.2, a metal-only ECO on the release 1.1 layout
include eco/eco2/eco2.mk
include eco/eco2/route.mk
include eco/eco2/abstract.mk

# own checks and the landing gate
include checks/checks.mk
include checks/views.mk
include checks/gate.mk

# scan shift of release 1.2, which needs the checks above
include eco/eco2/scan.mk

# continuous integration: the bench with coverage and mutants, the flow through placement with its
# gate and equivalence, the early sign-off checks and the floorplan targets
SIGNOFF_JOBS ?= 8
CI_OUT := build/signoff

ci-function: macro-views
	signoff run signoff/shiraz_awg.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/ci-function -j $(SIGNOFF_JOBS)

ci-early: $(BUILD)/3_4_detail.odb macro-views
	signoff run signoff/shiraz_awg.toml --early $(BUILD)/3_4_detail.def --out $(CI_OUT)/ci-early -j $(SIGNOFF_JOBS)

# the reference model's own tests
model-test:
	cd model && python3 -m unittest -q test_shiraz_model test_net_zero

model-test-eco: eco-source
	cd $(ECO_SOURCE)/model && python3 -m unittest -q test_shiraz_model test_net_zero

# the function checks of release 1.1 on the patched copy
ci-function-eco: eco-source macro-views
	signoff run signoff/shiraz_awg_eco1.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/ci-function-eco \
	  -j $(SIGNOFF_JOBS)

ci: ci-function ci-function-eco ci-function-eco2 model-test model-test-eco model-test-eco2 place flow-gate equivalence \
  ci-early check-floorplan

.PHONY: ci ci-function ci-function-eco ci-early model-test model-test-eco

# The landing gate that continuous integration runs: the function checks of every release and the
# derivative's own, release 3.1's flow through placement with its netlist check, equivalence, early
# check, flow gate and floorplan targets, and for releases 3.2 and 4.1 the regeneration of their
# cases and the reset entry bench. The flows through placement of releases 1.0 to 4.0, whose
# sources are frozen, run in make signoff, which rebuilds them to GDS, and make ci still runs them all.
landing: ci-function ci-function-eco ci-function-eco2 ci-function-fast ci-function-lp model-test model-test-eco \
  model-test-eco2 model-test-fast model-test-lp ci-function-long long-model-test long-cases long-two-kinds \
  long-fetch-assertion ci-lp2 ci-function-lp3 ci-function-long2 lp3-cases long2-cases lp3-reset-entry \
  long2-reset-entry lp3-reset-entry-fail

.PHONY: landing

# the whole sign-off: a clean rebuild to GDS, the sign-off command, the idle power from a
# power-only run on the idle bench, and the project's own checks on the final layout
SIGNOFF_OUT := build/signoff/shiraz_awg
IDLE_OUT := build/signoff/shiraz_awg-idle
SIGNOFF_FLAGS ?=
FINAL_CHECKS := check-floorplan check-four-state check-scan-shift check-slvt check-units clock-report \
  check-views check-handoff-timing

signoff-run: final handoff macro-views
	signoff run signoff/shiraz_awg.toml --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-idle: final macro-views
	signoff run signoff/shiraz_awg.toml --only power -D power_run=idle --out $(IDLE_OUT) -j $(SIGNOFF_JOBS)

signoff-checks: final handoff
	@status=0; \
	for target in $(FINAL_CHECKS); do \
	  $(MAKE) --no-print-directory $$target FOUR_STATE_NETLIST=$(HANDOFF)/$(TOP).v \
	    SCAN_DEF=$(BUILD)/6_final.def SLVT_DESIGN=$(BUILD)/6_final.def || status=1; \
	done; \
	$(MAKE) --no-print-directory check-idle-power IDLE_POWER=$(IDLE_OUT)/report.json \
	  WORKLOAD_POWER=$(SIGNOFF_OUT)/report.json || status=1; \
	exit $$status

# The nine configurations: release 1.0 (shiraz_awg), its ECO release 1.1 (shiraz_awg_eco1), the
# metal-only ECO on that, release 1.2 (shiraz_awg_eco2), the 1.2 GHz grade of the 1.2 function,
# release 2.0 (shiraz_awg_fast), its low-power layout at 1.0 GHz, release 3.0 (shiraz_awg_lp), the
# long-shape derivative of release 3.0, release 4.0 (shiraz_awg_long), with the flow checks that
# left CI, the second low-power layout, release 3.1 (shiraz_awg_lp2), and the releases with the
# mended reset entry of the ports, release 3.2 (shiraz_awg_lp3) and release 4.1
# (shiraz_awg_long2).
signoff:
	$(MAKE) clean eco-clean eco2-clean fast-clean lp-clean long-clean lp2-clean lp3-clean long2-clean
	$(MAKE) final handoff
	@status=0; \
	$(MAKE) signoff-run || status=1; \
	$(MAKE) signoff-idle || status=1; \
	$(MAKE) signoff-checks || status=1; \
	$(MAKE) eco || status=1; \
	$(MAKE) signoff-run-eco || status=1; \
	$(MAKE) signoff-idle-eco || status=1; \
	$(MAKE) signoff-checks-eco || status=1; \
	$(MAKE) eco2 || status=1; \
	$(MAKE) signoff-run-eco2 || status=1; \
	$(MAKE) signoff-idle-eco2 || status=1; \
	$(MAKE) signoff-checks-eco2 || status=1; \
	$(MAKE) signoff-run-fast || status=1; \
	$(MAKE) signoff-idle-fast || status=1; \
	$(MAKE) signoff-checks-fast || status=1; \
	$(MAKE) signoff-run-lp || status=1; \
	$(MAKE) signoff-idle-lp || status=1; \
	$(MAKE) signoff-checks-lp || status=1; \
	$(MAKE) signoff-run-long || status=1; \
	$(MAKE) signoff-idle-long || status=1; \
	$(MAKE) signoff-checks-long || status=1; \
	$(MAKE) long-flow-gate long-equivalence ci-early-long long-check-floorplan-placed || status=1; \
	$(MAKE) signoff-run-lp2 || status=1; \
	$(MAKE) signoff-idle-lp2 || status=1; \
	$(MAKE) signoff-checks-lp2 || status=1; \
	$(MAKE) lp3-final lp3-handoff || status=1; \
	$(MAKE) signoff-run-lp3 || status=1; \
	$(MAKE) signoff-idle-lp3 || status=1; \
	$(MAKE) signoff-checks-lp3 || status=1; \
	$(MAKE) long2-final long2-handoff || status=1; \
	$(MAKE) signoff-run-long2 || status=1; \
	$(MAKE) signoff-idle-long2 || status=1; \
	$(MAKE) signoff-checks-long2 || status=1; \
	exit $$status

.PHONY: signoff signoff-run signoff-idle signoff-checks

# function checks of release 1.2
include eco/eco2/function.mk

# release 2.0, the 1.2 GHz speed grade of the 1.2 function
include fast/fast.mk
include fast/ci.mk
include fast/checks.mk

# release 3.0, the low-power layout of the 1.2 function at 1.0 GHz
include lp/lp.mk
include lp/trial/trial.mk
include lp/checks.mk
include lp/ci.mk

# release 4.0, the long-shape derivative of release 3.0
include long/long.mk
include long/bench.mk
include long/checks.mk
include long/ci.mk

# release 3.1, a second low-power layout of release 3.0's netlist
include lp2/lp2.mk
include lp2/checks.mk
include lp2/ci.mk

# release 3.2, release 3.0 with its ports closed in reset, and release 4.1, release 4.0 on it
include lp3/lp3.mk
include long2/long2.mk
include lp3/checks.mk
