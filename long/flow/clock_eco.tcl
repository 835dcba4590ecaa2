source flow/setup.tcl
source flow/timing_report.tcl
source lp/flow/clock_branches.tcl

set block [ord::get_db_block]
set reports $env(REPORTS)
set rules $env(PLATFORM_DIR)/rcx_patterns.rules
set_routing_layers -signal M2-M7 -clock M4-M7

# The tree is built on placement estimates, which miss the routed clock wires by up to 38 ps: the
# long feeds of the outer banks come out faster than estimated, and the wires of the channel
# registers between the banks slower. So each leaf of clk_core is brought to the mean arrival of
# all its sinks here, from arrivals on the extracted wires, and the router then takes only the
# nets that changed.
# A leaf within 10 ps of the target stays. An LVT BUFx2 in front of a leaf buffer adds 19 to
# 30 ps on the extracted wires, 25 ps on average.
set tolerance 10.0
set split_spread 12.0
set stage_delay 25.0
set delay_buffer BUFx2_ASAP7_75t_L

proc read_parasitics {file} {
    extract_parasitics -ext_model_file $::rules
    write_spef $file
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $file
    }
}

proc pins_of {net} {
    return [lsort [lmap iterm [$net getITerms] {pin_name $iterm}]]
}

proc late {iterm} {
    return [lindex [arrivals [list $iterm]] 0]
}

# leaf nets of clk_core, below the regional and leaf gates too: nets that drive sinks and no
# further tree cell or gate, each with its sinks
proc leaf_nets {} {
    set leaves [dict create]
    set mixed 0
    set nets [list [[[ord::get_db_block] findBTerm clk_core] getNet]]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set sinks {}
        set inner 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_tree_cell $inst] || ([is_gate $inst] && [[$iterm getMTerm] getName] eq "CLK")} {
                lappend nets [output_of $inst]
                incr inner
            } elseif {![is_gate $inst]} {
                lappend sinks $iterm
            }
        }
        if {[llength $sinks] > 0 && $inner == 0} {
            dict set leaves $net $sinks
        } elseif {[llength $sinks] > 0} {
            incr mixed
        }
    }
    return [list $leaves $mixed]
}

proc add_delay {driver {pin A}} {
    set input [$driver findITerm $pin]
    set sta_inst [insert_buffer -buffer_cell $::delay_buffer -load_pins [get_pins [pin_name $input]] \
        -location [lmap value [lrange [$driver getLocation] 0 1] {ord::dbu_to_microns $value}] \
        -buffer_name clock_eco -net_name clock_eco]
    return [[ord::get_db_block] findInst [get_full_name $sta_inst]]
}

proc drop_buffer {inst} {
    set input [[$inst findITerm A] getNet]
    set output [output_of $inst]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

# nets below a net, through tree cells and gates
proc nets_below {net} {
    set found [list $net]
    set nets [list $net]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isOutputSignal] && ([is_tree_cell $inst] || [is_gate $inst])} {
                set output [output_of $inst]
                lappend found $output
                lappend nets $output
            }
        }
    }
    return $found
}

# A late group hangs one level up where that brings it nearer, and one early gets delay
# buffers in front. pin is the group's clock input (A of a buffer, CLK of a leaf gate).
proc move {inst pin offset counts_name} {
    upvar $counts_name counts
    set input [$inst findITerm $pin]
    set upper [driver_of [$input getNet]]
    if {$offset > 0} {
        dict incr counts late
        if {$upper ne "NULL" && [string match clock_eco* [$upper getName]]} {
            drop_buffer $upper
            dict incr counts dropped
            return 1
        }
        if {$upper ne "NULL" && [is_tree_cell $upper]} {
            set gain [expr {[late $input] - [late [$upper findITerm A]]}]
            if {abs($offset - $gain) < $offset} {
                set feed [[$upper findITerm A] getNet]
                $input disconnect
                $input connect $feed
                dict incr counts climbed
                return 1
            }
        }
        dict incr counts kept
        return 0
    }
    dict incr counts early
    set count [expr {max(1, round(-$offset / $::stage_delay))}]
    if {abs($offset + $count * $::stage_delay) >= -$offset} {
        dict incr counts kept
        return 0
    }
    for {set index 0} {$index < $count} {incr index} {
        add_delay $inst $pin
    }
    dict incr counts delayed $count
    return 1
}

