proc net_of {inst pin} {
    return [[$inst findITerm $pin] getNet]
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc center_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {from to} {
    return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

proc microns {value} {
    return [format %.2f [ord::dbu_to_microns $value]]
}

proc is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
    return [string match INV* [[$inst getMaster] getName]]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc load_count {net} {
    return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
}

# connection change on a cell that may be dont_touch, which odb refuses otherwise
proc reconnect {iterm net} {
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    if {$net ne "NULL"} {
        $iterm connect $net
    }
    $inst setDoNotTouch $held
}

# clock port of a net, up through buffers, inverters and clock gates
proc clock_port {net} {
    for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set source NULL
        foreach pin {CLK A} {
            set iterm [$driver findITerm $pin]
            if {$iterm ne "NULL"} {
                set source [$iterm getNet]
                break
            }
        }
        set net $source
    }
    return ""
}

# Leaf buffers of the tree below a net: buffers whose output clocks registers. The walk
# stops at clock gates, so a gate's subtree belongs to the gate alone, and it counts
# inverters so that no leaf of the wrong phase is offered.
proc clock_leaves {net} {
    set leaves {}
    set pending [list [list $net 0]]
    while {[llength $pending] > 0} {
        lassign [lindex $pending 0] net inversions
        set pending [lrange $pending 1 end]
        set registers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_buffer $inst] || [is_inverter $inst]} {
                set output [output_net $inst]
                if {$output ne "NULL"} {
                    lappend pending [list $output [expr {$inversions + [is_inverter $inst]}]]
                }
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && [$inst findITerm SI] ne "NULL"} {
                incr registers
            }
        }
        set driver [driver_of $net]
        if {$registers > 0 && $inversions % 2 == 0 && $driver ne "NULL" && [is_buffer $driver]} {
            lappend leaves $driver
        }
    }
    return $leaves
}

# buffers of the scan_en tree, the port buffer among them
proc scan_enable_buffers {} {
    set buffers {}
    set nets [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isOutputSignal] && [is_buffer $inst]} {
                lappend buffers $inst
                lappend nets [output_net $inst]
            }
        }
    }
    return $buffers
}

# nearest of a list of cells to a point, skipping those that the filter refuses
proc nearest {cells point {filter {}}} {
    set best NULL
    set gap 1e30
    foreach cell $cells {
        if {$filter ne "" && ![{*}$filter $cell]} {
            continue
        }
        set here [distance $point [center_of $cell]]
        if {$here < $gap} {
            set gap $here
            set best $cell
        }
    }
    return [list $best $gap]
}

# The pins that take scan data from a net, through buffers and inverters: SI pins of
# scan flops and the data pin of the chain's scan_out gate.
proc scan_links {net end_gate} {
    set links {}
    set nets [list $net]
    set seen [dict create]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI" && [string match SDF* [[$inst getMaster] getName]]} {
                lappend links $iterm
            } elseif {$inst eq $end_gate && $pin eq "A"} {
                lappend links $iterm
            } elseif {[is_buffer $inst] || [is_inverter $inst]} {
                lappend nets [output_net $inst]
            }
        }
    }
    return $links
}

# Every chain from its scan_in to its scan_out gate. ::chains holds the flops of each chain
# in order, ::chain_of the chain of each flop, and ::link_of the pin that takes each flop's
# scan data, which is the next flop's SI or the scan_out gate's data pin.
proc trace_chains {count} {
    set block [ord::get_db_block]
    set ::chains [dict create]
    set ::chain_of [dict create]
    set ::link_of [dict create]
    for {set chain 0} {$chain < $count} {incr chain} {
        set end_gate [$block findInst scan_out_gate_$chain]
        set port [$block findBTerm "scan_in\[$chain\]"]
        if {$end_gate eq "NULL" || $port eq "NULL"} {
            error "chains: chain $chain has no scan_in port or scan_out gate"
        }
        set flops {}
        set previous ""
        set net [$port getNet]
        while {1} {
            set links [scan_links $net $end_gate]
            if {[llength $links] != 1} {
                error "chains: chain $chain has [llength $links] scan links after [llength $flops] flops"
            }
            set link [lindex $links 0]
            if {$previous ne ""} {
                dict set ::link_of $previous $link
            }
            set flop [$link getInst]
            if {$flop eq $end_gate} {
                break
            }
            set name [$flop getName]
            if {[dict exists $::chain_of $name]} {
                error "chains: $name is met twice, on chains [dict get $::chain_of $name] and $chain"
            }
            dict set ::chain_of $name $chain
            lappend flops $flop
            set previous $name
            set net [net_of $flop QN]
        }
        dict set ::chains $chain $flops
    }
}

# A flop goes into a chain behind another: its SI joins the net that feeds that flop's
# link pin, and the link pin moves to its QN. Where a hold buffer sits on the link, the
# new flop goes behind it, so that the buffer keeps the pin it was made for.
proc insert_after {flop after} {
    set block [ord::get_db_block]
    set link [dict get $::link_of [$after getName]]
    set feed [$link getNet]
    set output [net_of $flop QN]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block "[$flop getName]_scan"]
        [$flop findITerm QN] connect $output
    }
    reconnect [$flop findITerm SI] $feed
    reconnect $link $output

    set chain [dict get $::chain_of [$after getName]]
    set flops [dict get $::chains $chain]
    set position [lsearch -exact $flops $after]
    dict set ::chains $chain [linsert $flops [expr {$position + 1}] $flop]
    dict set ::chain_of [$flop getName] $chain
    dict set ::link_of [$flop getName] $link
    dict set ::link_of [$after getName] [$flop findITerm SI]
    return $chain
}

proc chain_clock {chain} {
    return [expr {$chain == 0 ? "clk_cmd" : ($chain == 1 ? "clk_axi" : "clk_core")}]
}

# Clock, scan enable and chain for one scan flop. CLK moves to the nearest leaf of the
# branch that its net names, the flop joins the nearest chain of its clock that has room,
# behind the flop nearest to it, and SE joins that flop's scan_en net.
proc hook_up {flop branch_net} {
    set place [center_of $flop]
    set clock [clock_port $branch_net]
    if {$clock eq ""} {
        error "hookup: [$flop getName] is clocked from [$branch_net getName], which reaches no clock port"
    }

    set leaves [clock_leaves $branch_net]
    if {[llength $leaves] > 0} {
        lassign [nearest $leaves $place] leaf gap
        set leaf_net [output_net $leaf]
    } else {
        # a branch with no tree below its gate clocks its registers from the gate
        set leaf [driver_of $branch_net]
        set leaf_net $branch_net
        set gap [distance $place [center_of $leaf]]
    }
    reconnect [$flop findITerm CLK] $leaf_net

    set candidates {}
    dict for {chain flops} $::chains {
        if {[chain_clock $chain] eq $clock && [llength $flops] < $::chain_limit} {
            lappend candidates {*}$flops
        }
    }
    lassign [nearest $candidates $place] after chain_gap
    if {$after eq "NULL"} {
        error "hookup: no $clock chain with room for [$flop getName]"
    }
    set chain [insert_after $flop $after]

    # SE joins the scan_en leaf of the flop that it follows, which lies beside it. A buffer
    # of the tree can stand near a flop while its net spans half the die.
    set enable [[$after findITerm SE] getNet]
    set buffer [driver_of $enable]
    if {$buffer eq "NULL" || [load_count $enable] >= $::enable_fanout} {
        error "hookup: the scan_en net of [$after getName] has no room for [$flop getName]"
    }
    reconnect [$flop findITerm SE] $enable

    return [list $leaf $gap $buffer $chain $after]
}
