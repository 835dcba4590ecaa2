set regional_gates {u_cg_engine0 u_cg_engine1 u_cg_banks u_cg_datapath u_cg_sequencer}

proc is_tree_cell {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc is_gate {inst} {
    return [string match ICG* [[$inst getMaster] getName]]
}

proc output_of {inst} {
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

proc tree_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [is_tree_cell [$iterm getInst]]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# sinks of a net, through the buffers and inverters of the tree, as clock pins of
# registers and macros; clock gates end the walk and are listed apart
proc tree_sinks {net} {
    set sinks {}
    set gates {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_tree_cell $inst]} {
                lappend nets [output_of $inst]
            } elseif {[is_gate $inst]} {
                if {[[$iterm getMTerm] getName] eq "CLK"} {
                    lappend gates $inst
                }
            } else {
                lappend sinks $iterm
            }
        }
    }
    return [list $sinks $gates]
}

# clk_core by branch: each regional gate, and free for the sinks that no gate feeds
proc core_branches {} {
    set block [ord::get_db_block]
    set branches [dict create]
    set pending [list [list [[$block findBTerm clk_core] getNet] free]]
    while {[llength $pending] > 0} {
        lassign [lindex $pending 0] net branch
        set pending [lrange $pending 1 end]
        lassign [tree_sinks $net] sinks gates
        dict lappend branches $branch {*}$sinks
        foreach gate $gates {
            set name [lindex [split [$gate getName] .] 0]
            lappend pending [list [output_of $gate] [expr {$name in $::regional_gates ? $name : $branch}]]
        }
    }
    return $branches
}

# late rising arrival at each pin, slowest corner
proc arrivals {iterms} {
    set values {}
    foreach iterm $iterms {
        set value [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
        if {$value ne "" && abs($value) < 1e20} {
            lappend values $value
        }
    }
    return $values
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# one line per branch: sinks, then earliest, mean and latest late arrival in ps
proc report_branches {file} {
    set block [ord::get_db_block]
    set out [open $file w]
    puts $out [format "%-16s %6s %8s %8s %8s %8s" branch sinks early mean late gate]
    set branches [core_branches]
    foreach branch [concat $::regional_gates free] {
        set values [arrivals [expr {[dict exists $branches $branch] ? [dict get $branches $branch] : {}}]]
        set gate ""
        if {$branch ne "free"} {
            set gate [format %.1f [get_property [get_pins $branch.u_icg/CLK] arrival_max_rise]]
        }
        if {[llength $values] == 0} {
            puts $out [format "%-16s %6d" $branch 0]
            continue
        }
        puts $out [format "%-16s %6d %8.1f %8.1f %8.1f %8s" $branch [llength $values] \
            [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values] $gate]
    }
    foreach clock {clk_axi clk_cmd} {
        set values [arrivals [lindex [tree_sinks [[$block findBTerm $clock] getNet]] 0]]
        puts $out [format "%-16s %6d %8.1f %8.1f %8.1f" $clock [llength $values] \
            [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values]]
    }
    close $out
}
