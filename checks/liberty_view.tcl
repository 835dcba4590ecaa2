# port budgets in func (ps)
# Each budget is the clock period less the external delay and less a setup uncertainty
# of 3% of the period, taken from the clock pin with the far side clocked at 0. The
# periods are those of the func constraints.
set clock_names {clk_core clk_axi clk_cmd}
set uncertainty_share 0.03
set port_budgets {
    {DAC              output clk_core 400 {dac_data* dac_valid}}
    {timebase         input  clk_core 500 {timebase_sync}}
    {{command in}     input  clk_cmd  600 {cmd_valid cmd_data*}}
    {{command out}    output clk_cmd  600 {cmd_ready}}
    {{AXI in}         input  clk_axi  800 {axi_*}}
    {{AXI out}        output clk_axi  800 {axi_*}}
}
set driver BUFx4_ASAP7_75t_R
set loads {dac_* 4}
set default_load 10
set top [expr {[info exists env(TOP)] ? $env(TOP) : "shiraz_awg"}]
set corner $env(VIEW_CORNER)

set failures 0

proc result {name value limit ok} {
    puts [format "%-40s %-22s %-22s %s" $name $value $limit [expr {$ok ? "PASS" : "FAIL"}]]
    if {!$ok} {
        incr ::failures
    }
}

proc detail {lines} {
    foreach line [lrange $lines 0 9] {
        puts "    $line"
    }
    if {[llength $lines] > 10} {
        puts "    ... [expr {[llength $lines] - 10}] more"
    }
}

proc finish {} {
    if {$::failures > 0} {
        puts "Liberty view $::corner: $::failures failed"
        exit 1
    }
    puts "Liberty view $::corner: all passed"
    exit 0
}

# view and the driver's library
set view $env(VIEW_LIBERTY)
if {[catch {
    foreach lib $env(VIEW_CELL_LIBERTY) {
        read_liberty $lib
    }
    sta::redirect_string_begin
    set read_failed [catch {read_liberty $view} message]
    set messages [string trim [sta::redirect_string_end]]
    if {$read_failed} {
        error $message
    }
} message]} {
    result "read $corner view" [file tail $view] "readable" 0
    detail [list $message]
    finish
}
set warnings [lsearch -all -inline -regexp [split $messages \n] {[Ww]arning|[Ee]rror}]
result "messages reading the view" [llength $warnings] 0 [expr {[llength $warnings] == 0}]
detail $warnings
set library ${top}_$corner
set cells [get_lib_cells -quiet $library/$top]
result "library and cell" [expr {[llength $cells] ? "$library/$top" : "missing"}] "$library/$top" [llength $cells]
if {![llength $cells]} {
    finish
}

# The block stands alone in a wrapper that has the ports of the hand-off netlist.
set channel [open $env(VIEW_NETLIST)]
set text [read $channel]
close $channel
set declarations [regexp -all -inline -line {^\s*(?:input|output)\s+(?:\[\d+:\d+\]\s+)?\w+\s*;} \
    [string range $text 0 [string first "endmodule" $text]]]
unset text
set names [lmap declaration $declarations {regexp -inline {\w+(?=\s*;)} $declaration}]
set wrapper [file join $env(VIEW_SCRATCH) ${top}_wrapper_$corner.v]
file mkdir [file dirname $wrapper]
set channel [open $wrapper w]
puts $channel "module ${top}_wrapper ([join $names {, }]);"
foreach declaration $declarations {
    puts $channel "  [string trim $declaration]"
}
puts $channel "  $top u_block ([join [lmap name $names {string cat . $name ( $name )}] {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $wrapper
link_design ${top}_wrapper

# clocks of the func constraints
# Only their clock definitions are read, since the rest names cells inside the block. The
# constraints must have every value resolved, as the hand-off SDC has.
set clock_periods {}
if {[catch {
    set channel [open $env(VIEW_SDC)]
    set text [string map [list "\\\n" " "] [read $channel]]
    close $channel
    set clocks_file [file join $env(VIEW_SCRATCH) ${top}_clocks_$corner.sdc]
    set channel [open $clocks_file w]
    puts $channel [join [lsearch -all -inline -regexp [split $text \n] {^\s*create_clock\s}] \n]
    close $channel
    read_sdc $clocks_file
} message]} {
    result "read clocks" [file tail $env(VIEW_SDC)] "func SDC" 0
    detail [list $message]
    finish
}
foreach clock $clock_names {
    set found [get_clocks -quiet $clock]
    if {$found eq ""} {
        result "$clock period" "missing" [file tail $env(VIEW_SDC)] 0
        continue
    }
    dict set clock_periods $clock [get_property $found period]
}
if {$failures > 0} {
    finish
}

# environment of the closure
# Clocks are propagated, because with ideal clocks OpenSTA takes the block's own clock
# tree path off every arc of the model.
dict for {clock period} $clock_periods {
    set_clock_uncertainty -setup [expr {$uncertainty_share * $period}] [get_clocks $clock]
}
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell $driver -pin Y [all_inputs]
set_load $default_load [all_outputs]
foreach {pattern load} $loads {
    set_load $load [get_ports $pattern]
}

proc group_ports {direction patterns} {
    return [get_ports -quiet -filter "direction == $direction" $patterns]
}

foreach entry $port_budgets {
    lassign $entry group direction clock delay patterns
    set ports [group_ports $direction $patterns]
    if {$direction eq "input"} {
        set_input_delay -clock $clock -max $delay $ports
    } else {
        set_output_delay -clock $clock -max $delay $ports
    }
}

