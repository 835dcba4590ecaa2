source flow/setup.tcl
source lp/flow/spares.tcl

# spare cluster grid of the derivative's outline, in the regions and pitches of release 3.0
# The south band takes three rows, each bank channel a column, and the west and east ends
# of the band the finer grid of the register and output logic.
proc spare_grid_of_outline {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    lassign [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {ord::dbu_to_microns $value}] \
        left bottom right top
    set banks {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match u_shape_store.u_bank* [$inst getName]]} {
            set box [$inst getBBox]
            lappend banks [lmap value [list [$box xMin] [$box yMin] [$box xMax]] {ord::dbu_to_microns $value}]
        }
    }
    set banks [lsort -real -index 0 $banks]
    set band_top [tcl::mathfunc::min {*}[lmap box $banks {lindex $box 1}]]

    set south_columns {}
    for {set x [expr {$left + 15}]} {$x < $right - 10} {set x [expr {$x + 30}]} {
        lappend south_columns $x
    }
    set south_rows {}
    for {set y [expr {$bottom + 12}]} {$y < $band_top - 6} {set y [expr {$y + 18}]} {
        lappend south_rows $y
    }
    set channel_columns {}
    foreach {west east} $banks {
        lappend channel_columns [expr {([lindex $west 2] + [lindex $east 0]) / 2}]
    }
    set channel_rows {}
    for {set y [expr {$band_top + 10}]} {$y < $top - 5} {set y [expr {$y + 22}]} {
        lappend channel_rows $y
    }
    set end_rows {}
    for {set y [expr {$bottom + 6}]} {$y < $band_top - 4} {set y [expr {$y + 16}]} {
        lappend end_rows $y
    }
    set middle [expr {($left + $right) / 2}]
    return [list \
        south   $south_columns                                      $south_rows \
        channel $channel_columns                                    $channel_rows \
        west    [list [expr {$left + 7}] [expr {$left + 21}]]       $end_rows \
        east    [list [expr {$right - 25}] [expr {$right - 11}]]    $end_rows \
        gates   [list [expr {$middle - 6.5}] [expr {$middle + 6.5}]] [list [expr {$bottom + 4.8}]]]
}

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

        # scan_en tree
        # Repair sizes the tree by load alone, which left one net of the derivative's channels
        # with 96 flops, so a net over 64 loads is cut into halves along its longer side, each
        # behind a buffer of its own.
        set nets [list [[$block findBTerm scan_en] getNet]]
        while {[llength $nets] > 0} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            set loads {}
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} {
                    set box [[$iterm getInst] getBBox]
                    lappend loads [list $iterm [$box xMin] [$box yMin]]
                }
            }
            if {[llength $loads] > 64} {
                set xs [lmap load $loads {lindex $load 1}]
                set ys [lmap load $loads {lindex $load 2}]
                set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
                set loads [lsort -integer -index $axis $loads]
                set half [expr {[llength $loads] / 2}]
                foreach part [list [lrange $loads 0 [expr {$half - 1}]] [lrange $loads $half end]] {
                    set pins [lmap load $part {
                        set iterm [lindex $load 0]
                        get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
                    }]
                    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $pins \
                        -buffer_name scan_enable_split -net_name scan_enable_split
                }
                lappend nets $net
                continue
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
        repair_timing -setup
    }

    detail {
        set spare_grid [spare_grid_of_outline]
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

        source long/flow/report.tcl
        write_verilog $env(STAGE_OUTPUT).v
    }
}

# cells added in this step take their supplies
global_connect

save_stage
