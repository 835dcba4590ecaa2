source flow/setup.tcl

set block [ord::get_db_block]
set db [ord::get_db]

proc open_inputs {block} {
    set count 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
                incr count
            }
        }
    }
    return $count
}

# A net destroyed with loads left on it would free their pins without a word.
set open_before [open_inputs $block]
source $env(ECO_EDITS)
set open_after [open_inputs $block]

proc driver_count {net} {
    set count 0
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            incr count
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr count
        }
    }
    return $count
}

proc signal_iterms {inst} {
    set iterms {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} {
            lappend iterms $iterm
        }
    }
    return $iterms
}

# new cells
set failures {}
set cells {}
foreach name $eco_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend failures "$name was not created"
        continue
    }
    lappend cells $inst
    set outputs 0
    foreach iterm [signal_iterms $inst] {
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal]} {
            if {$net eq "NULL"} {
                lappend failures "$name/$pin is not connected"
            } elseif {[driver_count $net] != 1} {
                lappend failures "$name/$pin is on [$net getName], which has [driver_count $net] drivers"
            }
        } elseif {$net ne "NULL"} {
            incr outputs
            if {[driver_count $net] != 1} {
                lappend failures "$name/$pin drives [$net getName], which has [driver_count $net] drivers"
            }
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
                lappend failures "$name/$pin drives [$net getName], which has no load"
            }
        }
    }
    if {$outputs == 0} {
        lappend failures "$name drives nothing"
    }
}

# changed endpoints
foreach endpoint $eco_endpoints {
    lassign $endpoint inst_name pin net_name
    if {$inst_name eq ""} {
        set term [$block findBTerm $pin]
        set label "port $pin"
    } else {
        set inst [$block findInst $inst_name]
        set term [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin]}]
        set label "$inst_name/$pin"
    }
    if {$term eq "NULL"} {
        lappend failures "$label is not in the database"
        continue
    }
    set net [$term getNet]
    if {$net eq "NULL" || [$net getName] ne $net_name} {
        lappend failures "$label is not on $net_name"
    } elseif {[driver_count $net] != 1} {
        lappend failures "$label is on $net_name, which has [driver_count $net] drivers"
    }
}

if {$open_after != $open_before} {
    lappend failures "the edits leave $open_after cell inputs open, $open_before before"
}

if {[llength $failures] > 0} {
    foreach failure $failures {
        puts "patch: $failure"
    }
    error "patch: [llength $failures] connection faults"
}

# Each new cell goes to the mean of the cells it connects to, so cells that connect only
# to other new cells wait for a later pass. Nets of more than 32 pins (scan enable, clock
# roots) would pull everything to the middle, so they do not count. A new register counts
# only the cells on its D input: it stands beside the logic that it samples, and its output
# crosses to its loads in the next cycle (the clip flags beside the mixer).
proc placement_iterms {inst} {
    set d [$inst findITerm D]
    if {$d ne "NULL" && [$inst findITerm CLK] ne "NULL"} {
        return [list $d]
    }
    return [signal_iterms $inst]
}

set core [$block getCoreArea]
set unplaced $cells
set pass 0
while {[llength $unplaced] > 0 && $pass < 20} {
    set waiting {}
    foreach inst $unplaced {
        set xs {}
        set ys {}
        foreach iterm [placement_iterms $inst] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [llength [$net getITerms]] > 32} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst || ![$neighbour isPlaced]} {
                    continue
                }
                set box [$neighbour getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
        if {[llength $xs] == 0} {
            lappend waiting $inst
            continue
        }
        set master [$inst getMaster]
        set x [expr {round(([tcl::mathop::+ {*}$xs] / double([llength $xs])) - [$master getWidth] / 2)}]
        set y [expr {round(([tcl::mathop::+ {*}$ys] / double([llength $ys])) - [$master getHeight] / 2)}]
        set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
        set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
        $inst setOrient R0
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    if {[llength $waiting] == [llength $unplaced]} {
        break
    }
    set unplaced $waiting
    incr pass
}
if {[llength $unplaced] > 0} {
    error "patch: [llength $unplaced] new cells connect to no placed cell, such as [[lindex $unplaced 0] getName]"
}

# supplies of the new cells
global_connect

save_stage
write_verilog $env(STAGE_OUTPUT).v
set out [open $env(STAGE_OUTPUT).new w]
foreach name $eco_cells {
    puts $out $name
}
close $out
puts "patch: [llength $cells] cells placed, [llength $eco_endpoints] endpoints connected"
