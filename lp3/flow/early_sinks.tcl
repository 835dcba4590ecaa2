# Early sinks: clk_core registers that are clocked ahead of their branch on purpose. The tree step
# sources this file at its end, in its session: each register named below leaves its leaf net
# for a buffer of its own on the net that feeds the leaf buffer, and the stage is saved again. The
# balance stage after routing sources it too, and leaves those leaves as they are.
#
# u_axi_port.core_live closes the register port's readies at the clk_core edge in mid clk_axi
# cycle, so its path to the three outputs has the clk_axi output budget less half a clk_axi
# period: 200 ps from that edge, 140 ps after the setup uncertainty. On a leaf of the ungated
# branch it was clocked after the clk_axi register that the port delays count from, and the flow
# report missed SS setup by 22.2 ps in release 3.2 (run 035) and 11.2 ps in release 4.1. Hung on
# the feed net itself it came 42 ps earlier in release 3.2, and the clock report gave the
# ungated branch 91.8 ps of skew against 80 (run 036). An LVT BUFx2 between the feed and the
# register takes back about half of that.
set early_sinks {u_axi_port.core_live*}
set early_buffer BUFx2_ASAP7_75t_L

proc is_early_sink {name} {
    foreach pattern $::early_sinks {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

if {[info exists env(STEP)] && $env(STEP) eq "tree"} {
    set moved [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![is_early_sink $name]} {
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
        insert_buffer -buffer_cell $early_buffer -load_pins [get_pins [pin_name $clock]] \
            -location [lmap value [lrange [$inst getLocation] 0 1] {ord::dbu_to_microns $value}] \
            -buffer_name early_clock -net_name early_clock
        dict set moved $name [list [$leaf getName] [$feed getName] $before]
    }
    if {[dict size $moved] == 0} {
        error "early sinks: no register matches $early_sinks"
    }
    detailed_placement
    check_placement
    estimate_parasitics -placement
    set out [open $reports/4_1_early_sinks.txt w]
    puts $out [format "%-36s %-44s %-44s %8s %8s" register leaf feed before after]
    dict for {name entry} $moved {
        lassign $entry leaf feed before
        set after [lindex [arrivals [list [[$block findInst $name] findITerm CLK]]] 0]
        puts $out [format "%-36s %-44s %-44s %8.1f %8.1f" $name $leaf $feed $before $after]
        puts [format "early sinks: %s from %.1f to %.1f ps" $name $before $after]
    }
    close $out
    save_stage
}
