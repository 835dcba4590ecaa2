# command queue pointers
set write_pointer_sync [get_pins u_cmd_queue.u_sync_write_pointer.stage1*/D]
set read_pointer_sync [get_pins u_cmd_queue.u_sync_read_pointer.stage1*/D]

# The Gray write pointer enters clk_core through a two-flop synchronizer, and no clock relation
# times it. Each bit is held to 700 ps of data path delay with clock latency left out, so with up
# to 80 ps of launch skew the bits land within 780 ps of one another and inside every destination
# period. The hold check is dropped. See the lesson "Min and Max Delay Exceptions" (sections
# "Forms and meaning" and "What the review looks for") and the chapter "Point-to-Point &
# Combinational Delays" (section "When to Bound a Path Directly").
set_max_delay -ignore_clock_latency 700 -from [get_clocks clk_cmd] -to $write_pointer_sync
set_false_path -hold -from [get_clocks clk_cmd] -to $write_pointer_sync ;# no hold check between unrelated clocks

# The Gray read pointer enters clk_cmd through a two-flop synchronizer. It takes the same 700 ps
# bound without clock latency, which keeps its bits within 780 ps of one another with 80 ps of
# launch skew, and no hold check. See the lesson "Min and Max Delay Exceptions" (sections "Forms
# and meaning" and "What the review looks for") and the chapter "Point-to-Point & Combinational
# Delays" (section "When to Bound a Path Directly").
set_max_delay -ignore_clock_latency 700 -from [get_clocks clk_core] -to $read_pointer_sync
set_false_path -hold -from [get_clocks clk_core] -to $read_pointer_sync ;# no hold check between unrelated clocks

# read side reset state
set read_ready_sync [get_pins u_cmd_queue.u_sync_read_ready.stage1*/D]

# read_side_ready tells the write side that the read side is out of reset, through a two-flop
# synchronizer in clk_cmd. A false path would leave this wire with no limit at all, so it is
# bounded to 700 ps of data path delay, under one clk_cmd period, and only the hold check is
# dropped. See the question "What is set_max_delay and set_min_delay, and how do they differ
# from set_false_path?" (sections "Technical Explanation" and "Common Mistake") and the chapter
# "Point-to-Point & Combinational Delays" (section "When to Bound a Path Directly").
set_max_delay -ignore_clock_latency 700 -from [get_clocks clk_core] -to $read_ready_sync
set_false_path -hold -from [get_clocks clk_core] -to $read_ready_sync ;# no hold check between unrelated clocks

# The queue's register file is written on clk_cmd and read on clk_core, but its Liberty times
# rdata_out from rclk alone and has no arc from the write side. No path crosses inside it, so no
# bound is set. A word is read only after its write pointer has passed the synchronizer.

# reset inputs
set core_reset_sync [get_cells {u_rst_core.stage* u_cmd_queue.u_rst_cmd.stage* u_cmd_queue.u_rst_queue.stage*}]
set command_reset_sync [get_cells {u_cmd_queue.u_rst_cmd.stage* u_cmd_queue.u_rst_queue.stage*}]
set axi_reset_sync [get_cells u_rst_axi.stage*]

# rst_core_n is asserted with no clock. It reaches the clears of u_rst_core and, through the
# queue's combined reset, those of u_rst_cmd and u_rst_queue. These paths are bounded to 700 ps,
# under every destination period, because a false path would leave them unchecked, and they have
# no hold check. See the question "What is set_max_delay and set_min_delay, and how do they
# differ from set_false_path?" (section "Common Mistake") and the chapter "Point-to-Point &
# Combinational Delays" (section "When to Bound a Path Directly").
set_max_delay -ignore_clock_latency 700 -from [get_ports rst_core_n] -to $core_reset_sync
set_false_path -hold -from [get_ports rst_core_n] -to $core_reset_sync ;# asserted with no clock

# rst_cmd_n is asserted with no clock and reaches the clears of u_rst_cmd and u_rst_queue through
# the queue's combined reset. Its paths take the same 700 ps bound in place of a false path, and
# no hold check. See the question "What is set_max_delay and set_min_delay, and how do they
# differ from set_false_path?" (section "Common Mistake") and the chapter "Point-to-Point &
# Combinational Delays" (section "When to Bound a Path Directly").
set_max_delay -ignore_clock_latency 700 -from [get_ports rst_cmd_n] -to $command_reset_sync
set_false_path -hold -from [get_ports rst_cmd_n] -to $command_reset_sync ;# asserted with no clock

# rst_axi_n is asserted with no clock and reaches the clears of u_rst_axi. Its paths take the
# same 700 ps bound in place of a false path, and no hold check. See the question "What is
# set_max_delay and set_min_delay, and how do they differ from set_false_path?" (section "Common
# Mistake") and the chapter "Point-to-Point & Combinational Delays" (section "When to Bound a
# Path Directly").
set_max_delay -ignore_clock_latency 700 -from [get_ports rst_axi_n] -to $axi_reset_sync
set_false_path -hold -from [get_ports rst_axi_n] -to $axi_reset_sync ;# asserted with no clock
