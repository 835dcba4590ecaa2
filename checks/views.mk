VIEWS_BUILD := $(CHECKS_BUILD)/views
VIEW_DIR ?= $(FLOW_BUILD)/handoff
VIEW_DEF ?= $(FLOW_BUILD)/6_final.def
VIEW_NETLIST ?= $(VIEW_DIR)/$(TOP).v
STA_CHECK := sta -no_splash -threads 2 -exit

VIEW_CELLS_slow := $(SLOW_LIBERTY)
VIEW_CELLS_fast := $(FAST_LIBERTY)
VIEW_DRIVER_slow := $(foreach lib,$(SLOW_LIBERTY),$(if $(findstring _INVBUF_RVT_SS_,$(lib)),$(lib)))
VIEW_DRIVER_fast := $(foreach lib,$(FAST_LIBERTY),$(if $(findstring _INVBUF_RVT_FF_,$(lib)),$(lib)))

# $(1) LEF
lef_view = VIEW_LEF=$(1) VIEW_NETLIST=$(VIEW_NETLIST) VIEW_DEF=$(VIEW_DEF) TECH_LEF=$(TECH_LEF) \
  $(OPENROAD_CHECK) checks/lef_view.tcl

# $(1) Liberty, $(2) corner, $(3) arcs it writes, $(4) slow arcs that a fast view must beat
liberty_view = VIEW_LIBERTY=$(1) VIEW_CORNER=$(2) VIEW_ARCS=$(3) VIEW_SLOWER_ARCS=$(4) VIEW_SCRATCH=$(dir $(3)) \
  VIEW_CELL_LIBERTY="$(VIEW_DRIVER_$(2))" \
  VIEW_NETLIST=$(VIEW_NETLIST) $(STA_CHECK) checks/liberty_view.tcl

# $(1) SPEF, $(2) corner, $(3) list of the nets explained without parasitics
spef_view = VIEW_SPEF=$(1) VIEW_CORNER=$(2) VIEW_LISTING=$(3) VIEW_NETLIST=$(VIEW_NETLIST) VIEW_CELL_LIBERTY="$(VIEW_CELLS_$(2))" \
  VIEW_MACRO_LIBERTY="$(MACRO_LIBERTY)" $(STA_CHECK) checks/spef_view.tcl

# $(1) GDS
gds_view = VIEW_GDS=$(1) VIEW_DEF=$(VIEW_DEF) $(KLAYOUT) -zz -r checks/gds_view.py

# The timing tools print the kit's own Liberty warnings, which stay in the log.
show_view = grep -v -e '^\[' -e '^Warning' -e '^$$' $(1)

# $(1) command, $(2) log
run_view = $(1) > $(2) 2>&1; status=$$?; $(call show_view,$(2)); exit $$status

check-views-lef:
	@mkdir -p $(VIEWS_BUILD)
	@$(call run_view,$(call lef_view,$(VIEW_DIR)/$(TOP).lef),$(VIEWS_BUILD)/lef.log)

# The fast view is read after the slow one, whose arcs it is compared with.
check-views-liberty:
	@mkdir -p $(VIEWS_BUILD)
	@rm -f $(VIEWS_BUILD)/arcs_slow.txt $(VIEWS_BUILD)/arcs_fast.txt
	@status=0; \
	$(call liberty_view,$(VIEW_DIR)/$(TOP)_slow.lib,slow,$(VIEWS_BUILD)/arcs_slow.txt,) \
	  > $(VIEWS_BUILD)/liberty_slow.log 2>&1 || status=1; \
	$(call show_view,$(VIEWS_BUILD)/liberty_slow.log); \
	$(call liberty_view,$(VIEW_DIR)/$(TOP)_fast.lib,fast,$(VIEWS_BUILD)/arcs_fast.txt,$(VIEWS_BUILD)/arcs_slow.txt) \
	  > $(VIEWS_BUILD)/liberty_fast.log 2>&1 || status=1; \
	$(call show_view,$(VIEWS_BUILD)/liberty_fast.log); \
	exit $$status

check-views-spef:
	@mkdir -p $(VIEWS_BUILD)
	@status=0; \
	$(call spef_view,$(VIEW_DIR)/$(TOP)_slow.spef,slow,$(VIEWS_BUILD)/spef_slow_explained.txt) > $(VIEWS_BUILD)/spef_slow.log 2>&1 || status=1; \
	$(call show_view,$(VIEWS_BUILD)/spef_slow.log); \
	$(call spef_view,$(VIEW_DIR)/$(TOP)_fast.spef,fast,$(VIEWS_BUILD)/spef_fast_explained.txt) > $(VIEWS_BUILD)/spef_fast.log 2>&1 || status=1; \
	$(call show_view,$(VIEWS_BUILD)/spef_fast.log); \
	exit $$status

check-views-gds:
	@mkdir -p $(VIEWS_BUILD)
	@$(call run_view,$(call gds_view,$(VIEW_DIR)/$(TOP).gds),$(VIEWS_BUILD)/gds.log)

# every view is read, and the target fails if any one of them does
check-views:
	@status=0; \
	for view in lef liberty spef gds; do \
	  $(MAKE) --no-print-directory check-views-$$view || status=1; \
	done; \
	exit $$status

.PHONY: check-views check-views-lef check-views-liberty check-views-spef check-views-gds
