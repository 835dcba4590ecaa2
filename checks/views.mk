VIEWS_BUILD := $(CHECKS_BUILD)/views
VIEWS_DAMAGED := $(CHECKS_BUILD)/views_damaged
VIEW_DIR ?= $(FLOW_BUILD)/handoff
VIEW_DEF ?= $(FLOW_BUILD)/6_final.def
VIEW_NETLIST ?= $(VIEW_DIR)/$(TOP).v
VIEW_SDC ?= $(VIEW_DIR)/$(TOP)_func.sdc
STA_CHECK := sta -no_splash -threads 2 -exit

VIEW_CELLS_slow := $(SLOW_LIBERTY)
VIEW_CELLS_fast := $(FAST_LIBERTY)
VIEW_DRIVER_slow := $(foreach lib,$(SLOW_LIBERTY),$(if $(findstring _INVBUF_RVT_SS_,$(lib)),$(lib)))
VIEW_DRIVER_fast := $(foreach lib,$(FAST_LIBERTY),$(if $(findstring _INVBUF_RVT_FF_,$(lib)),$(lib)))

# $(1) LEF
lef_view = VIEW_LEF=$(1) VIEW_NETLIST=$(VIEW_NETLIST) VIEW_DEF=$(VIEW_DEF) TECH_LEF=$(TECH_LEF) \
  $(OPENROAD_CHECK) checks/lef_view.tcl

# $(1) Liberty, $(2) corner, $(3) arcs it writes, $(4) slow arcs that a fast view must beat, $(5) func
# constraints whose clocks set the periods, if not VIEW_SDC
liberty_view = VIEW_LIBERTY=$(1) VIEW_CORNER=$(2) VIEW_ARCS=$(3) VIEW_SLOWER_ARCS=$(4) VIEW_SCRATCH=$(dir $(3)) \
  VIEW_CELL_LIBERTY="$(VIEW_DRIVER_$(2))" VIEW_SDC=$(or $(5),$(VIEW_SDC)) \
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

# damaged copies, written under build/checks, each of which must fail its check
VIEW_LEF_DAMAGE := lef_size lef_edge lef_supply
VIEW_LIBERTY_DAMAGE := lib_arc lib_missing
VIEW_SPEF_DAMAGE := spef_net spef_name
VIEW_GDS_DAMAGE := gds_top gds_outline gds_cell

check-views-lef-fail:
	@mkdir -p $(VIEWS_DAMAGED)
	@for damage in $(VIEW_LEF_DAMAGE); do \
	  python3 checks/damage_views.py $$damage $(VIEW_DIR)/$(TOP).lef $(VIEWS_DAMAGED)/$$damage.lef || exit 1; \
	  $(call expect_failure,$(call lef_view,$(VIEWS_DAMAGED)/$$damage.lef),$(VIEWS_DAMAGED)/$$damage.log) || exit 1; \
	done
	@$(call expect_failure,$(call lef_view,$(VIEWS_DAMAGED)/missing.lef),$(VIEWS_DAMAGED)/lef_missing.log)

# The slow view renamed as the fast one stands for a fast view written with the slow
# corner loaded.
check-views-liberty-fail:
	@mkdir -p $(VIEWS_DAMAGED)
	@$(call liberty_view,$(VIEW_DIR)/$(TOP)_slow.lib,slow,$(VIEWS_DAMAGED)/arcs_slow.txt,) \
	  > $(VIEWS_DAMAGED)/liberty_intact.log 2>&1 || { $(call show_view,$(VIEWS_DAMAGED)/liberty_intact.log); exit 1; }
	@for damage in $(VIEW_LIBERTY_DAMAGE); do \
	  python3 checks/damage_views.py $$damage $(VIEW_DIR)/$(TOP)_slow.lib $(VIEWS_DAMAGED)/$$damage.lib || exit 1; \
	  $(call expect_failure,$(call liberty_view,$(VIEWS_DAMAGED)/$$damage.lib,slow,$(VIEWS_DAMAGED)/arcs_$$damage.txt,),$(VIEWS_DAMAGED)/$$damage.log) || exit 1; \
	done
	@python3 checks/damage_views.py lib_fast $(VIEW_DIR)/$(TOP)_slow.lib $(VIEWS_DAMAGED)/lib_fast.lib
	@$(call expect_failure,$(call liberty_view,$(VIEWS_DAMAGED)/lib_fast.lib,fast,$(VIEWS_DAMAGED)/arcs_lib_fast.txt,$(VIEWS_DAMAGED)/arcs_slow.txt),$(VIEWS_DAMAGED)/lib_fast.log)
	@$(call expect_failure,$(call liberty_view,$(VIEWS_DAMAGED)/missing.lib,slow,$(VIEWS_DAMAGED)/arcs_missing.txt,),$(VIEWS_DAMAGED)/lib_missing_file.log)

