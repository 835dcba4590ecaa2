# Early sinks, sourced at the end of the tree step in its session: each clk_core register named
# below leaves its leaf net for the net that feeds the leaf buffer, and the stage is saved again.
#
# u_axi_port.core_live closes the register port's readies at the clk_core edge in mid clk_axi
# cycle, so its path to the three outputs has the clk_axi output budget less half a clk_axi
# period: 200 ps from that edge, 140 ps after the setup uncertainty. On a leaf of the ungated
# branch it was clocked 46 ps after the clk_axi register that the port delays count from, and the
# readies missed SS setup by 22 ps in release 3.2 (run 035) and by 11 ps in release 4.1. One
# level up it is clocked about as clk_axi is.
# The balance stage after routing takes only nets that drive registers and no tree cell, so it
# leaves the register where it is put here.
set early_sinks {u_axi_port.core_live*}

if {$env(STEP) eq "tree"} {
    set moved 0
    set out [open $reports/4_1_early_sinks.txt w]
    puts $out [format "%-36s %-44s %-44s %8s %8s" register leaf feed before after]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match $early_sinks $name]} {
            continue
        }
        set clock [$inst findITerm CLK]
        set leaf [$clock getNet]
        set buffer [driver_of $leaf]
        if {$buffer eq "NULL" || ![is_tree_cell $buffer]} {
            error "early sinks: $name has no leaf buffer"
        }
        set feed [[$buffer findITerm A] getNet]
        set before [lindex [arrivals [list $clock]] 0]
        $clock disconnect
        $clock connect $feed
        estimate_parasitics -placement
        set after [lindex [arrivals [list $clock]] 0]
        puts $out [format "%-36s %-44s %-44s %8.1f %8.1f" $name [$leaf getName] [$feed getName] $before $after]
        puts [format "early sinks: %s from %.1f to %.1f ps" $name $before $after]
        incr moved
    }
    close $out
    if {$moved == 0} {
        error "early sinks: no register matches $early_sinks"
    }
    save_stage
}
