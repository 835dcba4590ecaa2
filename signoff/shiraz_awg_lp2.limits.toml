# shiraz_awg_lp2: the specification's limits for the second low-power layout of release 3.1, the same as shiraz_awg_lp's
kind = "block"
kit = "asap7"
cells = 80000                  # twice the estimate of 40,000 synthesized cells at TAPS = 5, since synthesis settings alone move the count by half

[limits]
ir_drop_pct = 3

[power]
corner = "SS"                  # idle power and IR drop are targets at the slow corner

[routing]
top_layer = "M7"               # M8 and M9 carry power only
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.7             # longest bound on a crossing or reset input; keeps Gray pointer skew under 800 ps with 80 ps of launch skew

# functional mode: setup uncertainty is 3% of each period, hold uncertainty 8 ps
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.03]

[[timing.clock]]
name = ["clk_axi"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.06]

[[timing.clock]]
name = ["clk_cmd"]
modes = ["func"]
period_ns = 1.333
uncertainty_ns = [0.008, 0.04]

# scan shift: a 100 MHz test clock on every clock port
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# functional ports
[[timing.port]]
name = ["dac_*"]
modes = ["func"]
output_ns = [0.0, 0.4]
load_ff = 4

[[timing.port]]
name = ["cmd_*"]
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.8]
output_ns = [0.0, 0.8]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["timebase_sync"]
modes = ["func"]
input_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# scan shift ports
[[timing.port]]
name = ["dac_*"]
modes = ["shift"]
load_ff = 4

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# throughput and latency from the bench's workload run
[[goal]]
figure = "bench_segment_interval_cycles"
max = 4.0

[[goal]]
figure = "bench_dac_samples_per_cycle"
min = 2.0

[[goal]]
figure = "bench_max_match_latency_cycles"
max = 12

[[goal]]
figure = "match_latency_spread_cycles"
value = "bench_max_match_latency_cycles - bench_min_match_latency_cycles"
max = 0

# outline at RTL freeze: 181.062 x 129.33 um (1.4:1), sized from 54% starting utilization
[[goal]]
figure = "die_area_um2"
min = 23410.0
max = 23420.0

# standard-cell power at the sustained workload, at most 90% of release 1.2's 18.47 mW (54.55 mW less 36.08 mW of macros, SS)
[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw - pad_power_mw"
max = 16.6
