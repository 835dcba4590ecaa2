source flow/setup.tcl
source flow/timing_report.tcl
source eco/nets.tcl

set block [ord::get_db_block]
set reports $env(REPORTS)
set rules $env(PLATFORM_DIR)/rcx_patterns.rules

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.2
set_global_routing_layer_adjustment M5 0.1
set_global_routing_layer_adjustment M6 0.0
set_global_routing_layer_adjustment M7 0.1

# changed nets: a pin added, removed or on a new cell since the start
set start_nets [read_net_pins $env(START_NETS)]
set new_cells [read_names $env(NEW_CELLS)]

proc changed_nets {} {
    set changed {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set name [$net getName]
        set touched [expr {![dict exists $::start_nets $name] || [dict get $::start_nets $name] ne [net_pins $net]}]
        foreach iterm [$net getITerms] {
            if {[dict exists $::new_cells [[$iterm getInst] getName]]} {
                set touched 1
            }
        }
        if {$touched} {
            lappend changed $net
        }
    }
    return $changed
}

global_route -start_incremental
set changed [changed_nets]
set out [open $reports/eco_routed_nets.txt w]
foreach net $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    puts $out [$net getName]
}
close $out
puts "eco route: [llength $changed] nets routed again"
global_route -end_incremental -congestion_report_file $reports/7_3_congestion.rpt

detailed_route -output_drc $reports/7_3_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
check_antennas -report_file $reports/7_3_antenna.txt

# The fill taken out for the new cells goes back into every gap.
filler_placement $env(FILL_CELLS)
global_connect
check_placement

save_stage

extract_parasitics -ext_model_file $rules
write_spef $env(STAGE_OUTPUT).spef
foreach corner $env(CORNERS) {
    read_spef -corner $corner $env(STAGE_OUTPUT).spef
}
report_stage_timing 7_3_route
