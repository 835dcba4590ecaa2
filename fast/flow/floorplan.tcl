source flow/setup.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set site [[lindex [$db getLibs] 0] findSite asap7sc7p5t]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

proc width_of {inst} {
    return [ord::dbu_to_microns [[$inst getMaster] getWidth]]
}

proc height_of {inst} {
    return [ord::dbu_to_microns [[$inst getMaster] getHeight]]
}

proc box_of {inst} {
    set box [$inst getBBox]
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}

proc snap {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}

# cell and macro area of the netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set area [expr {[width_of $inst] * [height_of $inst]}]
    if {[[$inst getMaster] isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# outline of release 1.2, a drop-in for the chip's slots
# The die is fixed, so the starting utilization follows from the grade's own netlist.
set die_width 181.062
set die_height 129.33
set margin [expr {8 * $row_height}]
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, starting utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# macro spacing
# A 2 um halo holds the hold buffers of the SRAM inputs close to their pins.
# Channels keep 14 um of row between the endcaps, the least row that gets taps, and
# two sites more for the rows to snap to the site grid.
set halo 2.0
set least_row 14.0
set endcap [ord::dbu_to_microns [[$db findMaster TAPCELL_ASAP7_75t_R] getWidth]]
set channel [snap [expr {$least_row + 2 * ($halo + $endcap + $site_width)}] $site_width]
set west_width 35.0

proc names_of {cells} {
    set names {}
    foreach cell $cells {
        lappend names [get_full_name $cell]
    }
    return [lsort -dictionary $names]
}

set banks [names_of [get_cells u_shape_store.u_bank*.u_macro]]
set queue [names_of [get_cells -filter "ref_name == fakeregfile_64x64" *]]
set table [names_of [get_cells -filter "ref_name == fakeram7_128x64" *]]
if {[llength $banks] != 8 || [llength $queue] != 1 || [llength $table] != 1} {
    error "floorplan: expected 8 banks, one queue and one table macro, found $banks / $queue / $table"
}
set bank [$block findInst [lindex $banks 0]]
set bank_width [width_of $bank]
set bank_height [height_of $bank]

# place_macro puts the pins of a macro on tracks, which can lift it over the core edge
# by part of a track, so such a macro goes down by whole pitches of M4.
set pin_pitch [ord::dbu_to_microns [[[$db getTech] findLayer M4] getPitchY]]
proc place_inside {name x y orientation} {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    set inst [[ord::get_db_block] findInst $name]
    set top [lindex [box_of $inst] 3]
    if {$top > $::core_top + 1e-6} {
        set y [expr {$y - ceil(($top - $::core_top) / $::pin_pitch - 1e-9) * $::pin_pitch}]
        $inst setPlacementStatus PLACED
        place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    }
}

# The two banks of a column stand two M4 tracks apart. The lowest pin of a bank lies
# 48 nm above its edge, and a wire to it must keep 72 nm from the wide obstruction of
# the bank below.
set bank_gap [expr {2 * $pin_pitch}]

# bank block against the north edge
# Four columns of two banks. Columns 0 and 2 are mirrored, so that each pair of columns
# turns its pins to one channel between them, and columns 1 and 2 stand back to back.
set block_left [expr {$core_left + $west_width + 2 * $halo}]
set block_width [expr {4 * $bank_width + 2 * $channel}]
if {$block_left + $block_width + $halo + $least_row + 2 * $endcap > $core_right} {
    error "floorplan: a core of $core_width um leaves no east column beside the bank block"
}
set column_left [list \
    $block_left \
    [expr {$block_left + $bank_width + $channel}] \
    [expr {$block_left + 2 * $bank_width + $channel}] \
    [expr {$block_left + 3 * $bank_width + 2 * $channel}]]
set column_orientation {MY R0 MY R0}
foreach name $banks {
    regexp {u_bank([0-7])} $name -> index
    set column [expr {$index / 2}]
    set x [lindex $column_left $column]
    set orientation [lindex $column_orientation $column]
    if {$index % 2 == 0} {
        place_inside $name $x [expr {$core_top - $bank_height}] $orientation
        set upper_bottom [lindex [box_of [$block findInst $name]] 1]
    } else {
        place_macro -macro_name $name -location [list $x [expr {$upper_bottom - $bank_gap - $bank_height}]] \
            -orientation $orientation
    }
}

# small macros stacked at the north of the west region, pins facing the ports
set queue_inst [$block findInst $queue]
set table_inst [$block findInst $table]
set stack_right [expr {$core_left + $west_width}]
place_inside $queue [expr {$stack_right - [width_of $queue_inst]}] [expr {$core_top - [height_of $queue_inst]}] R0
set queue_bottom [lindex [box_of $queue_inst] 1]
place_inside $table [expr {$stack_right - [width_of $table_inst]}] \
    [expr {$queue_bottom - 2 * $halo - [height_of $table_inst]}] R0

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
        lappend macros $inst
    }
}

