source flow/setup.tcl

set block [ord::get_db_block]
set db [ord::get_db]

proc net_of {inst pin} {
    return [[$inst findITerm $pin] getNet]
}

proc center_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# clock port of a net, traced back through buffers and clock gates
proc clock_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [clock_driver $net]
        if {[llength $driver] == 0} {
            return ""
        }
        set source "NULL"
        foreach pin {CLK A} {
            set iterm [[lindex $driver 0] findITerm $pin]
            if {$iterm ne "NULL"} {
                set source [$iterm getNet]
                break
            }
        }
        set net $source
    }
    return ""
}

proc clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list [$iterm getInst]]
        }
    }
    return {}
}

# synchronizer instances stay off the chains
set synchronizers {}
set in [open $env(SYNC_LIST) r]
while {[gets $in line] >= 0} {
    if {$line ne ""} {
        lappend synchronizers "$line."
    }
}
close $in
if {[llength $synchronizers] == 0} {
    error "stitch: $env(SYNC_LIST) lists no synchronizer"
}

# scan flops by clock and by the cell that drives their clock pin
# Before the tree that cell is a leaf gate, a regional gate or the clock port itself.
set domains [dict create clk_cmd {} clk_axi {} clk_core {}]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set name [$inst getName]
    foreach prefix $synchronizers {
        if {[string first $prefix $name] == 0} {
            error "stitch: $name of a synchronizer is a scan flop"
        }
    }
    set clock [net_of $inst CLK]
    set port [clock_port $clock]
    if {![dict exists $domains $port]} {
        error "stitch: $name is clocked from '$port', which has no chain"
    }
    set driver [clock_driver $clock]
    set branch [expr {[llength $driver] ? [[lindex $driver 0] getName] : $port}]
    dict set domains $port $branch [concat [expr {[dict exists $domains $port $branch] ? \
        [dict get $domains $port $branch] : {}}] [list [list $inst {*}[center_of $inst]]]]
}

# A branch of a few hundred registers spreads over much of the core, so it is cut by place
# into clusters of about a leaf buffer's load. A leaf gate's registers stay together.
set leaf_largest 160
set cluster_size 20

