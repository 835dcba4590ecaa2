# Trial of release 3.0 on the release 1.2 layout: power by unit and group from the sign-off's
# power runs at the workload and in idle, the register census of the 1.2 RTL under the locked
# bench, the busy nets, and the bound of each lever.
TRIAL_WORKLOAD ?= build/signoff/lp-trial-workload
TRIAL_IDLE ?= build/signoff/lp-trial-idle
TRIAL_OUT ?= build/lp-trial
TRIAL_RUNS := workload idle
LP_TRIAL_THREADS := 3

trial_run_folder = $(if $(filter idle,$(1)),$(TRIAL_IDLE),$(TRIAL_WORKLOAD))

# the sign-off's power check on the release 1.2 layout, at the workload and in the idle run
trial-power: eco2-final macro-views
	signoff run signoff/shiraz_awg_eco2.toml --only power --out $(TRIAL_WORKLOAD) -j $(SIGNOFF_JOBS)
	signoff run signoff/shiraz_awg_eco2.toml --only power -D power_run=idle --out $(TRIAL_IDLE) -j $(SIGNOFF_JOBS)

# power by unit and group, which must add up to the report's standard-cell power
$(TRIAL_OUT)/units_%.txt: lp/trial/power_units.py lp/trial/netlist.py FORCE
	@mkdir -p $(@D)
	python3 lp/trial/power_units.py $(call trial_run_folder,$*) $(@:.txt=) > $@.log 2>&1; status=$$?; \
	  cat $@.log; [ $$status = 0 ] && mv $@.log $@

trial-units: $(TRIAL_RUNS:%=$(TRIAL_OUT)/units_%.txt)

# the same sums against a report whose power is 5% higher
trial-units-fail:
	@rm -rf $(TRIAL_OUT)/damaged && mkdir -p $(TRIAL_OUT)/damaged/run
	@for folder in power layout activity; do ln -s $(abspath $(TRIAL_WORKLOAD))/$$folder $(TRIAL_OUT)/damaged/run/; done
	@python3 -c "import json, sys; report = json.load(open(sys.argv[1])); \
	  report['figures']['power_mw'] *= 1.05; json.dump(report, open(sys.argv[2], 'w'))" \
	  $(TRIAL_WORKLOAD)/report.json $(TRIAL_OUT)/damaged/run/report.json
	@$(call expect_failure,python3 lp/trial/power_units.py $(TRIAL_OUT)/damaged/run $(TRIAL_OUT)/damaged/units,$(TRIAL_OUT)/damaged/units.log)