# blockages
# A gap too narrow for a tapped row is kept free of cells: between two macros that
# face each other, and between a macro and the core edge.
set blocked 0
set narrow [expr {$least_row + 2 * $halo}]
foreach inst $macros {
    lassign [box_of $inst] x1 y1 x2 y2
    foreach other $macros {
        lassign [box_of $other] ox1 oy1 ox2 oy2
        set low [expr {max($y1, $oy1)}]
        set high [expr {min($y2, $oy2)}]
        if {$ox1 - $x2 > 1e-6 && $ox1 - $x2 < $narrow && $high > $low} {
            create_blockage -region [list $x2 $low $ox1 $high]
            incr blocked
        }
        set low [expr {max($x1, $ox1)}]
        set high [expr {min($x2, $ox2)}]
        if {$oy1 - $y2 > 1e-6 && $oy1 - $y2 < $narrow && $high > $low} {
            create_blockage -region [list $low $y2 $high $oy1]
            incr blocked
        }
    }
    set narrow_edge [expr {$least_row + $halo}]
    if {$x1 - $core_left > 1e-6 && $x1 - $core_left < $narrow_edge} {
        create_blockage -region [list $core_left $y1 $x1 $y2]
        incr blocked
    }
    if {$core_right - $x2 > 1e-6 && $core_right - $x2 < $narrow_edge} {
        create_blockage -region [list $x2 $y1 $core_right $y2]
        incr blocked
    }
    if {$y1 - $core_bottom > 1e-6 && $y1 - $core_bottom < $narrow_edge} {
        create_blockage -region [list $x1 $core_bottom $x2 $y1]
        incr blocked
    }
    if {$core_top - $y2 > 1e-6 && $core_top - $y2 < $narrow_edge} {
        create_blockage -region [list $x1 $y2 $x2 $core_top]
        incr blocked
    }
}
puts "floorplan: $blocked narrow gaps blocked"

# pins
# Every signal pin stands at the place, layer and size of the release 1.2 abstract.
source fast/flow/pins.tcl

# rows, taps and endcaps
# The first tap of a row piece stands one tap distance in, so a distance of 14 um
# gives a tap to every row piece that a channel keeps.
tapcell -distance $least_row -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo -halo_width_y $halo

# clock gates at the south middle, beside the clock pins
set middle [expr {$die_width / 2}]
# Each gate has its enable register to its west, with room for the wider scan flop
# that replaces it, and all stay where they are put.
proc free_site {row x width} {
    set origin [ord::dbu_to_microns [[$row getBBox] xMin]]
    set y [ord::dbu_to_microns [[$row getBBox] yMin]]
    set step [ord::dbu_to_microns [[$row getSite] getWidth]]
    set x [expr {$origin + round(($x - $origin) / $step) * $step}]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![$inst isPlaced]} {
            continue
        }
        lassign [box_of $inst] x1 y1 x2 y2
        if {$y1 <= $y && $y < $y2 && $x1 < $x + $width && $x < $x2} {
            set x [expr {$origin + ceil(($x2 - $origin) / $step - 1e-9) * $step}]
        }
    }
    return $x
}