# insertion delay of each clock, the largest entry of its clock tree path
# OpenSTA has no command that reports these groups, so they are read from the view text.
set channel [open $view]
set text [read $channel]
close $channel
set insertion {}
foreach clock [dict keys $clock_periods] {
    set start [string first "pin(\"$clock\")" $text]
    set stop [string first "pin(" $text [expr {$start + 1}]]
    set group [string range $text $start $stop]
    set tree [string first "max_clock_tree_path" $group]
    set values {}
    if {$start >= 0 && $tree >= 0} {
        set next [string first "timing()" $group $tree]
        set tree_text [string range $group $tree [expr {$next < 0 ? "end" : $next}]]
        foreach {all list} [regexp -all -inline {values\(([^)]*)\)} $tree_text] {
            lappend values {*}[regexp -all -inline {[-0-9.]+} $list]
        }
    }
    if {[llength $values] == 0} {
        result "insertion of $clock" "missing" "max_clock_tree_path" 0
        dict set insertion $clock 0.0
    } else {
        dict set insertion $clock [tcl::mathfunc::max {*}$values]
    }
}
unset text

# worst arc per group
# The arc is the budget less the slack, so it holds the driver and the load given above.
set arcs {}
foreach entry $port_budgets {
    lassign $entry group direction clock delay patterns
    set period [dict get $clock_periods $clock]
    set budget [expr {$period - $delay - $uncertainty_share * $period}]
    set ports [group_ports $direction $patterns]
    if {[llength $ports] == 0} {
        result "$group arcs" "no ports" "$patterns" 0
        continue
    }
    set from_to [expr {$direction eq "input" ? "-from" : "-to"}]
    set path_ends [find_timing_paths $from_to $ports -path_delay max -group_path_count 100000 \
        -endpoint_path_count 1 -sort_by_slack]
    set timed {}
    set worst ""
    foreach path_end $path_ends {
        set slack [$path_end slack]
        if {$slack eq "INF" || $slack > 1e20} {
            continue
        }
        set port [get_full_name [expr {$direction eq "input" ? [get_property $path_end startpoint] : [$path_end pin]}]]
        set arc [expr {$budget - [sta::time_sta_ui $slack]}]
        if {![dict exists $timed $port] || $arc > [dict get $timed $port]} {
            dict set timed $port $arc
        }
        if {$worst eq "" || $arc > [lindex $worst 1]} {
            set worst [list $port $arc]
        }
    }
    dict for {port arc} $timed {
        dict set arcs $port $arc
    }
    set untimed {}
    foreach port $ports {
        if {![dict exists $timed [get_full_name $port]]} {
            lappend untimed "no arc to $clock: [get_full_name $port]"
        }
    }
    if {$worst eq ""} {
        result "$group arcs" "none" [format "%.0f ps" $budget] 0
        detail $untimed
        continue
    }
    lassign $worst port arc
    set kind [expr {$direction eq "input" ? "setup" : "clock to output"}]
    result "$group $kind" [format "%.1f ps %s" $arc $port] [format "<= %.1f ps" $budget] [expr {$arc <= $budget}]
    if {[llength $untimed]} {
        result "$group ports with an arc" [expr {[llength $ports] - [llength $untimed]}] [llength $ports] 0
        detail $untimed
    }

    # Launched from a far side that is clocked at the block's insertion delay, as the
    # integration notes require, an input loses that delay off its margin.
    if {$direction eq "input"} {
        set late [dict get $insertion $clock]
        result "$group setup at insertion" [format "%.1f ps" [expr {$arc + $late}]] \
            [format "<= %.1f ps" $budget] [expr {$arc + $late <= $budget}]
    }
}

foreach clock [dict keys $clock_periods] {
    puts [format "insertion of %-27s %.1f ps" $clock [dict get $insertion $clock]]
}

# arcs for the comparison of the corners
set channel [open $env(VIEW_ARCS) w]
dict for {port arc} $arcs {
    puts $channel [format "%s %.3f" $port $arc]
}
close $channel

# A fast view written with the slow corner loaded carries the slow clock-to-output, so
# every output of the fast view must be clearly quicker than the slow one. The fast driver
# alone takes 1 to 4% off the arcs of a slow view, and the real fast view is 43 to 48% quicker.
set quicker 0.9
if {[info exists env(VIEW_SLOWER_ARCS)] && $env(VIEW_SLOWER_ARCS) ne ""} {
    set slower {}
    if {[catch {open $env(VIEW_SLOWER_ARCS)} channel]} {
        result "outputs below [expr {round($quicker * 100)}]% of slow" "no slow arcs" "every timed output" 0
        finish
    }
    while {[gets $channel line] >= 0} {
        dict set slower {*}$line
    }
    close $channel
    set outputs [lmap port [get_ports -filter "direction == output" *] {get_full_name $port}]
    set compared 0
    set not_quicker {}
    foreach port $outputs {
        if {![dict exists $arcs $port] || ![dict exists $slower $port]} {
            continue
        }
        incr compared
        if {[dict get $arcs $port] > $quicker * [dict get $slower $port]} {
            lappend not_quicker [format "%s %.1f ps, slow %.1f ps" $port [dict get $arcs $port] [dict get $slower $port]]
        }
    }
    result "outputs below [expr {round($quicker * 100)}]% of slow" "[expr {$compared - [llength $not_quicker]}] of $compared" "every timed output" \
        [expr {$compared > 0 && [llength $not_quicker] == 0}]
    detail $not_quicker
}

finish
