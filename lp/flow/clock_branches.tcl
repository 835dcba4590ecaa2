source flow/clock_branches.tcl

# The gate wrapper picks its cell in a generate block, so a regional gate is
# u_cg_<name>.g_x<size>.u_icg and is found by its wrapper's name.
proc regional_gate {name} {
    set cells [get_cells $name.*u_icg]
    if {[llength $cells] != 1} {
        error "clock: [llength $cells] gate cells under $name"
    }
    return [[ord::get_db_block] findInst [get_full_name [lindex $cells 0]]]
}

proc is_leaf_gate {inst} {
    return [expr {[is_gate $inst] && ![string match u_cg_* [$inst getName]]}]
}

proc leaf_gates {} {
    set gates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_leaf_gate $inst]} {
            lappend gates $inst
        }
    }
    return $gates
}

# registers behind one gate, through the buffers below it
proc gate_sinks {gate} {
    return [lindex [tree_sinks [output_of $gate]] 0]
}

# branch of a gate's clock pin: the regional gate above it, or free
proc branch_of {gate} {
    set net [[$gate findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return free
        }
        if {[is_gate $driver]} {
            set name [lindex [split [$driver getName] .] 0]
            if {$name in $::regional_gates} {
                return $name
            }
        } elseif {![is_tree_cell $driver]} {
            return free
        }
        set net [[$driver findITerm [expr {[is_gate $driver] ? "CLK" : "A"}]] getNet]
    }
    return free
}

# mean late arrival of the registers of a branch that no leaf gate feeds, macros left out
proc ungated_mean {branch} {
    set sinks {}
    set block [ord::get_db_block]
    set root [expr {$branch eq "free" ? [[$block findBTerm clk_core] getNet] : [output_of [regional_gate $branch]]}]
    set nets [list $root]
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
            } elseif {![is_gate $inst] && ![[$inst getMaster] isBlock]} {
                lappend sinks $iterm
            }
        }
    }
    return [mean [arrivals $sinks]]
}

# one line per branch as the shared report gives it, with the regional gates under their
# new names, then one line per leaf gate: its branch, registers, clock pin arrival and
# the mean arrival of its registers against the ungated registers of its branch
proc report_branches {file} {
    set block [ord::get_db_block]
    set out [open $file w]
    puts $out [format "%-16s %6s %8s %8s %8s %8s" branch sinks early mean late gate]
    set branches [core_branches]
    foreach branch [concat $::regional_gates free] {
        set values [arrivals [expr {[dict exists $branches $branch] ? [dict get $branches $branch] : {}}]]
        set gate ""
        if {$branch ne "free"} {
            set gate [format %.1f [lindex [arrivals [list [[regional_gate $branch] findITerm CLK]]] 0]]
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

    set gates [leaf_gates]
    puts $out ""
    puts $out "[llength $gates] leaf gates"
    if {[llength $gates] > 0} {
        set means [dict create]
        puts $out [format "%-60s %-16s %-6s %5s %8s %8s %8s" gate branch cell sinks clk mean offset]
        foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
            set branch [branch_of $gate]
            if {![dict exists $means $branch]} {
                dict set means $branch [ungated_mean $branch]
            }
            set values [arrivals [gate_sinks $gate]]
            set clock [lindex [arrivals [list [$gate findITerm CLK]]] 0]
            if {[llength $values] == 0} {
                puts $out [format "%-60s %-16s %-6s %5d %8.1f" [$gate getName] $branch \
                    [lindex [split [[$gate getMaster] getName] _] 0] 0 $clock]
                continue
            }
            set gate_mean [mean $values]
            puts $out [format "%-60s %-16s %-6s %5d %8.1f %8.1f %+8.1f" [$gate getName] $branch \
                [lindex [split [[$gate getMaster] getName] _] 0] [llength $values] $clock $gate_mean \
                [expr {$gate_mean - [dict get $means $branch]}]]
        }
    }
    close $out
}
