# libraries
read_liberty -dont_use $env(SYNTH_DONT_USE) $env(SYNTH_LIBS)
set_thread_count $env(SYNTH_THREADS)

# design
read_rtl -top $env(SYNTH_TOP) -include rtl $env(SYNTH_SOURCES)

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# leakier thresholds count as larger, so SLVT is left to the paths that need it
set_layout_estimate -figures [list leak_price $env(SYNTH_LEAK_PRICE)]

link_design

# clock gates and macros
set_dont_touch [get_cells -hierarchical *u_icg]
set_dont_touch [get_cells -hierarchical *u_macro]

read_sdc -read_dir $env(SIGNOFF_HOME) $env(SYNTH_SDC)

synthesize -effort $env(SYNTH_EFFORT) -stages $env(SYNTH_STAGES)

set reports $env(SYNTH_REPORTS)
report_results > $reports/synth_results.txt
report_cell_usage -flat > $reports/synth_cells.txt
report_estimate > $reports/synth_estimate.txt
report_checks -path_count 20 > $reports/synth_paths.txt
write_register_record -flat $reports/synth_registers.tsv

set netlist $env(SYNTH_NETLIST)
write_netlist -flat $netlist

# synchronizer instances, one path a line, for the scan step
# The design is synthesized flat, so that the constraints name its cells as sign-off
# does, and the instances are found in the elaborated hierarchy instead.
set children [dict create]
set in [open $env(SYNTH_ELABORATED) r]
while {[gets $in line] >= 0} {
    if {[regexp {^module\s+\\?([^\s(]+)} $line -> module]} {
        dict set children $module {}
    } elseif {[regexp {^\s+\\?(shiraz_\S+)\s+\\?(\S+)\s*\($} $line -> child instance]} {
        dict lappend children $module [list $child $instance]
    }
}
close $in

set out [open [file rootname $netlist].sync w]
set pending [list [list $env(SYNTH_TOP) ""]]
while {[llength $pending] > 0} {
    lassign [lindex $pending 0] module path
    set pending [lrange $pending 1 end]
    foreach entry [dict get $children $module] {
        lassign $entry child instance
        set name [string trimleft "$path.$instance" .]
        if {[regexp {^shiraz_(reset_)?sync(\$\d+|__\w+)?$} $child]} {
            puts $out $name
        } else {
            lappend pending [list $child $name]
        }
    }
}
close $out

# cells by threshold, buffers and macros
set counts [dict create R 0 L 0 SL 0 buffers 0 inverters 0 macros 0]
set area 0.0
set in [open $reports/synth_cells.txt r]
while {[gets $in line] >= 0} {
    if {![regexp {^\s+(\d+)\s+([\d.]+)\s+(\S+)$} $line -> count cell_area cell] || $cell eq "cells"} {
        continue
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $cell -> threshold]} {
        dict incr counts $threshold $count
        set area [expr {$area + $cell_area}]
        if {[regexp {^(BUF|HB)} $cell]} {
            dict incr counts buffers $count
        } elseif {[string match INV* $cell]} {
            dict incr counts inverters $count
        }
    } else {
        dict incr counts macros $count
    }
}
close $in
set cells [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
set out [open $reports/synth_summary.txt w]
puts $out [format "cells %d (without buffers %d, inverters %d)" $cells \
    [expr {$cells - [dict get $counts buffers]}] [dict get $counts inverters]]
puts $out [format "cell area %.1f um2, macros %d" $area [dict get $counts macros]]
foreach threshold {R L SL} {
    puts $out [format "%-2s %7d %5.1f%%" $threshold [dict get $counts $threshold] \
        [expr {100.0 * [dict get $counts $threshold] / $cells}]]
}
close $out
