source flow/setup.tcl

# Every failing setup endpoint at the slow corner, one line each, for sorting by unit and
# cause. The placed layout is legalized here and not saved.
set block [ord::get_db_block]
if {$env(STEP) eq "legalize"} {
    detailed_placement
}
estimate_parasitics -placement

proc location_of {pin} {
    set inst [$pin getInst]
    if {$inst eq "NULL"} {
        set box [$pin getBBox]
    } else {
        set box [$inst getBBox]
    }
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc db_pin {sta_pin} {
    set name [get_full_name $sta_pin]
    set iterm [[ord::get_db_block] findITerm $name]
    if {$iterm ne "NULL"} {
        return $iterm
    }
    return [[ord::get_db_block] findBTerm $name]
}

set out [open $env(TRIAL_OUTPUT) w]
puts $out [join {slack group start end cells cell_ps wire_ps fanout span_um macro} "\t"]
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
foreach path $paths {
    set points [get_property $path points]
    set cells 0
    set cell_delay 0.0
    set wire_delay 0.0
    set fanout 0
    set macro 0
    set xs {}
    set ys {}
    set previous ""
    foreach point $points {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set term [db_pin $pin]
        lassign [location_of $term] x y
        lappend xs $x
        lappend ys $y
        if {[$term getTypeName] eq "dbITerm" && [[[$term getInst] getMaster] isBlock]} {
            set macro 1
        }
        if {$previous ne ""} {
            lassign $previous previous_term previous_arrival
            set delay [expr {$arrival - $previous_arrival}]
            if {[$term getTypeName] eq "dbITerm" && [$previous_term getTypeName] eq "dbITerm" \
                    && [$term getInst] eq [$previous_term getInst]} {
                incr cells
                set cell_delay [expr {$cell_delay + $delay}]
            } else {
                set wire_delay [expr {$wire_delay + $delay}]
                set net [$term getNet]
                if {$net ne "NULL"} {
                    set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
                    set fanout [expr {max($fanout, $loads)}]
                }
            }
        }
        set previous [list $term $arrival]
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
    puts $out [join [list [format %.1f [get_property $path slack]] [get_name [get_property $path endpoint_clock]] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
        $cells [format %.1f $cell_delay] [format %.1f $wire_delay] $fanout [format %.1f $span] $macro] "\t"]
}
close $out
puts "trial: [llength $paths] failing endpoints"
