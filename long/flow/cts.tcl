source flow/setup.tcl
source lp/flow/clock_branches.tcl
source flow/timing_report.tcl
source lp/flow/recover.tcl

set block [ord::get_db_block]
set reports $env(REPORTS)
# The tree picks each buffer's size by its load from these. The bank channel gates lie 100
# to 200 um from the root, and on LVT their registers arrived at up to 360 ps against the
# 350 ps target. So the tree builder's buffers and every BUFx12 added here (root, leaf
# trunks, branch delays, macro feeds) are SLVT, a trunk of release 2.0's kind, and the
# leaf buffers and leaf delays below the gates stay LVT.
set tree_buffers [lmap size {4 6f 8 12} {format BUFx%s_ASAP7_75t_SL $size}]
set clock_buffer BUFx12_ASAP7_75t_SL
set delay_buffer BUFx4_ASAP7_75t_L

# A leaf buffer takes the smallest size whose register clock slew at SS stays within 65 ps,
# some 47 ps at the typical corner against the 60 ps that sign-off allows. It is LVT
# because the tree builder hangs a gate as though its pair were some 20 ps faster than an
# RVT pair is.
set leaf_sizes [lmap size {4 6f 8 12} {format BUFx%s_ASAP7_75t_L $size}]
set leaf_slew 65.0
set tree_slew 60.0

proc center_of {inst} {
    set box [$inst getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# mean place of a list of pins, in um
proc middle_of {iterms} {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found pin_x pin_y
        set x [expr {$x + $pin_x}]
        set y [expr {$y + $pin_y}]
    }
    set count [llength $iterms]
    return [list [ord::dbu_to_microns [expr {round($x / $count)}]] [ord::dbu_to_microns [expr {round($y / $count)}]]]
}

# pins halved across their wider side until no group has more than size of them or
# spans more than span um, width and height added
proc split_by_place {iterms size span} {
    set places [lmap iterm $iterms {concat [list $iterm] [lrange [$iterm getAvgXY] 1 2]}]
    set xs [lmap place $places {lindex $place 1}]
    set ys [lmap place $places {lindex $place 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $iterms] == 1 || ([llength $iterms] <= $size && [ord::dbu_to_microns [expr {$width + $height}]] <= $span)} {
        return [list $iterms]
    }
    set index [expr {$width >= $height ? 1 : 2}]
    set sorted [lmap place [lsort -integer -index $index $places] {lindex $place 0}]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
        [split_by_place [lrange $sorted $half end] $size $span]]
}

# A buffer is taken out by hand, because remove_buffers given a name that it does not
# match strips every buffer, the tree's too.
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

proc add_buffer {args} {
    set sta_inst [insert_buffer -buffer_cell $::clock_buffer {*}$args]
    return [[ord::get_db_block] findInst [get_full_name $sta_inst]]
}

proc add_delay {args} {
    set sta_inst [insert_buffer -buffer_cell $::delay_buffer {*}$args]
    return [[ord::get_db_block] findInst [get_full_name $sta_inst]]
}