# A tree buffer whose loads lie far apart reaches the far ones late, through the wire to all of
# them. Those that come more than half the spread after the first get a buffer of their own
# beside it, fed from the same net.
proc split_far_loads {} {
    set block [ord::get_db_block]
    set split {}
    foreach net [nets_below [[$block findBTerm clk_core] getNet]] {
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
            continue
        }
        set loads [tree_loads $net]
        if {[llength $loads] < 4 || [llength $loads] != [llength [$net getITerms]] - 1} {
            continue
        }
        set times [dict create]
        foreach load $loads {
            dict set times $load [late $load]
        }
        set first [tcl::mathfunc::min {*}[dict values $times]]
        set spread [expr {[tcl::mathfunc::max {*}[dict values $times]] - $first}]
        if {$spread <= $::split_spread} {
            continue
        }
        lappend split [list $driver $net $times [expr {$first + $spread / 2.0}]]
    }
    set moved {}
    foreach entry $split {
        lassign $entry driver net times limit
        set name [string map {. _} [$driver getName]]_far$::env(ROUND)
        set clone [odb::dbInst_create $block [$driver getMaster] $name]
        lassign [$driver getLocation] x y
        $clone setLocation $x $y
        $clone setPlacementStatus PLACED
        [$clone findITerm A] connect [[$driver findITerm A] getNet]
        set output [odb::dbNet_create $block ${name}_clock]
        $output setSigType CLOCK
        [output_of_pin $clone] connect $output
        dict for {load time} $times {
            if {$time > $limit} {
                $load disconnect
                $load connect $output
                lappend moved {*}[nets_below [output_of [$load getInst]]]
            }
        }
    }
    puts "clock eco: [llength $split] tree buffers split for their far loads"
    return [list [llength $split] $moved]
}

proc output_of_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
}

# one pass of decisions, all taken on the arrivals measured before any change: leaf gates
# first, as a whole, then the leaves of the gates that stay
proc balance {} {
    lassign [leaf_nets] leaves mixed
    set all {}
    set means [dict create]
    dict for {net sinks} $leaves {
        set values [arrivals $sinks]
        lappend all {*}$values
        dict set means $net [mean $values]
    }
    set core_nets [dict create]
    foreach net [nets_below [[[ord::get_db_block] findBTerm clk_core] getNet]] {
        dict set core_nets $net 1
    }
    set groups {}
    set gated [dict create]
    foreach gate [leaf_gates] {
        set sinks [gate_sinks $gate]
        if {[llength $sinks] == 0 || ![dict exists $core_nets [[$gate findITerm CLK] getNet]]} {
            continue
        }
        lappend groups [list $gate CLK [mean [arrivals $sinks]] [nets_below [output_of $gate]]]
    }
    dict for {net value} $means {
        set driver [driver_of $net]
        if {$driver ne "NULL" && [regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
            lappend groups [list $driver A $value [list $net]]
        }
    }

    set target [mean $all]
    set mean_target $target

    set counts [dict create early 0 late 0 climbed 0 dropped 0 delayed 0 kept 0]
    lassign [split_far_loads] changed far_nets
    set moved_nets [dict create]
    foreach net $far_nets {
        dict set moved_nets $net 1
    }
    set gate_offsets {}
    foreach group $groups {
        lassign $group inst pin value below
        set offset [expr {$value - $target}]
        if {$pin eq "CLK"} {
            lappend gate_offsets $offset
        } elseif {[dict exists $moved_nets [lindex $below 0]]} {
            continue
        }
        if {abs($offset) > $::tolerance && [move $inst $pin $offset counts]} {
            incr changed
            foreach net $below {
                dict set moved_nets $net 1
            }
        }
    }

    set offsets {}
    dict for {net value} $means {
        lappend offsets [expr {$value - $target}]
    }
    puts [format "clock eco: %d leaves (%d with further tree cells left alone), mean %.1f ps, target %.1f ps, offsets %+.1f to %+.1f ps" \
        [dict size $leaves] $mixed $mean_target $target [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
    puts [format "clock eco: %d leaf gates, offsets %+.1f to %+.1f ps" [llength $gate_offsets] \
        [tcl::mathfunc::min {*}$gate_offsets] [tcl::mathfunc::max {*}$gate_offsets]]
    puts "clock eco: $counts"
    return $changed
}

# placement and routing of the changes, as in the timing rounds after it
proc place_and_route {cells nets} {
    set block [ord::get_db_block]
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
    puts "clock eco: [dict size $moved] cells new, resized or moved, $touched nets routed again"
    global_route -end_incremental
    detailed_route -output_drc $::reports/5_3_clock_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement
}

set output $env(STAGE_OUTPUT)
read_parasitics ${output}_$env(ROUND)_before.spef
report_branches $reports/5_3_clock_$env(ROUND)_before.txt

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
set changes [balance]
if {$changes > 0} {
    place_and_route $cells $nets
} else {
    global_route -end_incremental
    filler_placement $env(FILL_CELLS)
}
save_stage

set out [open $output.left w]
puts $out $changes
close $out
