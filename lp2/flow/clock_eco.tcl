source flow/setup.tcl
source flow/timing_report.tcl
source lp/flow/clock_branches.tcl

set block [ord::get_db_block]
set reports $env(REPORTS)
set rules $env(PLATFORM_DIR)/rcx_patterns.rules
set_routing_layers -signal M2-M7 -clock M4-M7

# The tree is built on placement estimates, which miss the routed clock wires by up to 38 ps. So
# every leaf of clk_core is brought inside a window of late arrivals here, judged by its earliest
# and its latest sink on the extracted wires, and the router then takes only the nets that changed.
# The finest step is a threshold swap of the leaf buffer, which keeps its footprint and wires: SLVT
# takes 5 to 8 ps off an LVT leaf and RVT adds 8 to 15 ps, both timed exactly on the extracted
# wires. A larger move puts an LVT BUFx2 in front of the leaf buffer (19 to 30 ps, 25 on average),
# or hangs a late leaf one level up.
set half_window 10.5
set tolerance 5.0
set split_spread 12.0
set stage_delay 25.0
set delay_buffer BUFx2_ASAP7_75t_L

# The macro clock pins are brought back to the tree's aim of 6 ps ahead of the registers of their
# branch, but no later than their inputs' FF hold allows with 10 ps left, and no leaf that launches
# into a macro input may come earlier than that input's FF hold allows.
set macro_hold_margin 10.0
set macro_aim -6.0

# A release may let a leaf come earlier than its macro inputs' FF hold allows by up to
# leaf_hold_debt ps, set ahead of this script, which the timing rounds after this stage then repair
# on the data path.
if {![info exists leaf_hold_debt]} {
    set leaf_hold_debt 0.0
}

# Each climb is judged on the arrivals before any change, as though the leaf climbed alone. A
# release may set climbs_per_net ahead of this script to let at most that many leaves climb onto
# one net in a round, so that leaves of one trunk do not all climb onto a gate that cannot drive
# them.
if {![info exists climbs_per_net]} {
    set climbs_per_net Inf
}

# A release may set climb_reach ahead of this script to let a leaf climb only onto a net that
# already has a pin within that many um of the leaf buffer. The climb is judged on the leaf's own
# arrivals, and the wire that it adds to the net delays every other load there.
if {![info exists climb_reach]} {
    set climb_reach Inf
}

# A release may set tree_sizing to 1 ahead of this script to size up, at the start of each round,
# the tree buffers above the latest sinks of clk_core (tree_sizes).
if {![info exists tree_sizing]} {
    set tree_sizing 0
}
set tree_drives {BUFx4 BUFx6f BUFx8 BUFx12 BUFx16f}
set tree_size_steps 12

# A release may set window_free_first to 1 ahead of this script to place the window where it leaves
# the fewest leaves of the free-running branch outside, and among those places the fewest of all.
# The free-running leaves run in idle, and a threshold swap to SLVT that brings one into the window
# costs idle power, where a gated leaf is moved at no idle cost.
if {![info exists window_free_first]} {
    set window_free_first 0
}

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

proc base_name {master} {
    regsub {_ASAP7_75t_(R|L|SL)$} $master {} base
    return $base
}

proc flavour {master} {
    regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt
    return $vt
}

# A leaf whose registers are all early sinks, which a release names by sourcing its list before
# this script (lp3/flow/early_sinks.tcl), is clocked ahead of its branch on purpose and is left
# as it is.
proc early_leaf {sinks} {
    if {[info commands is_early_sink] eq ""} {
        return 0
    }
    foreach iterm $sinks {
        if {![is_early_sink [[$iterm getInst] getName]]} {
            return 0
        }
    }
    return 1
}

# leaf nets of clk_core below the regional and leaf gates: nets that drive register clock pins and
# no further tree cell or gate, each with its sinks and the branch that it belongs to
proc leaf_nets {} {
    set leaves [dict create]
    set block [ord::get_db_block]
    set nets [list [list [[$block findBTerm clk_core] getNet] free]]
    while {[llength $nets] > 0} {
        lassign [lindex $nets 0] net branch
        set nets [lrange $nets 1 end]
        dict set ::branch_of $net $branch
        set sinks {}
        set inner 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_tree_cell $inst]} {
                lappend nets [list [output_of $inst] $branch]
                incr inner
            } elseif {[is_gate $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
                set name [lindex [split [$inst getName] .] 0]
                lappend nets [list [output_of $inst] [expr {$name in $::regional_gates ? $name : $branch}]]
                incr inner
            } elseif {![is_gate $inst]} {
                lappend sinks $iterm
            }
        }
        if {[llength $sinks] > 0 && $inner == 0 && ![early_leaf $sinks]} {
            dict set leaves $net [list $sinks $branch]
        }
    }
    return $leaves
}