proc place_beside {inst row x} {
    $inst setOrient [$row getOrient]
    $inst setLocation [ord::microns_to_dbu $x] [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
}

set scan_width [ord::dbu_to_microns [[$db findMaster SDFHx4_ASAP7_75t_R] getWidth]]
set rows {}
foreach row [$block getRows] {
    lassign [lmap value [list [[$row getBBox] xMin] [[$row getBBox] xMax]] {ord::dbu_to_microns $value}] x1 x2
    if {$x1 < $middle - 2 * $scan_width && $x2 > $middle + 2 * $scan_width} {
        lappend rows [list $row [[$row getBBox] yMin]]
    }
}
set rows [lmap entry [lsort -integer -index 1 $rows] {lindex $entry 0}]
proc driver_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return "NULL"
    }
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return [$pin getInst]
        }
    }
    return "NULL"
}

# Each enable register holds the sleep state, so its QN drives ENA with no cell between
# them, and the walk back from ENA finds the register alone.
set index 4
foreach gate_name [names_of [get_cells u_cg_*.u_icg]] {
    set gate [$block findInst $gate_name]
    set chain {}
    set driver [driver_of [$gate findITerm ENA]]
    while {$driver ne "NULL" && [llength $chain] < 4} {
        lappend chain $driver
        set input [$driver findITerm A]
        if {[$driver findITerm CLK] ne "NULL" || $input eq "NULL"} {
            break
        }
        set driver [driver_of $input]
    }
    set width [width_of $gate]
    foreach cell $chain {
        set width [expr {$width + ([$cell findITerm CLK] ne "NULL" ? $scan_width : [width_of $cell])}]
    }
    set row [lindex $rows $index]
    set x [expr {[free_site $row [expr {$middle + [width_of $gate] - $width}] $width] + $width - [width_of $gate]}]
    place_beside $gate $row $x
    foreach cell $chain {
        set x [expr {$x - ([$cell findITerm CLK] ne "NULL" ? $scan_width : [width_of $cell])}]
        place_beside $cell $row $x
    }
    incr index 2
}

# timebase_sync port register
# The pin's budget leaves the register 308 ps from the pin, so it stands in the lowest row
# below the pin, with room for the scan flop that replaces it.
set sync_pin [$block findBTerm timebase_sync]
set sync_box [[lindex [$sync_pin getBPins] 0] getBBox]
set sync_x [ord::dbu_to_microns [expr {([$sync_box xMin] + [$sync_box xMax]) / 2}]]
set sync_register [$block findInst {u_timebase.sync_sampled$_SDFF_PP0_}]
if {$sync_register eq "NULL"} {
    error "floorplan: no timebase_sync port register u_timebase.sync_sampled"
}
set sync_row [lindex $rows 0]
place_beside $sync_register $sync_row [free_site $sync_row [expr {$sync_x - $scan_width / 2}] $scan_width]

# every bank channel must keep its rows
foreach left [list [lindex $column_left 0] [lindex $column_left 2]] {
    set channel_left [expr {$left + $bank_width}]
    set channel_right [expr {$channel_left + $channel}]
    set widest 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set x1 [ord::dbu_to_microns [$box xMin]]
        set x2 [ord::dbu_to_microns [$box xMax]]
        if {$x1 >= $channel_left && $x2 <= $channel_right} {
            set widest [expr {max($widest, $x2 - $x1)}]
        }
    }
    if {$widest < $least_row} {
        error "floorplan: the channel at $channel_left um keeps no row of $least_row um"
    }
    puts [format "floorplan: channel at %.3f um is %.3f um wide with rows of %.3f um" $channel_left $channel $widest]
}

report_design_area
save_stage
