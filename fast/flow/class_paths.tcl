source flow/setup.tcl

# Worst setup path at the slow corner of each class of the trial, and of each class that the
# plan names, on a placed layout (estimated wires) or a routed one (its SPEF).
if {$env(STEP) eq "legalize"} {
    detailed_placement
}
if {[info exists env(SPEF)] && $env(SPEF) ne ""} {
    read_spef $env(SPEF)
} else {
    estimate_parasitics -placement
}

# class, from, to
set classes {
    {register_readback          {u_regs.access_address*}                  {u_regs.acknowledge_rdata*}}
    {readback_from_engines      {u_engine*}                               {u_regs.acknowledge_rdata*}}
    {shape_readback             {u_shape_store.register_read_select*}     {u_shape_store.reg_shape_rdata*}}
    {axi_to_core_requests       {u_axi_port.*}                            {u_regs.* u_desc_table.* u_shape_store.* u_coef_store.*}}
    {engine_control             {u_engine*.match_registered*}             {u_engine*.fetch_state*}}
    {bank_read_alignment        {u_engine*.word_pointer* u_shape_store.*} {u_engine*.lane_sample*}}
    {sram_access                {u_shape_store.u_bank*.u_macro u_desc_table.u_sram.u_macro u_cmd_queue.u_rf.u_macro} {*}}
    {interp_coefficient_select  {u_engine*.lane_phase*}                   {u_interp*.stage1_coefficient*}}
    {interp_products            {u_interp*.window* u_interp*.stage1_coefficient*} {u_interp*.stage2_product*}}
    {interp_tap_sum             {u_interp*.stage2_product*}               {u_interp*.stage3_sum*}}
    {interp_round               {u_interp*.stage3_sum*}                   {u_interp*.out_sample*}}
    {interp_to_gain             {u_interp*.out_*}                         {u_gain*.stage1_product*}}
    {gain_sum                   {u_gain*.stage1_product*}                 {u_gain*.stage2_product*}}
    {mixer_to_dac               {u_gain*.out_*}                           {u_mix.*}}
    {regional_enables           {*}                                       {u_clock_enables.sleep_*}}
    {timebase_sync_input        {timebase_sync}                           {u_timebase.sync_sampled*}}
    {sequencer_lead             {u_timebase.* u_regs.*}                   {u_sequencer.lead*}}
}

set out [open $env(CLASS_OUTPUT) w]
puts $out [format "%-26s %9s  %s" class slack_ps "start -> end"]
foreach entry $classes {
    lassign $entry name from to
    set from_objects [concat [get_cells -quiet $from] [get_ports -quiet $from]]
    set to_objects [concat [get_cells -quiet $to] [get_ports -quiet $to]]
    if {[llength $from_objects] == 0 || [llength $to_objects] == 0} {
        error "class paths: $name names no cell or port"
    }
    set path [find_timing_paths -from $from_objects -to $to_objects -path_delay max -group_path_count 1]
    if {[llength $path] == 0} {
        error "class paths: $name has no timed path"
    }
    puts $out [format "%-26s %+9.1f  %s -> %s" $name [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $out