proc is_macro_leaf {sinks} {
    foreach iterm $sinks {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            return 1
        }
    }
    return 0
}

# how far each leaf that launches into a macro input may come earlier, from the FF hold of those
# inputs
proc macro_allowances {} {
    set allowances [dict create]
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ne "CLOCK"} {
                    lappend pins [get_pins [pin_name $iterm]]
                }
            }
        }
    }
    set ::macro_room [dict create]
    foreach path [find_timing_paths -path_delay min -corner fast -to $pins -group_path_count 100000 \
            -endpoint_path_count 20 -unique_paths_to_endpoint] {
        set start [get_property $path startpoint]
        set slack [get_property $path slack]
        set macro [file dirname [get_full_name [get_property $path endpoint]]]
        set room [expr {$slack - $::macro_hold_margin}]
        if {![dict exists $::macro_room $macro] || $room < [dict get $::macro_room $macro]} {
            dict set ::macro_room $macro $room
        }
        set inst [[ord::get_db_block] findInst [file dirname [get_full_name $start]]]
        if {$inst eq "NULL"} {
            continue
        }
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
            continue
        }
        set net [$clock getNet]
        set room [expr {$slack - $::macro_hold_margin}]
        if {![dict exists $allowances $net] || $room < [dict get $allowances $net]} {
            dict set allowances $net $room
        }
    }
    return $allowances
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

proc output_of_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
}

# A tree buffer whose loads lie far apart reaches the far ones late, through the wire to all of
# them. Those that come more than half the spread after the first get a buffer of their own
# beside it, fed from the same net.
proc split_far_loads {} {
    set block [ord::get_db_block]
    set split {}
    foreach net [nets_below [[$block findBTerm clk_core] getNet]] {
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]] || \
                [string match macro_clock* [$driver getName]]} {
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
        dict incr ::added [branch_of_net $net] 1
    }
    puts "clock eco: [llength $split] tree buffers split for their far loads"
    return [list [llength $split] $moved]
}

proc branch_of_net {net} {
    if {[dict exists $::branch_of $net]} {
        return [dict get $::branch_of $net]
    }
    return free
}