# Register census: the RTL after proc, memory and opt_dff, whose enables are the load conditions,
# each register's clock, enable, reset and output named, and edge counters added. Macros and
# clock gates stay cells and run from their models.
TRIAL_SOURCES = $(ECO2_SOURCE)/rtl/shiraz_pkg.sv \
  $(filter-out $(ECO2_SOURCE)/rtl/shiraz_pkg.sv,$(sort $(wildcard $(ECO2_SOURCE)/rtl/*.sv)))
TRIAL_MODELS = $(sort $(wildcard $(ECO2_SOURCE)/rtl/models/*.sv)) lp/trial/clock_gate_model.sv
TRIAL_CELLS := ICGx4_ASAP7_75t_R fakeram_256x64 fakeram7_128x64 fakeregfile_64x64

$(TRIAL_OUT)/census/registers.json: $(ECO2_SOURCE)/.patched
	@mkdir -p $(@D)
	yosys -q -l $(@D)/registers.log -p "read_slang --ignore-assertions \
	  $(TRIAL_CELLS:%=--blackboxed-module %) --top $(TOP) $(TRIAL_SOURCES) $(TRIAL_MODELS); \
	  hierarchy -top $(TOP); proc; flatten; opt_clean; memory; opt; opt_dff; opt_clean; write_json $@"

$(TRIAL_OUT)/census/flops.txt: $(TRIAL_WORKLOAD)/layout/final.v
	@mkdir -p $(@D)
	grep -E '^ (SDF|DFF|ASYNC)' $< | awk '{print $$2}' | sed 's/^\\//; s/\$$_[A-Z0-9_]*$$//' > $@

$(TRIAL_OUT)/census/census.sv: $(TRIAL_OUT)/census/registers.json $(TRIAL_OUT)/census/flops.txt lp/trial/census.py
	python3 lp/trial/census.py prepare $< $(@D)/named.json $(@D)/census.tsv --flops $(@D)/flops.txt
	yosys -q -p "read_json $(@D)/named.json; write_verilog -noattr $(@D)/named.v"
	python3 lp/trial/census.py instrument $(@D)/named.v $(@D)/census.tsv $@

$(TRIAL_OUT)/census/obj/bench: $(TRIAL_OUT)/census/census.sv $(TRIAL_MODELS) $(ECO2_SOURCE)/tb/shiraz_awg_tb.sv
	@mkdir -p $(@D)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MULTIDRIVEN --x-initial unique --x-assign unique -O1 -j $(LP_TRIAL_THREADS) --Mdir $(@D) \
	  --top-module shiraz_awg_tb -o bench -I$(ECO2_SOURCE)/tb $(ECO2_SOURCE)/rtl/shiraz_pkg.sv $< \
	  $(TRIAL_MODELS) $(ECO2_SOURCE)/tb/shiraz_awg_tb.sv > $(@D)/build.log 2>&1 || { tail $(@D)/build.log; exit 1; }

# The bench gives its measured window in a first run, and the second counts inside it. Both
# must pass the locked bench, which shows that the rewritten RTL still does what 1.2 does.
trial_bench = $(TRIAL_OUT)/census/obj/bench +verilator+seed+1 +test=$(1) +cases=$(ECO2_SOURCE)/tests/cases +period_ns=1

$(TRIAL_OUT)/census/counts_%.txt: $(TRIAL_OUT)/census/obj/bench
	$(call trial_bench,$*) +trial_counts=$@.probe > $(@D)/probe_$*.log 2>&1
	grep -q '^BENCH PASS' $(@D)/probe_$*.log || { tail $(@D)/probe_$*.log; exit 1; }
	from=$$(awk '/FIGURE window_start_ns/ {print $$3; exit}' $(@D)/probe_$*.log); \
	to=$$(awk '/FIGURE window_end_ns/ {print $$3; exit}' $(@D)/probe_$*.log); \
	[ -n "$$from" ] && [ -n "$$to" ] || { echo "$*: the bench gave no window"; exit 1; }; \
	echo "$*: counting from $$from to $$to ns"; \
	$(call trial_bench,$*) +trial_from_ns=$$from +trial_to_ns=$$to +trial_counts=$@.new > $(@D)/count_$*.log 2>&1
	grep -q '^BENCH PASS' $(@D)/count_$*.log || { tail $(@D)/count_$*.log; exit 1; }
	mv $@.new $@

trial-census: $(TRIAL_RUNS:%=$(TRIAL_OUT)/census/counts_%.txt)

# shares and the bounds of levers 1 and 2
$(TRIAL_OUT)/bounds.txt: $(TRIAL_RUNS:%=$(TRIAL_OUT)/census/counts_%.txt) lp/trial/bounds.py lp/trial/netlist.py FORCE
	python3 lp/trial/bounds.py $(TRIAL_OUT)/census/census.tsv $(TRIAL_RUNS:%=$(TRIAL_OUT)/census/counts_%.txt) \
	  $(TRIAL_WORKLOAD) $(TRIAL_IDLE) $(@:.txt=) > $@.log 2>&1; status=$$?; cat $@.log; [ $$status = 0 ] && mv $@.log $@

# busy nets (lever 3), the clock tree by level (lever 4) and leakage by threshold (lever 5)
$(TRIAL_OUT)/nets.txt: $(TRIAL_OUT)/units_workload.txt lp/trial/nets.py lp/trial/netlist.py FORCE
	python3 lp/trial/nets.py $(TRIAL_WORKLOAD) $(TRIAL_IDLE) $(TRIAL_OUT)/units_workload_cells.tsv $(@:.txt=) \
	  > $@.log 2>&1; status=$$?; cat $@.log; [ $$status = 0 ] && mv $@.log $@

trial-bounds: $(TRIAL_OUT)/bounds.txt
trial-nets: $(TRIAL_OUT)/nets.txt
trial: trial-units trial-bounds trial-nets

.PHONY: trial trial-power trial-units trial-units-fail trial-census trial-bounds trial-nets