# The slow view judged with func constraints that do not define clk_cmd, with constraints whose
# periods are not resolved, and with none at all.
check-views-clocks-fail:
	@mkdir -p $(VIEWS_DAMAGED)
	@grep -v 'create_clock -name clk_cmd' $(VIEW_SDC) > $(VIEWS_DAMAGED)/no_clk_cmd.sdc
	@! cmp -s $(VIEW_SDC) $(VIEWS_DAMAGED)/no_clk_cmd.sdc
	@$(call expect_failure,$(call liberty_view,$(VIEW_DIR)/$(TOP)_slow.lib,slow,$(VIEWS_DAMAGED)/arcs_clocks.txt,,$(VIEWS_DAMAGED)/no_clk_cmd.sdc),\
	  $(VIEWS_DAMAGED)/no_clk_cmd.log)
	@printf 'set period 1000\ncreate_clock -name clk_core -period $$period [get_ports clk_core]\n' \
	  > $(VIEWS_DAMAGED)/unresolved.sdc
	@$(call expect_failure,$(call liberty_view,$(VIEW_DIR)/$(TOP)_slow.lib,slow,$(VIEWS_DAMAGED)/arcs_clocks.txt,,$(VIEWS_DAMAGED)/unresolved.sdc),\
	  $(VIEWS_DAMAGED)/unresolved.log)
	@$(call expect_failure,$(call liberty_view,$(VIEW_DIR)/$(TOP)_slow.lib,slow,$(VIEWS_DAMAGED)/arcs_clocks.txt,,$(VIEWS_DAMAGED)/missing.sdc),\
	  $(VIEWS_DAMAGED)/no_sdc.log)

check-views-spef-fail:
	@mkdir -p $(VIEWS_DAMAGED)
	@for damage in $(VIEW_SPEF_DAMAGE); do \
	  python3 checks/damage_views.py $$damage $(VIEW_DIR)/$(TOP)_slow.spef $(VIEWS_DAMAGED)/$$damage.spef || exit 1; \
	  $(call expect_failure,$(call spef_view,$(VIEWS_DAMAGED)/$$damage.spef,slow,$(VIEWS_DAMAGED)/$${damage}_explained.txt),$(VIEWS_DAMAGED)/$$damage.log) || exit 1; \
	  rm -f $(VIEWS_DAMAGED)/$$damage.spef; \
	done
	@$(call expect_failure,$(call spef_view,$(VIEWS_DAMAGED)/missing.spef,fast,$(VIEWS_DAMAGED)/spef_missing_explained.txt),$(VIEWS_DAMAGED)/spef_missing.log)

check-views-gds-fail:
	@mkdir -p $(VIEWS_DAMAGED)
	@for damage in $(VIEW_GDS_DAMAGE); do \
	  python3 checks/damage_views.py $$damage $(VIEW_DIR)/$(TOP).gds $(VIEWS_DAMAGED)/$$damage.gds || exit 1; \
	  $(call expect_failure,$(call gds_view,$(VIEWS_DAMAGED)/$$damage.gds),$(VIEWS_DAMAGED)/$$damage.log) || exit 1; \
	  rm -f $(VIEWS_DAMAGED)/$$damage.gds; \
	done
	@$(call expect_failure,$(call gds_view,$(VIEWS_DAMAGED)/missing.gds),$(VIEWS_DAMAGED)/gds_missing.log)

check-views-fail:
	@status=0; \
	for view in lef liberty spef gds; do \
	  $(MAKE) --no-print-directory check-views-$$view-fail || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "every view check failed on its damaged copies"; fi; \
	exit $$status

.PHONY: check-views check-views-lef check-views-liberty check-views-spef check-views-gds check-views-fail \
  check-views-lef-fail check-views-liberty-fail check-views-clocks-fail check-views-spef-fail check-views-gds-fail