# arrival of a leaf's sinks with its buffer swapped to another threshold, on the same wires
proc swapped_range {driver sinks vt} {
    set master [[$driver getMaster] getName]
    set other [base_name $master]_ASAP7_75t_$vt
    if {[get_lib_cells -quiet $other] eq ""} {
        return {}
    }
    replace_cell [get_cells [$driver getName]] [get_lib_cells $other]
    set values [arrivals $sinks]
    replace_cell [get_cells [$driver getName]] [get_lib_cells $master]
    return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

proc swap {driver vt} {
    set master [[$driver getMaster] getName]
    replace_cell [get_cells [$driver getName]] [get_lib_cells [base_name $master]_ASAP7_75t_$vt]
}

# The move of one leaf, chosen so that its earliest and latest sinks fall inside the window by at
# least the tolerance where any move allows it. The candidates are every threshold of the leaf
# buffer, alone or behind a delay buffer, and for a late leaf the removal of a delay buffer in
# front or a hang one level up.
proc balance_leaf {net sinks low high allowance room} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB|ICG)} [[$driver getMaster] getName]]} {
        return none
    }
    set pin [expr {[is_gate $driver] ? "CLK" : "A"}]
    set values [arrivals $sinks]
    set first [tcl::mathfunc::min {*}$values]
    set last [tcl::mathfunc::max {*}$values]
    if {$first >= $low && $last <= $high} {
        return none
    }
    set input [$driver findITerm $pin]
    set upper [driver_of [$input getNet]]

    # candidates: name, earliest, latest, cells added
    set master [[$driver getMaster] getName]
    set vt [flavour $master]
    set candidates [list [list stay $first $last 0]]
    foreach other {R L SL} {
        if {$other eq $vt} {
            continue
        }
        set range [swapped_range $driver $sinks $other]
        if {[llength $range] == 0} {
            continue
        }
        lassign $range swapped_first swapped_last
        lappend candidates [list swap_$other $swapped_first $swapped_last 0]
        if {$first < $low} {
            lappend candidates [list delay_$other [expr {$swapped_first + $::stage_delay}] \
                [expr {$swapped_last + $::stage_delay}] 1]
        }
    }
    if {$first < $low} {
        lappend candidates [list delay_$vt [expr {$first + $::stage_delay}] [expr {$last + $::stage_delay}] 1]
        if {$first + $::stage_delay < $low} {
            lappend candidates [list delay2_$vt [expr {$first + 2 * $::stage_delay}] \
                [expr {$last + 2 * $::stage_delay}] 2]
        }
    }
    if {$last > $high && $upper ne "NULL" && [string match clock_eco* [$upper getName]]} {
        lappend candidates [list drop [expr {$first - $::stage_delay}] [expr {$last - $::stage_delay}] -1]
    } elseif {$last > $high && $upper ne "NULL" && [is_tree_cell $upper] && \
            [climbs_onto [[$upper findITerm A] getNet]] < $::climbs_per_net && \
            [reach_of $driver [[$upper findITerm A] getNet]] <= $::climb_reach} {
        set gain [expr {[late $input] - [late [$upper findITerm A]]}]
        lappend candidates [list climb [expr {$first - $gain}] [expr {$last - $gain}] 0]
    }

    # the candidate that leaves the least outside the window, then the fewest cells, then the
    # nearest the middle
    set middle [expr {($low + $high) / 2.0}]
    set best {}
    set best_score {}
    foreach candidate $candidates {
        lassign $candidate name early late cells
        if {$early < $first - $allowance || $late > $last + $room} {
            continue
        }
        set outside [expr {max(0.0, $low + $::tolerance - $early) + max(0.0, $late - $high + $::tolerance)}]
        set score [list [format %.1f $outside] [expr {max(0, $cells)}] [expr {abs(($early + $late) / 2.0 - $middle)}]]
        if {$best eq "" || [lindex $score 0] < [lindex $best_score 0] || \
                ([lindex $score 0] == [lindex $best_score 0] && [lindex $score 1] < [lindex $best_score 1]) || \
                ([lindex $score 0] == [lindex $best_score 0] && [lindex $score 1] == [lindex $best_score 1] && \
                 [lindex $score 2] < [lindex $best_score 2])} {
            set best $candidate
            set best_score $score
        }
    }
    if {$best eq "" } {
        return refused
    }
    set name [lindex $best 0]
    switch -glob $name {
        stay {
            return none
        }
        swap_* {
            swap $driver [string range $name 5 end]
        }
        delay2_* {
            swap $driver [string range $name 7 end]
            add_delay $driver $pin
            add_delay $driver $pin
        }
        delay_* {
            swap $driver [string range $name 6 end]
            add_delay $driver $pin
        }
        drop {
            drop_buffer $upper
        }
        climb {
            set feed [[$upper findITerm A] getNet]
            dict incr ::climbs [$feed getName]
            $input disconnect
            $input connect $feed
        }
    }
    return $name
}

# distance in um from a leaf buffer to the nearest cell with a pin on a net
proc reach_of {inst net} {
    lassign [$inst getLocation] x y
    set nearest Inf
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] px py
        set nearest [expr {min($nearest, abs($px - $x) + abs($py - $y))}]
    }
    return [expr {$nearest eq "Inf" ? Inf : [ord::dbu_to_microns $nearest]}]
}

# leaves that climbed onto a net in this round
proc climbs_onto {net} {
    set name [$net getName]
    return [expr {[dict exists $::climbs $name] ? [dict get $::climbs $name] : 0}]
}

# A late sink that no leaf move brings back often hangs below a tree buffer too weak for its wire,
# or below one whose input the net above reaches slowly. Each buffer of the tree above the latest
# sink of clk_core is tried at the larger drives of its threshold, timed exactly on the extracted
# wires, and the one size that narrows the spread of clk_core's late arrivals most, by 1 ps at
# least, is kept. That is repeated on the new latest sink, up to tree_size_steps times a round.
# The registers count, save the early sinks; the macro clock pins, which the leaf moves after this
# bring to their aim, do not. The regional and leaf gates are passed through, and the macro and
# delay buffers of this stage are left as they are.
proc core_sinks {} {
    set all {}
    dict for {branch sinks} [core_branches] {
        foreach iterm $sinks {
            if {![[[$iterm getInst] getMaster] isBlock] && ![early_leaf [list $iterm]]} {
                lappend all $iterm
            }
        }
    }
    return $all
}