proc clusters {flops size} {
    if {[llength $flops] <= $size} {
        return [list $flops]
    }
    set xs [lmap flop $flops {lindex $flop 1}]
    set ys [lmap flop $flops {lindex $flop 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set flops [lsort -integer -index $axis $flops]
    set half [expr {[llength $flops] / 2}]
    return [concat [clusters [lrange $flops 0 [expr {$half - 1}]] $size] [clusters [lrange $flops $half end] $size]]
}

# item: branch, centre x, centre y, flops
proc items_of {branches} {
    set items {}
    dict for {branch flops} $branches {
        set parts [expr {[llength $flops] <= $::leaf_largest ? [list $flops] : [clusters $flops $::cluster_size]}]
        foreach part $parts {
            set x [expr {[tcl::mathop::+ {*}[lmap flop $part {lindex $flop 1}]] / [llength $part]}]
            set y [expr {[tcl::mathop::+ {*}[lmap flop $part {lindex $flop 2}]] / [llength $part]}]
            lappend items [list $branch $x $y $part]
        }
    }
    return $items
}

# flops of a list in nearest-first order from a point, and the point where the walk ends
proc walk {flops x y} {
    set order {}
    while {[llength $flops] > 0} {
        set nearest 0
        set distance Inf
        set index 0
        foreach flop $flops {
            set gap [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
            if {$gap < $distance} {
                set distance $gap
                set nearest $index
            }
            incr index
        }
        lassign [lindex $flops $nearest] inst x y
        lappend order [lindex $flops $nearest]
        set flops [lreplace $flops $nearest $nearest]
    }
    return [list $order $x $y]
}

# Up the west half of a stripe and down the east half, item by item, so that a chain starts
# and ends at the south edge where its ports are. Inside an item the chain passes the flops
# of one leaf buffer's load (20, as the tree splits a leaf gate's registers) before the next.
proc chain_of {items start_x start_y} {
    set items [lsort -integer -index 1 $items]
    set total [tcl::mathop::+ {*}[lmap item $items {llength [lindex $item 3]}]]
    set up {}
    set down {}
    set count 0
    foreach item $items {
        if {$count < $total / 2} {
            lappend up $item
        } else {
            lappend down $item
        }
        incr count [llength [lindex $item 3]]
    }
    set order {}
    set x $start_x
    set y $start_y
    foreach item [concat [lsort -integer -index 2 $up] [lsort -integer -decreasing -index 2 $down]] {
        set loads [clusters [lindex $item 3] 20]
        while {[llength $loads] > 0} {
            set nearest 0
            set distance Inf
            set index 0
            foreach load $loads {
                foreach flop $load {
                    set gap [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
                    if {$gap < $distance} {
                        set distance $gap
                        set nearest $index
                    }
                }
                incr index
            }
            lassign [walk [lindex $loads $nearest] $x $y] flops x y
            lappend order {*}[lmap flop $flops {lindex $flop 0}]
            set loads [lreplace $loads $nearest $nearest]
        }
    }
    return $order
}

proc port_place {index} {
    set box [[[ord::get_db_block] findBTerm "scan_in\[$index\]"] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]]
}

# chain 0 clk_cmd, chain 1 clk_axi, then clk_core in stripes from west to east
# Each item goes whole to the stripe that holds the middle of its flops in x order.
set core_chains 18
set longest 600
set chains [list [chain_of [items_of [dict get $domains clk_cmd]] {*}[port_place 0]] \
    [chain_of [items_of [dict get $domains clk_axi]] {*}[port_place 1]]]
set items [lsort -integer -index 1 [items_of [dict get $domains clk_core]]]
set count [tcl::mathop::+ {*}[lmap item $items {llength [lindex $item 3]}]]
set stripes [lrepeat $core_chains {}]
set passed 0
foreach item $items {
    set size [llength [lindex $item 3]]
    set stripe [expr {min($core_chains - 1, (2 * $passed + $size) * $core_chains / (2 * $count))}]
    lset stripes $stripe [concat [lindex $stripes $stripe] [list $item]]
    incr passed $size
}
for {set stripe 0} {$stripe < $core_chains} {incr stripe} {
    lappend chains [chain_of [lindex $stripes $stripe] {*}[port_place [expr {$stripe + 2}]]]
}

# branch of every flop, for the count of links between branches
set branch_of [dict create]
dict for {port branches} $domains {
    dict for {branch flops} $branches {
        foreach flop $flops {
            dict set branch_of [[lindex $flop 0] getName] $branch
        }
    }
}

set gate_master [$db findMaster AND2x2_ASAP7_75t_R]
set core [$block getCoreArea]
set core_left [$core xMin]
set core_right [$core xMax]
set core_bottom [$core yMin]
foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == $core_bottom} {
        set bottom_orient [$row getOrient]
    }
}

set report [open $env(REPORTS)/scan_chains.txt w]
puts $report "# chain clock length, then the flops from scan_in to scan_out"
puts $report "# SDFH passes QN to the next SI, so flop k holds the scan_in bit inverted k times"
set clocks [concat clk_cmd clk_axi [lrepeat $core_chains clk_core]]
set crossings 0
set links 0
set index 0
foreach chain $chains {
    set length [llength $chain]
    if {$length == 0 || $length > $longest} {
        error "stitch: chain $index has $length flops"
    }
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    set previous_branch ""
    foreach flop $chain {
        [$flop findITerm SI] connect $previous
        set previous [net_of $flop QN]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_net_${index}_[$flop getId]"]
            [$flop findITerm QN] connect $previous
        }
        set branch [dict get $branch_of [$flop getName]]
        if {$previous_branch ne ""} {
            incr links
            if {$branch ne $previous_branch} {
                incr crossings
            }
        }
        set previous_branch $branch
    }

    # The last flops of most chains have no reset, so scan_out passes through an AND
    # with scan_en to stay 0 in functional mode, as in the RTL. The gate starts at its
    # pin, and placement may pull it toward the last flop.
    set port [$block findBTerm "scan_out\[$index\]"]
    set gate [odb::dbInst_create $block $gate_master scan_out_gate_$index]
    set gated [odb::dbNet_create $block scan_out_gated_$index]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect [[$block findBTerm scan_en] getNet]
    [$gate findITerm Y] connect $gated
    set pin_box [$port getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [$gate_master getWidth] / 2}]
    $gate setOrient $bottom_orient
    $gate setLocation [expr {max($core_left, min($x, $core_right - [$gate_master getWidth]))}] $core_bottom
    $gate setPlacementStatus PLACED

    # the tie cell and port buffers that held scan_out low go
    set tied [$port getNet]
    $port disconnect
    $port connect $gated
    while {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
        set driver "NULL"
        set loads 0
        foreach iterm [$tied getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads > 0 || $driver eq "NULL" || ![regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
            break
        }
        set input [$driver findITerm A]
        set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $tied
        set tied $next
    }

    puts $report "chain $index [lindex $clocks $index] $length"
    foreach flop $chain {
        puts $report "  [$flop getName]"
    }
    puts "stitch: chain $index [lindex $clocks $index] $length flops"
    incr index
}
close $report
puts "stitch: $crossings of $links scan links join flops of different clock branches"

global_connect

save_stage
