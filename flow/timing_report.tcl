# setup and hold by corner, and the electrical limits, for a stage from the clock tree on
proc report_stage_timing {name} {
    set reports $::env(REPORTS)
    set out [open $reports/${name}_timing.txt w]
    puts $out [format "%-6s %-5s %10s %12s %8s" corner check wns_ps tns_ps failing]
    foreach corner $::env(CORNERS) {
        foreach {check delay} {setup max hold min} {
            set worst [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1]
            set wns [tcl::mathfunc::min {*}[lmap path $worst {get_property $path slack}]]
            set failing [find_timing_paths -path_delay $delay -corner $corner -slack_max 0 \
                -group_path_count 1000000 -endpoint_path_count 1]
            set tns 0.0
            foreach path $failing {
                set tns [expr {$tns + [get_property $path slack]}]
            }
            puts $out [format "%-6s %-5s %10.1f %12.1f %8d" $corner $check $wns $tns [llength $failing]]
            report_checks -path_delay $delay -corner $corner -group_path_count 5 -fields {slew cap fanout} \
                -digits 1 > $reports/${name}_${check}_$corner.txt
        }
    }
    puts $out [format "slew %d, capacitance %d, fanout %d violations" [sta::max_slew_violation_count] \
        [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
    close $out
    report_design_area > $reports/${name}_area.txt
}
