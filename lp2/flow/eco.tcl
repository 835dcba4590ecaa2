source flow/setup.tcl
source flow/timing_report.tcl

set block [ord::get_db_block]
set reports $env(REPORTS)
set rules $env(PLATFORM_DIR)/rcx_patterns.rules

set_routing_layers -signal M2-M7 -clock M4-M7

proc read_parasitics {file} {
    extract_parasitics -ext_model_file $::rules
    write_spef $file
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $file
    }
}

# Hold counts as violated below the round's margin at every endpoint, not only below zero, since
# the clock balance stage moves capture clocks after the timing rounds of the tree.
proc violations {} {
    set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    foreach corner $::env(CORNERS) {
        incr count [llength [find_timing_paths -path_delay max -corner $corner -slack_max 0 \
            -group_path_count 1000000 -endpoint_path_count 1]]
        incr count [llength [find_timing_paths -path_delay min -corner $corner -slack_max $::env(ECO_HOLD_MARGIN) \
            -group_path_count 1000000 -endpoint_path_count 1]]
    }
    return $count
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc pins_of {net} {
    return [lsort [lmap iterm [$net getITerms] {pin_name $iterm}]]
}

# one round: repair on the extracted wires, place only the new and resized cells,
# and route again the nets whose pins changed or moved
proc eco_round {} {
    set block [ord::get_db_block]
    set cells [dict create]
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
    }
    set nets [dict create]
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            dict set nets [$net getName] [pins_of $net]
        }
    }

    remove_fillers
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

    # Hold repair can leave a few endpoints below the margin, and each of those gets a buffer
    # in front of its pin.
    foreach corner $::env(CORNERS) {
        foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $::env(ECO_HOLD_MARGIN) \
                -group_path_count 1000 -endpoint_path_count 1] {
            set pin [get_property $path endpoint]
            if {[catch {insert_buffer -buffer_cell $::env(HOLD_BUFFER) -load_pins $pin \
                    -buffer_name eco_hold -net_name eco_hold} message]} {
                puts "eco: no buffer before [get_full_name $pin]: $message"
            }
        }
    }

    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells $name] && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName] && \
                [$inst getPlacementStatus] ne "LOCKED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus [lindex [dict get $cells [$inst getName]] 2]
    }

    set moved [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells $name] || [lrange [dict get $cells $name] 0 1] ne \
                [list [[$inst getMaster] getName] [$inst getLocation]]} {
            dict set moved $name 1
        }
    }
    set touched 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set name [$net getName]
        set changed [expr {![dict exists $nets $name] || [dict get $nets $name] ne [pins_of $net]}]
        foreach iterm [$net getITerms] {
            if {[dict exists $moved [[$iterm getInst] getName]]} {
                set changed 1
            }
        }
        if {$changed} {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            incr touched
        }
    }
    puts "eco: [dict size $moved] cells new, resized or moved, $touched nets routed again"
    global_route -end_incremental

    detailed_route -output_drc $::reports/5_3_eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement
}

# A clean layout passes unchanged. The database and DEF of a round go out before its
# wires are extracted, which drops the router's patches, so each round has a session
# of its own and tells make how many violations it leaves.
set output $env(STAGE_OUTPUT)
read_parasitics ${output}_$env(ROUND)_before.spef
report_stage_timing 5_3_eco_$env(ROUND)_before
set before [violations]
puts "eco: round $env(ROUND) finds $before setup, hold, slew and capacitance violations"

if {$before > 0} {
    eco_round
}
save_stage

if {$before > 0} {
    read_parasitics ${output}_$env(ROUND).spef
    report_stage_timing 5_3_eco_$env(ROUND)
}
set left [violations]
puts "eco: round $env(ROUND) leaves $left violations"
set out [open $output.left w]
puts $out $left
close $out