proc spread_of {sinks} {
    set values {}
    foreach pin [get_pins [lmap iterm $sinks {pin_name $iterm}]] {
        set value [get_property $pin arrival_max_rise]
        if {$value ne "" && abs($value) < 1e20} {
            lappend values $value
        }
    }
    return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

proc latest_sink {sinks} {
    set latest ""
    set time -Inf
    foreach iterm $sinks {
        set value [late $iterm]
        if {$value ne "" && $value > $time} {
            set time $value
            set latest $iterm
        }
    }
    return $latest
}

proc sizable_above {iterm} {
    set found {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            break
        }
        set name [$driver getName]
        set master [[$driver getMaster] getName]
        if {[is_gate $driver]} {
            set net [[$driver findITerm CLK] getNet]
            continue
        }
        if {![regexp {^BUF} $master]} {
            break
        }
        if {![string match macro_clock* $name] && ![string match clock_eco* $name]} {
            lappend found $driver
        }
        set net [[$driver findITerm A] getNet]
    }
    return $found
}

# The trunk buffers of the leaf gates are kept from the timing repairs, and are sized here alone.
proc resize {inst master} {
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    replace_cell [get_cells [$inst getName]] [get_lib_cells $master]
    $inst setDoNotTouch $kept
}

proc size_tree {} {
    set sinks [core_sinks]
    set sized 0
    for {set step 0} {$step < $::tree_size_steps} {incr step} {
        lassign [spread_of $sinks] first last
        set best {}
        set best_spread [expr {$last - $first - 1.0}]
        foreach driver [sizable_above [latest_sink $sinks]] {
            set master [[$driver getMaster] getName]
            set base [base_name $master]
            set vt [flavour $master]
            set index [lsearch -exact $::tree_drives $base]
            if {$index < 0} {
                continue
            }
            foreach larger [lrange $::tree_drives [expr {$index + 1}] end] {
                set other ${larger}_ASAP7_75t_$vt
                if {[get_lib_cells -quiet $other] eq ""} {
                    continue
                }
                resize $driver $other
                lassign [spread_of $sinks] new_first new_last
                resize $driver $master
                if {$new_last - $new_first < $best_spread} {
                    set best_spread [expr {$new_last - $new_first}]
                    set best [list $driver $other]
                }
            }
        }
        if {$best eq ""} {
            break
        }
        lassign $best driver other
        puts [format "clock eco: %s %s to %s, late arrivals %.1f to %.1f ps" [$driver getName] \
            [[$driver getMaster] getName] $other $first $last]
        resize $driver $other
        incr sized
    }
    lassign [spread_of $sinks] first last
    puts [format "clock eco: %d tree buffers sized up, late arrivals %.1f to %.1f ps" $sized $first $last]
    return $sized
}

