# pins
# The bank block takes the north of both side edges, so the side pins stay beside the south
# band. The command stream enters beside the queue and the AXI port below it, beside the table.
# The DAC bus leaves east. Clocks stand at the middle of the south edge, the resets,
# timebase_sync and scan_en east of the table, and each scan chain has its ports below the
# stripe of the core that it serves.
lassign [box_of $queue_inst] queue_left queue_bottom queue_right queue_top
lassign [box_of $table_inst] table_left table_bottom table_right table_top
set_io_pin_constraint -pin_names [get_ports {cmd_*}] -region left:$queue_bottom-$queue_top
set_io_pin_constraint -pin_names [get_ports {axi_*}] -region left:$core_bottom-[expr {$queue_bottom - $halo}]
set_io_pin_constraint -pin_names [get_ports {dac_*}] -region right:$core_bottom-[expr {$block_bottom - $halo}]

set_io_pin_constraint -pin_names [get_ports {clk_core clk_axi clk_cmd}] \
    -region bottom:[expr {$middle - 2}]-[expr {$middle + 2}]
set_io_pin_constraint -pin_names [get_ports {rst_* timebase_sync scan_en}] \
    -region bottom:[expr {$table_right + $halo}]-[expr {$table_right + $halo + 12}]

set core_chains 18
set stripe [expr {$core_width / $core_chains}]
set places {}
foreach chain {0 1} {
    lappend places [list $chain [expr {$core_left + 2 * $chain + 0.5}]]
}
for {set chain 2} {$chain < 2 + $core_chains} {incr chain} {
    lappend places [list $chain [expr {$core_left + ($chain - 2 + 0.5) * $stripe}]]
}
foreach place $places {
    lassign $place chain x
    set_io_pin_constraint -pin_names [get_ports "scan_in\[$chain\]"] -region bottom:[expr {$x - 0.75}]-[expr {$x - 0.25}]
    set_io_pin_constraint -pin_names [get_ports "scan_out\[$chain\]"] -region bottom:[expr {$x + 0.25}]-[expr {$x + 0.75}]
}
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 1
