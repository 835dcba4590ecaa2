source constraints/shiraz_awg_func.sdc
set_max_delay -ignore_clock_latency 700 -from [get_ports rst_core_n] -to [get_pins u_missing_sync.stage1/D]