# mean late arrival at the registers of a branch, macros left out
proc branch_mean {branch} {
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

# one pass over the leaf gates: each hangs on the net of its branch, from its present one
# up to the branch root, at which its registers come nearest the ungated registers of
# the branch, and one still early gets a delay buffer in front
# A gate and its buffer take about a stage and a half more than a tree leaf, so a gate
# hangs one or two levels above the leaves that serve its branch.
proc tune_leaf_gates {} {
    set tolerance 10.0
    estimate_parasitics -placement
    set targets [dict create]
    set moved 0
    set delayed 0
    set offsets {}
    foreach gate [leaf_gates] {
        set branch [branch_of $gate]
        if {![dict exists $targets $branch]} {
            dict set targets $branch [ungated_mean $branch]
        }
        set target [dict get $targets $branch]
        set clock_pin [$gate findITerm CLK]
        set feed [$clock_pin getNet]
        set best $feed
        set offset [expr {[mean [arrivals [gate_sinks $gate]]] - $target}]
        set net $feed
        while {$offset > $tolerance} {
            set upper [driver_of $net]
            if {$upper eq "NULL" || ![is_tree_cell $upper]} {
                break
            }
            set net [[$upper findITerm A] getNet]
            $clock_pin disconnect
            $clock_pin connect $net
            estimate_parasitics -placement
            set higher [expr {[mean [arrivals [gate_sinks $gate]]] - $target}]
            if {abs($higher) >= abs($offset)} {
                if {$higher < -$tolerance} {
                    # one level up and a delay buffer in front, as for the macros
                    set buffer [add_delay -load_pins [get_pins [pin_name $clock_pin]] \
                        -location [center_of $gate] -buffer_name leaf_delay -net_name leaf_delay]
                    estimate_parasitics -placement
                    set both [expr {[mean [arrivals [gate_sinks $gate]]] - $target}]
                    if {abs($both) < abs($offset)} {
                        set best [$clock_pin getNet]
                        set offset $both
                        incr delayed
                    } else {
                        drop_buffer $buffer
                        estimate_parasitics -placement
                    }
                }
                break
            }
            set best $net
            set offset $higher
        }
        if {[$clock_pin getNet] ne $best} {
            $clock_pin disconnect
            $clock_pin connect $best
            estimate_parasitics -placement
        }
        if {$best ne $feed} {
            incr moved
        }
        if {$offset < -$tolerance} {
            set buffer [add_delay -load_pins [get_pins [pin_name $clock_pin]] \
                -location [center_of $gate] -buffer_name leaf_delay -net_name leaf_delay]
            estimate_parasitics -placement
            set later [expr {[mean [arrivals [gate_sinks $gate]]] - $target}]
            if {abs($later) < abs($offset)} {
                set offset $later
                incr delayed
            } else {
                drop_buffer $buffer
                estimate_parasitics -placement
            }
        }
        lappend offsets $offset
    }

    # tree buffers that took gates on grow with their load
    set grown 0
    set drivers [dict create]
    foreach gate [leaf_gates] {
        set driver [driver_of [[$gate findITerm CLK] getNet]]
        if {$driver ne "NULL" && [is_tree_cell $driver]} {
            dict set drivers [$driver getName] $driver
        }
    }
    dict for {name driver} $drivers {
        set master [[$driver getMaster] getName]
        set sizes [lrange $::tree_buffers [expr {max(0, [lsearch $::tree_buffers $master])}] end]
        foreach size $sizes {
            if {$size ne [[$driver getMaster] getName]} {
                replace_cell [get_cells $name] $size
                estimate_parasitics -placement
            }
            set slews [lmap load [[output_of $driver] getITerms] {
                expr {[$load isOutputSignal] ? 0.0 : [get_property [get_pins [pin_name $load]] slew_max_rise]}}]
            if {[tcl::mathfunc::max {*}$slews] <= $::tree_slew} {
                break
            }
        }
        if {[[$driver getMaster] getName] ne $master} {
            incr grown
        }
    }

    if {[llength $offsets] > 0} {
        puts [format "cts: %d tree buffers sized up for their gates" $grown]
        puts [format "cts: leaf gates %d hung higher, %d delayed, offsets %+.1f to %+.1f ps" $moved $delayed \
            [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
    }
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
        # The leaf gates of the free-running branch go below its buffer with its registers.
        set port [$block findBTerm clk_core]
        set pin_box [$port getBBox]
        set pin_x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
        set core_bottom [ord::dbu_to_microns [[$block getCoreArea] yMin]]
        set root [add_buffer -net [get_nets [[$port getNet] getName]] -location [list $pin_x $core_bottom] \
            -buffer_name clk_core_root -net_name clk_core_root]
        set root_net [output_of $root]

        set free_pins {}
        foreach iterm [$root_net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isOutputSignal] && !([is_gate $inst] && ![is_leaf_gate $inst])} {
                lappend free_pins [pin_name $iterm]
            }
        }
        set free [add_buffer -load_pins [get_pins $free_pins] -location [list $pin_x [expr {$core_bottom + 0.27}]] \
            -buffer_name clk_core_free -net_name clk_core_free]

        # leaf gates and their buffers
        # A leaf gate's registers lie along the bits they feed, a coefficient word's over
        # some 60 um, and an engine gate has up to 92 of them, which no gate cell drives
        # within the clock slew limit. So each leaf gate keeps the size and threshold that
        # the RTL gave it, moves to the middle of its registers and drives one buffer in
        # the middle of each group of at most 20 of them, split by place. Gates and
        # buffers are kept from the tree builder, which would size a gate up like one of
        # its own buffers (ICGx8DC SLVT was seen) and hang the pair as a plain sink. A group
        # also spans at most 70 um, width and height added: an engine's lane registers lie
        # across 170 um, and one BUFx12 there gave 72 ps of slew at the typical corner.
        # Leaf buffers go in at the largest size and are sized down to their branch after the
        # tree. The tree builder hangs a gate by the delay behind it, and with BUFx4 leaves the
        # 128 registers of a bank channel gate ended the banks branch 32 ps later.
        set leaf_gates [leaf_gates]
        set leaf_buffers {}
        foreach gate $leaf_gates {
            set sinks [gate_sinks $gate]
            lassign [middle_of $sinks] x y
            $gate setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
            set names [list [$gate getName]]
            set groups [split_by_place $sinks 20 70.0]
            foreach group $groups {
                set sta_inst [insert_buffer -buffer_cell [lindex $leaf_sizes end] \
                    -load_pins [get_pins [lmap sink $group {pin_name $sink}]] -location [middle_of $group] \
                    -buffer_name leaf_clock -net_name leaf_clock]
                lappend leaf_buffers [list [$block findInst [get_full_name $sta_inst]] $gate]
                lappend names [get_full_name $sta_inst]
            }
            if {[llength $groups] > 1} {
                set sta_inst [insert_buffer -buffer_cell $clock_buffer -net [get_nets [[output_of $gate] getName]] \
                    -location [list $x $y] -buffer_name leaf_trunk -net_name leaf_trunk]
                lappend names [get_full_name $sta_inst]
            }
            set_dont_touch [get_cells $names]
        }
        puts "cts: [llength $leaf_gates] leaf gates with [llength $leaf_buffers] buffers"

        # one tree below each branch root
        set roots [dict create free [output_of $free]]
        foreach gate $regional_gates {
            dict set roots $gate [output_of [regional_gate $gate]]
        }
        foreach clock {clk_axi clk_cmd} {
            dict set roots $clock [[$block findBTerm $clock] getNet]
        }
        set tree_nets [lmap net [dict values $roots] {$net getName}]

        set_propagated_clock [all_clocks]
        clock_tree_synthesis -root_buf $clock_buffer -buf_list $tree_buffers -clk_nets [get_nets $tree_nets] \
            {*}$env(CTS_OPTIONS)

        # A branch of a few registers can be left with no buffer, which the sign-off
        # command fails as a clock without a tree.
        dict for {branch net} $roots {
            if {[llength [lindex [tree_sinks $net] 0]] > 0 && [llength [tree_loads $net]] == 0} {
                add_buffer -net [get_nets [$net getName]] -buffer_name ${branch}_tree -net_name ${branch}_tree
                puts "cts: $branch had no tree, one buffer added"
            }
        }

        # leaf buffers sized by their registers' clock slew and arrival
        # Of the sizes that keep the slew, each buffer takes the one that brings its registers
        # nearest the ungated registers of its branch, which evens out the groups of one gate
        # that lie nearer to it and farther away.
        # The gates and buffers are free again for the tuning below, and for repair after.
        foreach gate $leaf_gates {
            unset_dont_touch [get_cells [$gate getName]]
        }
        estimate_parasitics -placement
        set targets [dict create]
        set resized 0
        foreach entry $leaf_buffers {
            lassign $entry buffer gate
            set branch [branch_of $gate]
            if {![dict exists $targets $branch]} {
                dict set targets $branch [ungated_mean $branch]
            }
            set name [$buffer getName]
            unset_dont_touch [get_cells $name]
            set best [lindex $leaf_sizes end]
            set best_error 1e30
            foreach size $leaf_sizes {
                replace_cell [get_cells $name] $size
                estimate_parasitics -placement
                set sinks [lindex [tree_sinks [output_of $buffer]] 0]
                set slews [lmap sink $sinks {get_property [get_pins [pin_name $sink]] slew_max_rise}]
                if {[tcl::mathfunc::max {*}$slews] > $leaf_slew} {
                    continue
                }
                set error [expr {abs([mean [arrivals $sinks]] - [dict get $targets $branch])}]
                if {$error < $best_error} {
                    set best $size
                    set best_error $error
                }
            }
            replace_cell [get_cells $name] $best
            if {$best ne [lindex $leaf_sizes end]} {
                incr resized
            }
        }
        estimate_parasitics -placement
        puts "cts: $resized leaf buffers sized down"

        for {set pass 0} {$pass < 2} {incr pass} {
            tune_leaf_gates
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
            } elseif {[regexp {^(u_cg_[a-z0-9_]+)\.} $source -> gate]} {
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
        # 10 ps, about half a buffer, of the latest branch. clk_axi is held to the same
        # mean, because clk_axi and clk_core paths are timed as they stand. clk_cmd meets
        # the others only in bounded crossings and keeps its own short tree.
        estimate_parasitics -placement
        set first_means [dict create]
        foreach branch [dict keys $roots] {
            dict set first_means $branch [branch_mean $branch]
        }
        set target [tcl::mathfunc::max {*}[dict values [dict remove $first_means clk_cmd]]]
        set means $first_means
        foreach branch [dict keys [dict remove $roots clk_cmd]] {
            for {set count 0} {$count < 8 && $target - [dict get $means $branch] > 10.0} {incr count} {
                set net [dict get $roots $branch]
                set driver [driver_of $net]
                if {$driver eq "NULL"} {
                    set driver [[lindex [tree_loads $net] 0] getInst]
                }
                set buffer [add_buffer -net [get_nets [$net getName]] -location [center_of $driver] \
                    -buffer_name ${branch}_delay -net_name ${branch}_delay]
                estimate_parasitics -placement
                set before [dict get $means $branch]
                set after [branch_mean $branch]
                puts [format "cts: %s %.1f ps early, one buffer adds %.1f ps" $branch [expr {$target - $before}] \
                    [expr {$after - $before}]]
                if {$after - $target > $target - $before} {
                    drop_buffer $buffer
                    estimate_parasitics -placement
                    puts "cts: $branch keeps its mean, one buffer more overshoots"
                    break
                }
                dict set means $branch $after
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

        repair_design
        repair_timing -setup -setup_margin $env(SETUP_MARGIN)

        # power recovery before hold repair, whose buffers it would slow
        # No setup repair follows, because it sizes all cells together and takes the swaps
        # back.
        estimate_parasitics -placement
        report_thresholds $reports/4_2_thresholds_before.txt
        swap_thresholds $env(SETUP_MARGIN)
        estimate_parasitics -placement
        repair_design -slew_margin 10

        # scan_en tree
        # The constraints hold scan_en by case analysis, so repair sees no slew on its tree while
        # sign-off's electrical check does (an INVx1 drove twelve inverters at 359 ps against
        # 320). The tree is repaired once more with the port free.
        unset_case_analysis [get_ports scan_en]
        repair_design -slew_margin 10
        set_case_analysis 0 [get_ports scan_en]

        repair_timing -hold -hold_margin $env(HOLD_MARGIN)
        detailed_placement
        check_placement
        estimate_parasitics -placement
        report_thresholds $reports/4_2_thresholds.txt
        report_branches $reports/4_2_repair_clocks.txt
        report_stage_timing 4_2_repair
    }
}

save_stage
