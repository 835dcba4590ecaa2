# hand-off views of one corner
foreach lib [concat $env(CORNER_LIBERTY) $env(MACRO_LIBERTY)] {
    read_liberty $lib
}
read_verilog $env(NETLIST)
link_design $env(TOP)
read_spef $env(SPEF)

set timing_corner $env(CORNER)
read_sdc $env(HANDOFF_SDC)

set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

set out [open $env(RESULTS) w]

# worst slack of each side
foreach {side name} {max setup min hold} {
    set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        puts $out "worst $name none"
        continue
    }
    set end [lindex $ends 0]
    puts $out [format "worst %s %.4f %s %s" $name [get_property $end slack] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}

# Register clock pins behind a clock gate whose test enable is held at 1, where OpenSTA passes
# no rising edge.
set held {}
foreach gate [get_cells -quiet -filter "ref_name =~ ICG*" *] {
    set enable [get_pins [get_full_name $gate]/SE]
    if {[sta::pin_sim_logic_value $enable] ne "1"} continue
    foreach pin [get_fanout -from [get_pins [get_full_name $gate]/GCLK] -flat -endpoints_only -trace_arcs all] {
        dict set held [get_full_name [get_cells -of_objects $pin]] [get_full_name $gate]
    }
}
puts $out "held_gates [llength [lsort -unique [dict values $held]]]"

# why an endpoint goes untimed: its own clock stops at a held gate, or every register that
# launches into it is clocked behind one (constant inputs such as scan_en aside)
proc untimed_reason {object} {
    set instance [get_full_name [get_cells -quiet -of_objects $object]]
    if {$instance ne "" && [dict exists $::held $instance]} {
        return "clock [dict get $::held $instance]"
    }
    set launches [get_fanin -to $object -flat -startpoints_only -trace_arcs all]
    if {![llength $launches]} {
        return ""
    }
    foreach launch $launches {
        if {[sta::pin_sim_logic_value $launch] in {0 1}} continue
        set source [get_full_name [get_cells -quiet -of_objects $launch]]
        if {$source eq "" || ![dict exists $::held $source]} {
            return ""
        }
    }
    return "launch [dict get $::held $source]"
}

# slack at the endpoints that the sign-off names
set endpoints [open $env(ENDPOINTS)]
foreach line [split [read $endpoints] \n] {
    if {$line eq ""} continue
    lassign $line item side name
    set object [get_pins -quiet $name]
    if {$object eq ""} {
        set object [get_ports -quiet $name]
    }
    if {$object eq ""} {
        puts $out "endpoint $item missing $name"
        continue
    }
    set slack [get_property $object slack_$side]
    if {[string is double -strict $slack] && abs($slack) < 1e20} {
        puts $out "endpoint $item [format %.4f $slack] $name"
    } else {
        set reason [untimed_reason $object]
        puts $out "endpoint $item none $name [expr {$reason eq "" ? "unexplained" : [lindex $reason 0]}]"
    }
}
close $endpoints

with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
set listed 0
foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq ""} continue
    if {[regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.$} $line -> count]} {
        puts $out "unconstrained $count"
        continue
    }
    set object [get_pins -quiet $line]
    if {$object eq ""} {
        set object [get_ports -quiet $line]
    }
    if {$object eq ""} {
        puts $out "unread $line"
    } else {
        set reason [untimed_reason $object]
        puts $out "untimed [expr {$reason eq "" ? "other" : [lindex $reason 0]}] $line [lindex $reason 1]"
    }
    incr listed
}
puts $out "listed $listed"

# ports without a delay
with_output_to_variable text { check_setup -verbose -no_input_delay -no_output_delay }
set missing 0
foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^Warning: There (?:is|are) \d+ (?:input|output) ports? missing} $line]} continue
    if {[get_ports -quiet $line] eq ""} {
        puts $out "unread $line"
    } else {
        puts $out "no_delay $line"
    }
    incr missing
}
puts $out "missing $missing"
puts $out "end"
close $out
