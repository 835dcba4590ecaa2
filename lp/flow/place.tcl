source flow/setup.tcl
source lp/flow/spares.tcl

set_routing_layers -signal M2-M7 -clock M4-M7

# Every port but the clocks must meet one buffer and nothing else. The clocks get their
# root buffers in the tree.
proc unbuffered_ports {} {
    set ports {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getSigType] ne "SIGNAL" || $net eq "NULL" || [string match clk_* [$bterm getName]]} {
            continue
        }
        set cells [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
        if {[llength $cells] != 1 || ![string match BUF* [lindex $cells 0]]} {
            lappend ports $bterm
        }
    }
    return $ports
}

# No logic region may exceed 60% local density, and repair adds cells after this.
set density 0.5

# Timing-driven placement keeps the buffers of its own repair, so the enable nets are kept
# through it, and free again afterwards for the scan stitch and the fanout buffers.
proc enable_nets {} {
    set nets {}
    foreach gate [get_cells u_cg_*.u_icg] {
        set enable [[[ord::get_db_block] findInst [get_full_name $gate]] findITerm ENA]
        lappend nets [get_nets [[$enable getNet] getName]]
    }
    return $nets
}

switch $env(STEP) {
    global {
        set enables [enable_nets]
        set_dont_touch $enables
        global_placement -timing_driven -density $density
        unset_dont_touch $enables
    }

    repair {
        # the scan nets are new, so cells move once more before repair
        set enables [enable_nets]
        set_dont_touch $enables
        global_placement -incremental -timing_driven -density $density
        unset_dont_touch $enables
        estimate_parasitics -placement

        # port buffers
        # buffer_ports leaves out the ports that the constraints hold constant (scan_en, and
        # scan_out behind its gate), so those get theirs by hand, kept from repair.
        buffer_ports -inputs -outputs
        set block [ord::get_db_block]
        set core [$block getCoreArea]
        foreach bterm [unbuffered_ports] {
            set box [$bterm getBBox]
            set x [expr {max([$core xMin], min([$core xMax], ([$box xMin] + [$box xMax]) / 2))}]
            set y [expr {max([$core yMin], min([$core yMax], ([$box yMin] + [$box yMax]) / 2))}]
            set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets [[$bterm getNet] getName]] \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name port_buffer -net_name port_buffer]
            set_dont_touch $buffer
        }

        # Each enable register drives its gate's ENA with nothing between them. Its other
        # loads, the ready logic and the next scan flop, go behind a buffer, and the net
        # to the gate is kept from repair.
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
        place_spares $env(REPORTS)
        global_connect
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

        # port buffers kept through repair
        set unbuffered [lmap bterm [unbuffered_ports] {$bterm getName}]
        if {[llength $unbuffered] > 0} {
            error "place: [llength $unbuffered] ports without a buffer: [lrange $unbuffered 0 9]"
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

# cells added in this step take their supplies
global_connect

save_stage
