source flow/setup.tcl

set block [ord::get_db_block]
set reports $env(REPORTS)

# banks, with the 10% margin of their constraints
set banks [get_cells -filter "ref_name == fakeram_256x128" *]
if {[llength $banks] != 8} {
    error "trial: [llength $banks] fakeram_256x128 banks"
}
estimate_parasitics -placement

# worst setup path of each class: name, from, to
# An empty side takes any start or end.
set bank_inputs [get_pins -of_objects $banks -filter "direction == input && name != clk"]
set bank_address [get_pins -of_objects $banks -filter "name =~ addr_in* || name == ce_in || name == we_in"]
set bank_data [get_pins -of_objects $banks -filter "name =~ wd_in*"]
set synchronizers [get_pins u_cmd_queue.u_sync_*.stage1*/D]
set classes [list \
    [list bank_read               $banks                                  {}] \
    [list bank_address_enable     {}                                      $bank_address] \
    [list bank_write_data         {}                                      $bank_data] \
    [list channel_to_engine       [get_cells u_shape_store.g_engine*.g_channel*.word*]   {}] \
    [list bank_arbiter            [get_cells u_shape_store.*]             [get_cells u_shape_store.*]] \
    [list engines                 {}                                      [get_cells u_engine*.*]] \
    [list interpolators           {}                                      [get_cells u_interp*.*]] \
    [list coefficient_store       {}                                      [get_cells u_coef_store.*]] \
    [list gains                   {}                                      [get_cells u_gain*.*]] \
    [list mixer_and_dac           {}                                      [concat [get_cells u_mix.*] [get_ports dac_*]]] \
    [list regs                    {}                                      [get_cells u_regs.*]] \
    [list axi_port                {}                                      [concat [get_cells u_axi_port.*] [get_ports axi_*]]] \
    [list sequencer               {}                                      [get_cells u_sequencer.*]] \
    [list descriptor_table        {}                                      [get_cells u_desc_table.*]] \
    [list command_queue           {}                                      [get_cells u_cmd_queue.*]] \
    [list regional_enables        {}                                      [get_cells u_clock_enables.*]] \
    [list crossings               {}                                      $synchronizers]]

set out [open $reports/trial_classes.txt w]
puts $out [format "%-22s %9s  %s" class slack_ps "start -> end"]
foreach entry $classes {
    lassign $entry name from to
    set options {}
    if {[llength $from] > 0} {
        lappend options -from $from
    }
    if {[llength $to] > 0} {
        lappend options -to $to
    }
    set path [lindex [find_timing_paths {*}$options -path_delay max -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} {
        error "trial: $name has no timed path"
    }
    puts $out [format "%-22s %+9.1f  %s -> %s" $name [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $out

set out [open $reports/trial_bank_paths.txt w]
close $out
report_checks -from $banks -path_delay max -fields {slew cap fanout} -digits 1 >> $reports/trial_bank_paths.txt
report_checks -to $bank_address -path_delay max -fields {slew cap fanout} -digits 1 >> $reports/trial_bank_paths.txt
report_checks -from [get_cells u_shape_store.g_engine*.g_channel*.word*] -path_delay max -fields {slew cap fanout} -digits 1 \
    >> $reports/trial_bank_paths.txt

# clock distance to the banks
# Manhattan distance from the clk_core pin to each bank clock pin, straight and by way of the
# regional gate of the banks, with the bank read and address pins that the flip to MX would move.
proc center_of {box} {
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

set root [center_of [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]]
set gate [center_of [[$block findInst [get_full_name [get_cells u_cg_banks*.u_icg]]] getBBox]]
set out [open $reports/trial_bank_clocks.txt w]
puts $out [format "clk_core pin at %.1f %.1f um, bank gate at %.1f %.1f um" {*}$root {*}$gate]
puts $out [format "%-30s %6s %15s %14s %12s" bank orient "clock pin (um)" "pin distance" "via gate"]
set longest 0.0
foreach bank [lsort -dictionary [lmap cell $banks {get_full_name $cell}]] {
    set inst [$block findInst $bank]
    set pin [center_of [[$inst findITerm clk] getBBox]]
    set straight [distance $root $pin]
    set via [expr {[distance $root $gate] + [distance $gate $pin]}]
    set longest [expr {max($longest, $via)}]
    puts $out [format "%-30s %6s %7.1f %7.1f %14.1f %12.1f" $bank [$inst getOrient] {*}$pin $straight $via]
}
puts $out [format "longest %.1f um" $longest]
close $out

# congestion from global routing
# The router's own capacity adjustments of the routing stage, on the placed cells.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.2
set_global_routing_layer_adjustment M5 0.1
set_global_routing_layer_adjustment M6 0.0
set_global_routing_layer_adjustment M7 0.1
global_route -congestion_report_file $reports/trial_congestion.rpt -verbose
write_guides $reports/trial.guide
