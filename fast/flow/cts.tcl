source flow/setup.tcl
source flow/clock_branches.tcl
source flow/timing_report.tcl

set block [ord::get_db_block]
set reports $env(REPORTS)
# SLVT tree buffers take about a fifth off the insertion delay that the port arcs count
set clock_buffer BUFx12_ASAP7_75t_SL

# mean arrival aimed at on the east branch, in ps, under the 230 ps target with room for
# the derates and extraction
set east_aim 232.0

proc center_of {inst} {
    set box [$inst getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc add_buffer {args} {
    set sta_inst [insert_buffer -buffer_cell $::clock_buffer {*}$args]
    return [[ord::get_db_block] findInst [get_full_name $sta_inst]]
}

# mean late arrival at the registers of a branch, macros left out
proc branch_mean {branch} {
    if {$branch eq "east"} {
        return [mean [arrivals [lindex [tree_sinks $::east_net] 0]]]
    }
    if {$branch in {clk_axi clk_cmd}} {
        return [mean [arrivals [lindex [tree_sinks [[[ord::get_db_block] findBTerm $branch] getNet]] 0]]]
    }
    set sinks {}
    foreach sink [dict get [core_branches] $branch] {
        if {![[[$sink getInst] getMaster] isBlock]} {
            lappend sinks $sink
        }
    }
    return [mean [arrivals $sinks]]
}

# one pass over the macro clock feeds: a feed one level up where a macro is late,
# one more buffer in front where it is early, or both where the level up overshoots
# A macro aims at 6 ps ahead of its registers and is left alone within 8 ps of that.
# Clocked a little early, it gains hold at its inputs, which need 50 ps, and its read
# paths keep plenty of setup slack.
proc tune_macros {} {
    set aim -6.0
    set stage_delay 22.0
    set tuned {}
    foreach macro $::macros {
        lassign $macro iterm branch input location
        estimate_parasitics -placement
        set target [branch_mean $branch]
        set offset [expr {[lindex [arrivals [list $iterm]] 0] - $target}]
        set delay_in_front 0
        if {$offset > $aim + 8.0} {
            set feed [$input getNet]
            set upper [driver_of $feed]
            if {$upper ne "NULL" && [is_tree_cell $upper]} {
                $input disconnect
                $input connect [[$upper findITerm A] getNet]
                estimate_parasitics -placement
                set climbed [expr {[lindex [arrivals [list $iterm]] 0] - $target}]
                if {abs($climbed - $aim) <= abs($offset - $aim)} {
                    set offset $climbed
                } elseif {abs($climbed + $stage_delay - $aim) < abs($offset - $aim)} {
                    set delay_in_front 1
                } else {
                    $input disconnect
                    $input connect $feed
                }
            }
        } elseif {$offset < $aim - 8.0} {
            set delay_in_front 1
        }
        if {$delay_in_front} {
            add_buffer -load_pins [get_pins [pin_name $input]] -location $location \
                -buffer_name macro_clock -net_name macro_clock
            set input [[driver_of [$input getNet]] findITerm A]
            estimate_parasitics -placement
            set offset [expr {[lindex [arrivals [list $iterm]] 0] - $target}]
        }
        lappend tuned [list $iterm $branch $input $location]
        puts [format "cts: %s %+.1f ps from its registers" [pin_name $iterm] $offset]
    }
    set ::macros $tuned
}

switch $env(STEP) {
    tree {
        # macro clock pins wait off the tree
        # The SRAM clock pins are left out while the tree is built and hung on the register
        # tree after, so that no macro tree of their own clocks them ahead of their registers.
        set macro_clocks {}
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock]} {
                continue
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [[$iterm getMTerm] getName] ni {clk wclk rclk}} {
                    continue
                }
                set driver [driver_of $net]
                set source [expr {$driver eq "NULL" ? [[lindex [$net getBTerms] 0] getName] : [$driver getName]}]
                lappend macro_clocks [list $iterm $source]
                $iterm disconnect
            }
        }
        puts "cts: [llength $macro_clocks] macro clock pins held off the tree"

        # root buffer at the clock pin, driving the regional gates and the free-running branch
        set port [$block findBTerm clk_core]
        set pin_box [$port getBBox]
        set pin_x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
        set core_bottom [ord::dbu_to_microns [[$block getCoreArea] yMin]]
        set root [add_buffer -net [get_nets [[$port getNet] getName]] -location [list $pin_x $core_bottom] \
            -buffer_name clk_core_root -net_name clk_core_root]
        set root_net [output_of $root]

        # short free-running branch for the mixer and DAC registers
        # The DAC's clock-to-output arc counts the insertion delay, so these registers get a
        # branch of their own from the root, held early instead of balanced to the others.
        set east_pins {}
        foreach iterm [$root_net getITerms] {
            if {![$iterm isOutputSignal] && [string match u_mix.* [[$iterm getInst] getName]]} {
                lappend east_pins [pin_name $iterm]
            }
        }
        if {[llength $east_pins] == 0} {
            error "cts: no mixer or DAC register on the free-running root"
        }
        set east [add_buffer -load_pins [get_pins $east_pins] -location [list $pin_x [expr {$core_bottom + 0.54}]] \
            -buffer_name clk_core_east -net_name clk_core_east]

        set free_pins {}
        foreach iterm [$root_net getITerms] {
            if {![$iterm isOutputSignal] && ![is_gate [$iterm getInst]] && [$iterm getInst] ne $east} {
                lappend free_pins [pin_name $iterm]
            }
        }
        set free [add_buffer -load_pins [get_pins $free_pins] -location [list $pin_x [expr {$core_bottom + 0.27}]] \
            -buffer_name clk_core_free -net_name clk_core_free]

        # one tree below each branch root
        set east_net [output_of $east]
        set roots [dict create free [output_of $free] east $east_net]
        foreach gate $regional_gates {
            dict set roots $gate [output_of [$block findInst $gate.u_icg]]
        }
        foreach clock {clk_axi clk_cmd} {
            dict set roots $clock [[$block findBTerm $clock] getNet]
        }
        set tree_nets [lmap net [dict values $roots] {$net getName}]
        set_propagated_clock [all_clocks]
        clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer -clk_nets [get_nets $tree_nets] \
            {*}$env(CTS_OPTIONS)

        # A branch of a few registers can be left with no buffer, which the sign-off
        # command fails as a clock without a tree.
        dict for {branch net} $roots {
            if {[llength [lindex [tree_sinks $net] 0]] > 0 && [llength [tree_loads $net]] == 0} {
                add_buffer -net [get_nets [$net getName]] -buffer_name ${branch}_tree -net_name ${branch}_tree
                puts "cts: $branch had no tree, one buffer added"
            }
        }

        # macros join the register tree
        # Each macro gets a leaf buffer of its own beside the nearest register leaf of its
        # branch, because its clock pin loads as much as 40 register pins. The buffer is
        # fed from the net above that leaf, or from a higher one where the wire to a far
        # macro would clock it late, and one more buffer goes in front where it is early.
        # Every macro moves the others a little, so the feeds are tuned over all of them
        # more than once.
        set macros {}
        foreach entry $macro_clocks {
            lassign $entry iterm source
            if {[dict exists $roots $source]} {
                set branch $source
            } elseif {[regexp {^(u_cg_\w+)\.u_icg$} $source -> gate]} {
                set branch $gate
            } else {
                set branch free
            }
            set branch_root [dict get $roots $branch]
            lassign [$iterm getAvgXY] found macro_x macro_y
            set nearest NULL
            set distance 1e30
            set nets [list $branch_root]
            while {[llength $nets] > 0} {
                set net [lindex $nets 0]
                set nets [lrange $nets 1 end]
                foreach load [tree_loads $net] {
                    set output [output_of [$load getInst]]
                    lappend nets $output
                    if {[llength [tree_loads $output]] > 0 || [llength [lindex [tree_sinks $output] 0]] == 0} {
                        continue
                    }
                    lassign [$load getAvgXY] found x y
                    set gap [expr {abs($x - $macro_x) + abs($y - $macro_y)}]
                    if {$gap < $distance} {
                        set distance $gap
                        set nearest $load
                    }
                }
            }
            if {$nearest eq "NULL"} {
                $iterm connect $branch_root
                continue
            }
            $iterm connect [$nearest getNet]
            set location [center_of [$nearest getInst]]
            set buffer [add_buffer -load_pins [get_pins [pin_name $iterm]] -location $location \
                -buffer_name macro_clock -net_name macro_clock]
            lappend macros [list $iterm $branch [$buffer findITerm A] $location]
            puts [format "cts: %s on %s, %.1f um from its leaf" [pin_name $iterm] $branch [ord::dbu_to_microns $distance]]
        }

        for {set pass 0} {$pass < 3} {incr pass} {
            tune_macros
        }

        # branch balance
        # Each gated branch passes its gate, and each clock has a tree of its own size,
        # so an early branch gets buffers at its root until its mean arrival is within
        # 14 ps, some two thirds of an SLVT buffer, of the latest branch. clk_axi is held to the same
        # mean, because clk_axi and clk_core paths are timed as they stand. clk_cmd meets
        # the others only in bounded crossings and keeps its own short tree, and the east
        # branch aims at its own mean below the 230 ps that the DAC arc allows.
        estimate_parasitics -placement
        set first_means [dict create]
        foreach branch [dict keys $roots] {
            dict set first_means $branch [branch_mean $branch]
        }
        set balanced [dict filter $first_means script {branch value} {expr {$branch ni {east clk_cmd}}}]
        set target [tcl::mathfunc::max {*}[dict values $balanced]]
        set aims [dict create east $east_aim clk_cmd 0.0]
        set means $first_means
        foreach branch [dict keys $roots] {
            set aim [expr {[dict exists $aims $branch] ? [dict get $aims $branch] : $target}]
            for {set count 0} {$count < 8 && $aim - [dict get $means $branch] > 14.0} {incr count} {
                set net [dict get $roots $branch]
                set driver [driver_of $net]
                if {$driver eq "NULL"} {
                    set driver [[lindex [tree_loads $net] 0] getInst]
                }
                add_buffer -net [get_nets [$net getName]] -location [center_of $driver] \
                    -buffer_name ${branch}_delay -net_name ${branch}_delay
                estimate_parasitics -placement
                set before [dict get $means $branch]
                dict set means $branch [branch_mean $branch]
                puts [format "cts: %s %.1f ps early, one buffer adds %.1f ps" $branch [expr {$aim - $before}] \
                    [expr {[dict get $means $branch] - $before}]]
            }
        }
        tune_macros

        set out [open $reports/4_1_cts_balance.txt w]
        puts $out [format "%-16s %8s %8s" branch before after]
        dict for {branch value} $means {
            puts $out [format "%-16s %8.1f %8.1f" $branch [dict get $first_means $branch] $value]
        }
        close $out

        detailed_placement
        check_placement
        estimate_parasitics -placement
        report_cts -out_file $reports/4_1_cts_tree.txt
        report_branches $reports/4_1_cts_clocks.txt
    }

    repair {
        # The constraints are read again once the wires are estimated, so that the port
        # delays count from the mean arrival of the tree as built.
        estimate_parasitics -placement
        read_sdc $env(SDC)

        # DAC port paths
        # The hand-off arc from clk_core to each DAC pin counts the insertion delay, and the
        # port budget leaves it 408 ps, which the constraints cannot show because the output
        # delay counts from the mean arrival. So every cell from the DAC register to the pin
        # takes the SLVT threshold and is kept from repair. Other loads on the way, such as
        # the next scan flop, go behind a buffer of their own, where hold repair can pad them.
        set steps {}
        foreach port [get_ports dac_*] {
            set net [[$block findBTerm [get_full_name $port]] getNet]
            set next ""
            while {$net ne "NULL"} {
                set driver [driver_of $net]
                if {$driver eq "NULL"} {
                    break
                }
                lappend steps [list $net $next $driver]
                set input [$driver findITerm A]
                if {[$driver findITerm CLK] ne "NULL" || $input eq "NULL"} {
                    break
                }
                set next $driver
                set net [$input getNet]
            }
        }
        foreach step $steps {
            lassign $step net next driver
            set others {}
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal] && $next ne "" && [$iterm getInst] ne $next} {
                    lappend others [pin_name $iterm]
                }
            }
            if {[llength $others] > 0} {
                insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $others] \
                    -buffer_name dac_fanout -net_name dac_fanout
            }
        }
        set swapped 0
        foreach step $steps {
            lassign $step net next driver
            set master [[$driver getMaster] getName]
            regsub {_75t_[RL]$} $master _75t_SL fast_master
            if {$fast_master ne $master} {
                replace_cell [get_cells [$driver getName]] $fast_master
                incr swapped
            }
            set_dont_touch [get_cells [$driver getName]]
            set_dont_touch [get_nets [$net getName]]
        }
        puts "cts: $swapped cells on the DAC port paths take SLVT"

        # timebase_sync input path
        # The input arc of the hand-off view is judged as launched from a far side clocked at the
        # block's latest insertion, and the port register's leaf is one of the earliest, so the
        # cells from the pin to the register take the SLVT threshold too.
        set sync_path [find_timing_paths -from [get_ports timebase_sync] \
            -to [get_pins {u_timebase.sync_sampled$_SDFF_PP0_/D}] -path_delay max]
        if {[llength $sync_path] == 0} {
            error "cts: no timed path from timebase_sync to its port register"
        }
        set swapped 0
        foreach point [get_property $sync_path points] {
            set iterm [$block findITerm [get_full_name [get_property $point pin]]]
            if {$iterm eq "NULL"} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            regsub {_75t_[RL]$} $master _75t_SL fast_master
            if {$fast_master ne $master} {
                replace_cell [get_cells [$inst getName]] $fast_master
                incr swapped
            }
        }
        puts "cts: $swapped cells on the timebase_sync input path take SLVT"

        repair_design
        repair_timing -setup -setup_margin $env(SETUP_MARGIN)
        repair_timing -hold -hold_margin $env(HOLD_MARGIN)
        detailed_placement
        check_placement
        estimate_parasitics -placement
        report_branches $reports/4_2_repair_clocks.txt
        report_stage_timing 4_2_repair
    }
}

save_stage
