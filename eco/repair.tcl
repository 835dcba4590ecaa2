source flow/setup.tcl
source flow/timing_report.tcl
source eco/nets.tcl

set block [ord::get_db_block]
set reports $env(REPORTS)
set rules $env(PLATFORM_DIR)/rcx_patterns.rules
set output $env(STAGE_OUTPUT)
set round $env(ROUND)

set_routing_layers -signal M2-M7 -clock M4-M7

proc read_parasitics {file} {
    extract_parasitics -ext_model_file $::rules
    write_spef $file
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $file
    }
}

proc violations {} {
    set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    foreach corner $::env(CORNERS) {
        foreach delay {max min} {
            incr count [llength [find_timing_paths -path_delay $delay -corner $corner -slack_max 0 \
                -group_path_count 1000000 -endpoint_path_count 1]]
        }
    }
    return $count
}

# What repair may change: the new cells and the nets routed again since the start. Every
# start cell stays as it is, sized, placed and connected (LOCKED and dont_touch), and so do
# every other net and the enables of the clock gates.
set new_cells [read_names $env(NEW_CELLS)]
set touched_nets [read_names $env(TOUCHED_NETS)]

foreach inst [$block getInsts] {
    if {![dict exists $new_cells [$inst getName]] && ![[$inst getMaster] isFiller]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $touched_nets [$net getName]]} {
        $net setDoNotTouch 1
    }
}
foreach gate [$block getInsts] {
    if {[string match u_cg_*.u_icg [$gate getName]]} {
        [[$gate findITerm ENA] getNet] setDoNotTouch 1
    }
}

# The patch is under 2% of the cells, so its area counts for little against the period, and
# setup repair goes on past the point where the whole block would stop.
set_opt_config -area_per_period 30

# A start cell on a late path that now also drives new cells gets a buffer in front of those
# loads, placed at the driver, so that its own nets see one small input in place of the new
# wire. The start cell cannot be sized up, and repair does not buffer a dont_touch driver.
proc isolate_new_loads {} {
    set block [ord::get_db_block]
    set buffer [[ord::get_db] findMaster $::env(ISOLATION_BUFFER)]
    set count 0
    set done [dict create]
    foreach corner $::env(CORNERS) {
        foreach path [find_timing_paths -path_delay max -corner $corner -slack_max 0 \
                -group_path_count 1000 -endpoint_path_count 1] {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                set iterm [$block findITerm [get_full_name $pin]]
                if {$iterm eq "NULL" || ![$iterm isOutputSignal]} {
                    continue
                }
                set driver [$iterm getInst]
                set net [$iterm getNet]
                if {[dict exists $::new_cells [$driver getName]] || [dict exists $done [$net getName]]} {
                    continue
                }
                set loads {}
                foreach load [$net getITerms] {
                    if {[$load isInputSignal] && [dict exists $::new_cells [[$load getInst] getName]]} {
                        lappend loads $load
                    }
                }
                if {[llength $loads] == 0} {
                    continue
                }
                dict set done [$net getName] 1
                set name eco_isolate_${::round}_$count
                set cell [odb::dbInst_create $block $buffer $name]
                set output [odb::dbNet_create $block ${name}_net]
                [$cell findITerm A] connect $net
                [$cell findITerm Y] connect $output
                foreach load $loads {
                    $load disconnect
                    $load connect $output
                }
                $cell setLocation {*}[$driver getLocation]
                $cell setPlacementStatus PLACED
                dict set ::new_cells $name 1
                dict set ::touched_nets [$net getName] 1
                dict set ::touched_nets [$output getName] 1
                incr count
            }
        }
    }
    global_connect
    puts "eco repair: $count new loads of start cells on late paths put behind a buffer"
}

proc eco_round {} {
    set block [ord::get_db_block]
    set cells [dict create]
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
    }
    set nets [dict create]
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            dict set nets [$net getName] [net_pins $net]
        }
    }

    # Start cells are LOCKED for the whole round, and setup repair moves no cell, since its
    # moves along late paths would take start cells with them.
    set locked {}
    foreach inst [$block getInsts] {
        if {![dict exists $::new_cells [$inst getName]] && [$inst isPlaced] && \
                [$inst getPlacementStatus] ne "LOCKED" && ![[$inst getMaster] isFiller]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }

    remove_fillers
    global_route -start_incremental
    isolate_new_loads
    repair_design
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_cell_moves
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

    # Hold repair can leave a few endpoints, and each of those on a net that may change
    # gets a buffer in front of its pin.
    foreach corner $::env(CORNERS) {
        foreach path [find_timing_paths -path_delay min -corner $corner -slack_max 0 \
                -group_path_count 1000 -endpoint_path_count 1] {
            set pin [get_property $path endpoint]
            set net [get_nets -of_objects $pin]
            if {$net eq "" || ![dict exists $::touched_nets [get_full_name $net]]} {
                puts "eco repair: [get_full_name $pin] is on a held net and keeps its hold miss"
                continue
            }
            if {[catch {insert_buffer -buffer_cell $::env(HOLD_BUFFER) -load_pins $pin \
                    -buffer_name eco_hold -net_name eco_hold} message]} {
                puts "eco repair: no buffer before [get_full_name $pin]: $message"
            }
        }
    }

    # only the new cells move
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus [lindex [dict get $cells [$inst getName]] 2]
    }

    # start cells that changed stop the stage
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells $name] && ![dict exists $::new_cells $name] && \
                [lrange [dict get $cells $name] 0 1] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
            error "eco repair: start cell $name was resized or moved: [lrange [dict get $cells $name] 0 1] ->\
                [[$inst getMaster] getName] [$inst getLocation]"
        }
    }

    set moved [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells $name]} {
            dict set ::new_cells $name 1
            dict set moved $name 1
        } elseif {[lrange [dict get $cells $name] 0 1] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
            dict set moved $name 1
        }
    }
    set routed 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set name [$net getName]
        set changed [expr {![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net]}]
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
            dict set ::touched_nets $name 1
            incr routed
        }
    }
    puts "eco repair: [dict size $moved] cells new, resized or moved, $routed nets routed again"
    global_route -end_incremental

    detailed_route -output_drc $::reports/7_4_repair_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement
}

proc write_names {names file} {
    set out [open $file w]
    foreach name [lsort [dict keys $names]] {
        puts $out $name
    }
    close $out
}

# A clean layout passes unchanged. Each round has a session of its own, since the database
# goes out before extraction, which drops the router's patches.
read_parasitics ${output}_${round}_before.spef
report_stage_timing 7_4_repair_${round}_before
set before [violations]
puts "eco repair: round $round finds $before setup, hold, slew and capacitance violations"

if {$before > 0} {
    eco_round
}
save_stage
write_names $new_cells $output.new
write_names $touched_nets $output.nets

if {$before > 0} {
    read_parasitics ${output}_${round}.spef
    report_stage_timing 7_4_repair_${round}
}
set left [violations]
puts "eco repair: round $round leaves $left violations"
set out [open $output.left w]
puts $out $left
close $out
