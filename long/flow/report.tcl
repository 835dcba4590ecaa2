set reports $env(REPORTS)
set block [ord::get_db_block]

report_design_area > $reports/place_area.txt
report_worst_slack -max > $reports/place_slack.txt
report_tns >> $reports/place_slack.txt
report_checks -path_delay max -path_group clk_core -group_path_count 10 \
    -fields {slew cap fanout} > $reports/place_paths.txt
report_checks -path_delay max -group_path_count 3 -format end > $reports/place_groups.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_checks.txt
check_setup -verbose > $reports/place_setup.txt

# setup slack on clk_core
set failing [find_timing_paths -path_delay max -path_group clk_core \
    -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
set core_tns 0.0
foreach path $failing {
    set core_tns [expr {$core_tns + [get_property $path slack]}]
}
set core_wns [get_property [find_timing_paths -path_delay max -path_group clk_core] slack]
set out [open $reports/place_core_slack.txt w]
puts $out [format "clk_core wns %.1f ps, tns %.1f ps, %d failing endpoints" $core_wns $core_tns [llength $failing]]
close $out

# where the registers of each unit landed
# The bank block with its channels is found from the bank macros, and the band south of it
# is cut into a west, a middle and an east third.
set bank_bottom ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match u_shape_store.u_bank* [$inst getName]]} {
        set y [[$inst getBBox] yMin]
        set bank_bottom [expr {$bank_bottom eq "" ? $y : min($bank_bottom, $y)}]
    }
}
set core [$block getCoreArea]
set third [expr {([$core xMax] - [$core xMin]) / 3}]
set west_end [expr {[$core xMin] + $third}]
set east_end [expr {[$core xMax] - $third}]

set areas {west middle east banks}
set units [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm CLK] eq "NULL" || ![regexp {^(u_[a-z_]+[0-9]?)\.} [$inst getName] -> unit]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$y >= $bank_bottom} {
        set area banks
    } elseif {$x < $west_end} {
        set area west
    } elseif {$x >= $east_end} {
        set area east
    } else {
        set area middle
    }
    if {![dict exists $units $unit]} {
        dict set units $unit [dict create west 0 middle 0 east 0 banks 0]
    }
    dict with units $unit {
        incr $area
    }
}
set out [open $reports/place_units.txt w]
puts $out [format "%-16s %9s %7s %7s %7s %7s" unit registers {*}$areas]
foreach unit [lsort [dict keys $units]] {
    set counts [dict get $units $unit]
    set total [tcl::mathop::+ {*}[dict values $counts]]
    puts -nonewline $out [format "%-16s %9d" $unit $total]
    foreach area $areas {
        puts -nonewline $out [format " %6.0f%%" [expr {100.0 * [dict get $counts $area] / $total}]]
    }
    puts $out ""
}
close $out

# local density: cell area over row area in 10 um bins
# Bins with less than a quarter of their area in rows, beside macros, are left out.
set core [$block getCoreArea]
set bin [ord::microns_to_dbu 10]
array set row_area {}
array set cell_area {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set j [expr {([$box yMin] - [$core yMin]) / $bin}]
    for {set i [expr {([$box xMin] - [$core xMin]) / $bin}]} {$i <= ([$box xMax] - 1 - [$core xMin]) / $bin} {incr i} {
        set x1 [expr {max([$box xMin], [$core xMin] + $i * $bin)}]
        set x2 [expr {min([$box xMax], [$core xMin] + ($i + 1) * $bin)}]
        if {![info exists row_area($i,$j)]} {
            set row_area($i,$j) 0.0
        }
        set row_area($i,$j) [expr {$row_area($i,$j) + double($x2 - $x1) * [$box dy]}]
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set key [expr {(([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $bin}],[expr {(([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $bin}]
    if {![info exists cell_area($key)]} {
        set cell_area($key) 0.0
    }
    set cell_area($key) [expr {$cell_area($key) + double([$master getWidth]) * [$master getHeight]}]
}
set densest 0.0
set crowded 0
set counted 0
foreach key [array names row_area] {
    if {$row_area($key) < 0.25 * $bin * $bin} {
        continue
    }
    set density [expr {([info exists cell_area($key)] ? $cell_area($key) : 0.0) / $row_area($key)}]
    set densest [expr {max($densest, $density)}]
    incr counted
    if {$density > 0.6} {
        incr crowded
    }
}
set out [open $reports/place_density.txt w]
puts $out [format "%d bins of 10 um, densest %.0f%%, %d over 60%%" $counted [expr {100 * $densest}] $crowded]
close $out

# threshold share of the logic cells
set counts [dict create R 0 L 0 SL 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE" && [regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> threshold]} {
        dict incr counts $threshold
    }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
set out [open $reports/place_thresholds.txt w]
dict for {threshold count} $counts {
    puts $out [format "%-2s %7d %5.1f%%" $threshold $count [expr {100.0 * $count / $total}]]
}
close $out
