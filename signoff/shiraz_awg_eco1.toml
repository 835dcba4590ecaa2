include = "signoff/shiraz_awg_eco1.limits.toml"
name = "shiraz_awg_eco1"
# the patched copy of the frozen sources, made by make eco-source
design = "eco/shiraz_awg_eco1.json"

# clk_axi and clk_core are edge aligned at the pins and timed together
related_clocks = [["clk_core", "clk_axi"]]

[vars]
layout = "build/eco/flow"
source = "build/eco/src"
# the bench run whose activity gives power: workload, or idle for the idle-power check
power_run = "workload"

[files]
synth = "$layout/1_synth.v"
def = "$layout/7_final.def"
gds = "$layout/7_final.gds"

# The views are the kit's without their power groups (flow/macro_views.py), so that each macro
# draws exactly the power given below.
[[macro]]
name = "fakeram_256x64"
lib = "build/flow/macro_views/fakeram_256x64.lib"
model = ["$source/rtl/models/fakeram_256x64.sv"]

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
workload = "test=$power_run,cases=cases"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
macro_mw.fakeram_256x64 = 4.0
macro_mw.fakeram7_128x64 = 2.0
macro_mw.fakeregfile_64x64 = 2.0

[[mode]]
name = "func"
sdc = ["$source/constraints/shiraz_awg_func.sdc"]

[[mode]]
name = "shift"
sdc = ["$source/constraints/shiraz_awg_shift.sdc"]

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

# The release 1.0 layout that the ECO starts from. Exceptions:
# - placement: the 26 start gates that the patch leaves without a load (the old read-back
#   cones of the rdata bits that the patch drives anew), removed, as the patch report lists them
# - clock_tree: the 20 new registers of the patch and the 42 spare flip-flops, new sinks on
#   leaves of the free-running clk_core branch
# The filler cells are taken out for the new cells and placed again; the placement check does
# not count filler cells, so they need no entry.
[frozen]
start = "build/flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "_45766_", "_45765_", "_45764_", "_45763_", "_45762_", "_45761_",
  "_45760_", "_45759_", "_45751_", "_45750_", "_45749_", "_45758_",
  "_45757_", "_45754_", "_45628_", "_45756_", "_45755_", "_45753_",
  "_45752_", "_45343_", "_45342_", "_45341_", "_45340_", "_45339_",
  "_45338_", "rebuffer6198",
  "u_mix.clip*", "u_regs.offset_binary*", "u_regs.clip_count*", "u_regs.status_sticky[4]*",
  "spare_*",
]
reason = "the ECO removes the gates of release 1.0 that its patch leaves without a load, and adds the patch's new registers and the spare flip-flops as sinks of clk_core leaves"

# The ECO's own bounds, set from the patch (eco/find_patch.py report) and the spare plan before
# the sign-off run. Added: 188 patch cells, 462 spares, at most one buffer for each of the 124
# cut nets in front of its new loads, and at most four repair buffers for each of the 62 new
# flip-flops (hold on the new chain links). Removed: the 26 gates of the patch. Rerouted:
# the 604 nets whose pins the patch and the placement change, two for each repair buffer
# allowed, and as many again for the router's neighbours.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 1022

[[goal]]
figure = "cells_removed"
max = 26

[[goal]]
figure = "nets_rerouted"
max = 2696
