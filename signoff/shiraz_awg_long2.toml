include = "signoff/shiraz_awg_long.limits.toml"
name = "shiraz_awg_long2"
# the release 3.2 copy with the changes of release 4.0, renamed apart, made by make long2-source
design = "long2/shiraz_awg_long2.json"

# clk_axi and clk_core are edge aligned at the pins and timed together
related_clocks = [["clk_core", "clk_axi"]]

[vars]
layout = "build/long2/flow"
source = "build/long2/src"
# the bench run whose activity gives power: workload, or idle for the idle-power check
power_run = "workload"

[files]
synth = "$layout/1_synth.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# The views are the kit's without their power groups (flow/macro_views.py), so that each macro
# draws exactly the power given below.
[[macro]]
name = "fakeram_256x128"
lib = "build/flow/macro_views/fakeram_256x128.lib"
model = ["$source/rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
lib = "build/flow/macro_views/fakeram7_128x64.lib"
model = ["$source/rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
lib = "build/flow/macro_views/fakeregfile_64x64.lib"
model = ["$source/rtl/models/fakeregfile_64x64.sv"]

[power]
# the bench run by its name, which carries the vector folder of the patched copy, and its measured window
workload = "test=$power_run,cases=long2"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
macro_mw.fakeram_256x128 = 8.0
macro_mw.fakeram7_128x64 = 2.0
macro_mw.fakeregfile_64x64 = 2.0

[[mode]]
name = "func"
sdc = ["$source/constraints/shiraz_awg_long_func.sdc"]

[[mode]]
name = "shift"
sdc = ["$source/constraints/shiraz_awg_long_shift.sdc"]

# The locked limits give the scan ports no functional budget, and an input or output delay
# needs one. Once the chains are stitched they run through functional registers, so the func
# SDC times them against each chain's clock with a fifth of its period, as shift does.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

[[crossing]]
scheme = "synchroniser"
from = ["u_cmd_queue.write_pointer_gray"]
to = ["u_cmd_queue.u_sync_write_pointer.stage1"]
reason = "Gray write pointer from clk_cmd into the clk_core two-flop synchronizer, bounded to 0.7 ns"

[[crossing]]
scheme = "synchroniser"
from = ["u_cmd_queue.read_pointer_gray"]
to = ["u_cmd_queue.u_sync_read_pointer.stage1"]
reason = "Gray read pointer from clk_core into the clk_cmd two-flop synchronizer, bounded to 0.7 ns"

[[crossing]]
scheme = "synchroniser"
from = ["u_cmd_queue.read_side_ready"]
to = ["u_cmd_queue.u_sync_read_ready.stage1"]
reason = "level that tells the write side the read side is out of reset, into a clk_cmd two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_axi_n", "rst_cmd_n"]
modes = ["func"]
reason = "outside resets, asserted asynchronously and released through shiraz_reset_sync in each domain"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_axi_n", "rst_cmd_n"]
modes = ["shift"]
reason = "the reset synchronizers are off the scan chains and keep their clears while scan_en is high"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after the first global placement, and the RTL has the scan ports with outputs tied low"