# one pass of decisions, all taken on the arrivals measured before any change
proc balance {} {
    set ::branch_of [dict create]
    set ::climbs [dict create]
    set resized [expr {$::tree_sizing ? [size_tree] : 0}]
    set leaves [leaf_nets]
    set all {}
    set ranges {}
    dict for {net entry} $leaves {
        set values [arrivals [lindex $entry 0]]
        lappend all {*}$values
        if {![is_macro_leaf [lindex $entry 0]]} {
            lappend ranges [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
                [expr {[lindex $entry 1] eq "free"}]]
        }
    }

    # The window is placed in the first round where it leaves the fewest leaves outside, and kept
    # for the rounds after it.
    set target_file $::env(STAGE_OUTPUT).window
    if {$::env(ROUND) > 1 && [file exists $target_file]} {
        set in [open $target_file r]
        set low [string trim [read $in]]
        close $in
    } else {
        set earliest [tcl::mathfunc::min {*}$all]
        set latest [tcl::mathfunc::max {*}$all]
        set low $earliest
        set fewest {Inf Inf}
        for {set start $earliest} {$start <= $latest - 2 * $::half_window} {set start [expr {$start + 0.5}]} {
            set outside 0
            set free_outside 0
            foreach range $ranges {
                if {[lindex $range 0] < $start || [lindex $range 1] > $start + 2 * $::half_window} {
                    incr outside
                    incr free_outside [lindex $range 2]
                }
            }
            set score [expr {$::window_free_first ? [list $free_outside $outside] : [list 0 $outside]}]
            if {[lindex $score 0] < [lindex $fewest 0] || \
                    ([lindex $score 0] == [lindex $fewest 0] && [lindex $score 1] < [lindex $fewest 1])} {
                set fewest $score
                set low $start
            }
        }
        set out [open $target_file w]
        puts $out $low
        close $out
    }
    set high [expr {$low + 2 * $::half_window}]
    puts [format "clock eco: %d leaves, late arrivals %.1f to %.1f ps, window %.1f to %.1f ps" \
        [dict size $leaves] [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] $low $high]

    set allowances [macro_allowances]
    lassign [split_far_loads] changed far_nets
    incr changed $resized
    set moved [dict create]
    foreach net $far_nets {
        dict set moved $net 1
    }
    # mean of the registers of each branch, for the aim of its macros
    set sums [dict create]
    dict for {net entry} $leaves {
        lassign $entry sinks branch
        if {![is_macro_leaf $sinks]} {
            foreach value [arrivals $sinks] {
                dict lappend sums $branch $value
            }
        }
    }

    set counts [dict create]
    dict for {net entry} $leaves {
        lassign $entry sinks branch
        if {[dict exists $moved $net]} {
            continue
        }
        set allowance [expr {[dict exists $allowances $net] ? \
            max(0.0, [dict get $allowances $net] + $::leaf_hold_debt) : Inf}]
        if {[is_macro_leaf $sinks]} {
            set aim [expr {[mean [dict get $sums $branch]] + $::macro_aim}]
            set macro [[[lindex $sinks 0] getInst] getName]
            set room [expr {[dict exists $::macro_room $macro] ? max(0.0, [dict get $::macro_room $macro]) : Inf}]
            set before [late [lindex $sinks 0]]
            set move [balance_leaf $net $sinks [expr {$aim - $::tolerance}] [expr {$aim + $::tolerance}] $allowance $room]
            puts [format "clock eco: %s at %.1f ps, aim %.1f ps, FF hold room %.1f ps, %s" $macro $before $aim $room $move]
        } else {
            set move [balance_leaf $net $sinks $low $high $allowance Inf]
        }
        if {$move eq "none"} {
            continue
        }
        dict incr counts $move
        if {$move eq "refused"} {
            continue
        }
        incr changed
        if {[regexp {^delay(2?)_} $move -> two]} {
            dict incr ::added $branch [expr {$two eq "2" ? 2 : 1}]
        } elseif {$move eq "drop"} {
            dict incr ::added $branch -1
        } elseif {[string match swap_* $move]} {
            dict incr ::swapped $branch
        }
    }
    puts "clock eco: moves $counts"
    return $changed
}

# placement and routing of the changes, as in the timing rounds after it; a threshold swap keeps
# its place and wires
proc place_and_route {cells nets} {
    set block [ord::get_db_block]
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells $name] && \
                [base_name [lindex [dict get $cells $name] 0]] eq [base_name [[$inst getMaster] getName]] && \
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
        if {![dict exists $cells $name] || \
                [base_name [lindex [dict get $cells $name] 0]] ne [base_name [[$inst getMaster] getName]] || \
                [lindex [dict get $cells $name] 1] ne [$inst getLocation]} {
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
    puts "clock eco: [dict size $moved] cells new or moved, $touched nets routed again"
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

set added [dict create]
set swapped [dict create]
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

# cells added and leaf buffers swapped by branch, the free-running branch apart
set out [open $reports/5_3_clock_$env(ROUND)_cells.txt w]
puts $out [format "%-16s %8s %8s" branch added swapped]
foreach branch [lsort -unique [concat [dict keys $added] [dict keys $swapped]]] {
    puts $out [format "%-16s %8d %8d" $branch [expr {[dict exists $added $branch] ? [dict get $added $branch] : 0}] \
        [expr {[dict exists $swapped $branch] ? [dict get $swapped $branch] : 0}]]
}
close $out

set out [open $output.left w]
puts $out $changes
close $out
