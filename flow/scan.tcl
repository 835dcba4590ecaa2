source flow/setup.tcl

set block [ord::get_db_block]
set db [ord::get_db]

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
    error "scan: $env(SYNC_LIST) lists no synchronizer"
}

proc in_synchronizer {name} {
    foreach prefix $::synchronizers {
        if {[string first $prefix $name] == 0} {
            return 1
        }
    }
    return 0
}

proc net_of {inst pin} {
    return [[$inst findITerm $pin] getNet]
}

set scan_enable [[$block findBTerm scan_en] getNet]

switch $env(STEP) {
    swap {
        # ASAP7 scan flops have QN only, like the DFFHQN cells that synthesis uses,
        # so D, CLK and QN keep their nets and SE joins scan_en.
        set swapped 0
        set skipped 0
        set unscannable {}
        foreach inst [$block getInsts] {
            set master_name [[$inst getMaster] getName]
            if {![regexp {^DFF([HL])QNx([1-3])_ASAP7_75t_(\w+)$} $master_name -> edge size threshold]} {
                if {[string match DFF* $master_name] && ![in_synchronizer [$inst getName]]} {
                    lappend unscannable "[$inst getName] $master_name"
                }
                continue
            }
            set name [$inst getName]
            if {[in_synchronizer $name]} {
                incr skipped
                continue
            }
            set master [$db findMaster SDF${edge}x${size}_ASAP7_75t_$threshold]
            set clock [net_of $inst CLK]
            set data [net_of $inst D]
            set output [net_of $inst QN]
            set group [$inst getGroup]
            set placed [$inst isPlaced]
            set status [$inst getPlacementStatus]
            set orient [$inst getOrient]
            set location [$inst getLocation]
            odb::dbInst_destroy $inst
            set flop [odb::dbInst_create $block $master $name]
            if {$group ne "NULL"} {
                $group addInst $flop
            }
            if {$placed} {
                $flop setOrient $orient
                $flop setLocation {*}$location
                $flop setPlacementStatus $status
            }
            [$flop findITerm CLK] connect $clock
            [$flop findITerm D] connect $data
            if {$output ne "NULL"} {
                [$flop findITerm QN] connect $output
            }
            [$flop findITerm SE] connect $scan_enable
            incr swapped
        }
        global_connect
        puts "scan: $swapped flops swapped, $skipped synchronizer flops left plain"
        if {$skipped < 2 * [llength $synchronizers]} {
            error "scan: $skipped plain flops for [llength $synchronizers] synchronizers"
        }
        if {[llength $unscannable] > 0} {
            error "scan: flops without a scan twin: [join $unscannable {, }]"
        }
    }

    stitch {
        # clock of each scan flop, traced back through buffers and clock gates to its port
        proc clock_port {net} {
            while {$net ne "NULL"} {
                foreach bterm [$net getBTerms] {
                    if {[$bterm getIoType] eq "INPUT"} {
                        return [$bterm getName]
                    }
                }
                set driver "NULL"
                foreach iterm [$net getITerms] {
                    if {[$iterm isOutputSignal]} {
                        set driver $iterm
                    }
                }
                if {$driver eq "NULL"} {
                    return ""
                }
                set inst [$driver getInst]
                set source "NULL"
                foreach pin {CLK A} {
                    set iterm [$inst findITerm $pin]
                    if {$iterm ne "NULL"} {
                        set source [$iterm getNet]
                        break
                    }
                }
                set net $source
            }
            return ""
        }

        proc center_of {inst} {
            set box [$inst getBBox]
            return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }

        # Up one half of a stripe and down the other, so that a chain starts and ends
        # at the south edge where its ports are.
        proc serpentine {flops} {
            set placed {}
            foreach flop $flops {
                lappend placed [concat [list $flop] [center_of $flop]]
            }
            set placed [lsort -integer -index 1 $placed]
            set half [expr {([llength $placed] + 1) / 2}]
            set up [lsort -integer -index 2 [lrange $placed 0 [expr {$half - 1}]]]
            set down [lsort -integer -decreasing -index 2 [lrange $placed $half end]]
            set order {}
            foreach entry [concat $up $down] {
                lappend order [lindex $entry 0]
            }
            return $order
        }

        set domains [dict create clk_cmd {} clk_axi {} clk_core {}]
        foreach inst [$block getInsts] {
            if {![string match SDF* [[$inst getMaster] getName]]} {
                continue
            }
            set port [clock_port [net_of $inst CLK]]
            if {![dict exists $domains $port]} {
                error "scan: [$inst getName] is clocked from '$port', which has no chain"
            }
            dict lappend domains $port [list $inst {*}[center_of $inst]]
        }

        # chain 0 clk_cmd, chain 1 clk_axi, then clk_core in stripes from west to east
        set core_chains 18
        set longest 600
        set chains [list [serpentine [lmap entry [dict get $domains clk_cmd] {lindex $entry 0}]] \
            [serpentine [lmap entry [dict get $domains clk_axi] {lindex $entry 0}]]]
        set core [lsort -integer -index 1 [dict get $domains clk_core]]
        set count [llength $core]
        for {set stripe 0} {$stripe < $core_chains} {incr stripe} {
            set first [expr {$stripe * $count / $core_chains}]
            set last [expr {($stripe + 1) * $count / $core_chains - 1}]
            lappend chains [serpentine [lmap entry [lrange $core $first $last] {lindex $entry 0}]]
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
        set index 0
        foreach chain $chains {
            set length [llength $chain]
            if {$length == 0 || $length > $longest} {
                error "scan: chain $index has $length flops"
            }
            set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
            foreach flop $chain {
                [$flop findITerm SI] connect $previous
                set previous [net_of $flop QN]
                if {$previous eq "NULL"} {
                    set previous [odb::dbNet_create $block "scan_net_${index}_[$flop getId]"]
                    [$flop findITerm QN] connect $previous
                }
            }

            # The last flops of most chains have no reset, so scan_out passes through an AND
            # with scan_en to stay 0 in functional mode, as in the RTL. The gate starts at its
            # pin, and placement may pull it toward the last flop.
            set port [$block findBTerm "scan_out\[$index\]"]
            set gate [odb::dbInst_create $block $gate_master scan_out_gate_$index]
            set gated [odb::dbNet_create $block scan_out_gated_$index]
            [$gate findITerm A] connect $previous
            [$gate findITerm B] connect $scan_enable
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
            puts "scan: chain $index [lindex $clocks $index] $length flops"
            incr index
        }
        close $report
    }
}

# cells added in this step take their supplies
global_connect

save_stage
