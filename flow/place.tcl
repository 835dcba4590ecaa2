source flow/setup.tcl

set_routing_layers -signal M2-M7 -clock M4-M7

# No logic region may exceed 60% local density, and repair adds cells after this.
set density 0.5

switch $env(STEP) {
    global {
        global_placement -timing_driven -density $density
    }

    repair {
        # the scan nets are new, so cells move once more before repair
        global_placement -incremental -timing_driven -density $density
        estimate_parasitics -placement

        # Each enable register drives its gate's ENA with nothing between them. Its other
        # loads, the ready logic and the next scan flop, go behind a buffer, and the net
        # to the gate is kept from repair.
        set block [ord::get_db_block]
        foreach gate [get_cells u_cg_*.u_icg] {
            set enable [[[$block findInst [get_full_name $gate]] findITerm ENA] getNet]
            set others {}
            foreach iterm [$enable getITerms] {
                if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] ne "ENA"} {
                    lappend others "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
                }
            }
            if {[llength $others] > 0} {
                insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $others] \
                    -buffer_name enable_fanout -net_name enable_fanout
            }
            set_dont_touch [get_nets [$enable getName]]
        }
        repair_design
        repair_timing -setup
    }

    detail {
        detailed_placement
        check_placement
        estimate_parasitics -placement

        # enable register to gate, with no cell between them
        set block [ord::get_db_block]
        foreach gate [get_cells u_cg_*.u_icg] {
            set enable [[[$block findInst [get_full_name $gate]] findITerm ENA] getNet]
            foreach iterm [$enable getITerms] {
                if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm CLK] eq "NULL"} {
                    error "place: [get_full_name $gate] takes its enable from [[$iterm getInst] getName]"
                }
            }
        }

        # scan_en reaches every flop and gate, so it must arrive through a buffer tree
        set nets [list [[$block findBTerm scan_en] getNet]]
        while {[llength $nets] > 0} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
            if {$loads > 64} {
                error "place: scan_en net [$net getName] drives $loads loads"
            }
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isOutputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                    foreach pin [$inst getITerms] {
                        if {[$pin isOutputSignal]} {
                            lappend nets [$pin getNet]
                        }
                    }
                }
            }
        }

        source flow/report.tcl
        write_verilog $env(STAGE_OUTPUT).v
    }
}

save_stage
