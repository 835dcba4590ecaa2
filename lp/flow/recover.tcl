# threshold swaps by slack
# Each logic cell on a low threshold whose worst setup slack leaves room takes the next
# higher threshold, or RVT at once where the room is wide. Cells whose paths then miss
# the margin go back, over a few rounds. Clock tree cells and gates keep theirs.
proc clock_cell {inst} {
    set name [get_full_name $inst]
    set master [get_property $inst ref_name]
    return [expr {[get_property $inst is_clock_gate] || [regexp {^(clkbuf|clk_core_|macro_clock|leaf_)} $name] || \
        [string match *_delay* $name] || [string match *_tree* $name]}]
}

proc swap_thresholds {margin} {
    set steps [dict create]
    foreach inst [get_cells *] {
        set master [get_property $inst ref_name]
        if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> stem threshold] || [clock_cell $inst] || \
                [[[ord::get_db_block] findInst [get_full_name $inst]] isDoNotTouch]} {
            continue
        }
        set slacks {}
        foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
            lappend slacks [get_property $pin slack_max]
        }
        if {[llength $slacks] == 0} {
            continue
        }
        set slack [tcl::mathfunc::min {*}$slacks]
        # Cells on nets that case analysis holds, such as the scan_en tree, have no slack
        # and keep their threshold: repair sees no slew there, but sign-off does.
        if {$slack eq "" || abs($slack) > 1e6} {
            continue
        }
        if {$slack > $margin + 30.0} {
            set target ${stem}R
        } elseif {$threshold eq "SL" && $slack > $margin + 15.0} {
            set target ${stem}L
        } else {
            continue
        }
        if {[llength [get_lib_cells -quiet */$target]] == 0} {
            continue
        }
        replace_cell $inst $target
        dict set steps [get_full_name $inst] $master
    }
    set swapped [dict size $steps]

    set restored 0
    for {set round 0} {$round < 6} {incr round} {
        set back {}
        foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 100000 \
                -endpoint_path_count 1] {
            foreach point [get_property $path points] {
                set inst [get_property [get_property $point pin] instance]
                if {$inst eq "" || $inst eq "NULL"} {
                    continue
                }
                set name [get_full_name $inst]
                if {[dict exists $steps $name]} {
                    lappend back $name
                }
            }
        }
        set back [lsort -unique $back]
        if {[llength $back] == 0} {
            break
        }
        foreach name $back {
            replace_cell [get_cells $name] [dict get $steps $name]
            dict unset steps $name
        }
        incr restored [llength $back]
    }
    puts "recover: $swapped cells to a higher threshold, $restored of them back"
}

proc report_thresholds {file} {
    set counts [dict create R 0 L 0 SL 0]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE" && [regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> threshold]} {
            dict incr counts $threshold
        }
    }
    set total [tcl::mathop::+ {*}[dict values $counts]]
    set out [open $file w]
    dict for {threshold count} $counts {
        puts $out [format "%-2s %7d %5.2f%%" $threshold $count [expr {100.0 * $count / $total}]]
    }
    close $out
}
