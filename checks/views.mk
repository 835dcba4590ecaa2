VIEWS_BUILD := $(CHECKS_BUILD)/views
VIEW_DIR ?= $(FLOW_BUILD)/handoff
VIEW_DEF ?= $(FLOW_BUILD)/6_final.def
VIEW_NETLIST ?= $(VIEW_DIR)/$(TOP).v

# $(1) LEF
lef_view = VIEW_LEF=$(1) VIEW_NETLIST=$(VIEW_NETLIST) VIEW_DEF=$(VIEW_DEF) TECH_LEF=$(TECH_LEF) \
  $(OPENROAD_CHECK) checks/lef_view.tcl

# $(1) GDS
gds_view = VIEW_GDS=$(1) VIEW_DEF=$(VIEW_DEF) $(KLAYOUT) -zz -r checks/gds_view.py

show_view = grep -v -e '^\[' -e '^$$' $(1)

# $(1) command, $(2) log
run_view = $(1) > $(2) 2>&1; status=$$?; $(call show_view,$(2)); exit $$status

check-views-lef:
	@mkdir -p $(VIEWS_BUILD)
	@$(call run_view,$(call lef_view,$(VIEW_DIR)/$(TOP).lef),$(VIEWS_BUILD)/lef.log)

check-views-gds:
	@mkdir -p $(VIEWS_BUILD)
	@$(call run_view,$(call gds_view,$(VIEW_DIR)/$(TOP).gds),$(VIEWS_BUILD)/gds.log)

# every view is read, and the target fails if any one of them does
check-views:
	@status=0; \
	for view in lef gds; do \
	  $(MAKE) --no-print-directory check-views-$$view || status=1; \
	done; \
	exit $$status

.PHONY: check-views check-views-lef check-views-gds
