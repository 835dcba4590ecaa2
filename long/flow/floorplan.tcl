source flow/setup.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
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

proc names_of {cells} {
    set names {}
    foreach cell $cells {
        lappend names [get_full_name $cell]
    }
    return [lsort -dictionary $names]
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

# outline: the die 1.4 to 1, cells and macros filling 54% of the core
# The core height solves (width + 2 margin) = 1.4 (height + 2 margin) with width x height
# the core area, so that the die and not only the core keeps the ratio.
set utilization 0.54
set aspect 1.4
set margin [expr {8 * $row_height}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set linear [expr {2.0 * $margin * ($aspect - 1.0)}]
set core_height [snap [expr {(-$linear + sqrt($linear * $linear + 4.0 * $aspect * $core_area)) / (2.0 * $aspect)}] $row_height]
set die_height [expr {$core_height + 2 * $margin}]
set core_width [snap [expr {$aspect * $die_height - 2 * $margin}] $site_width]
set die_width [expr {$core_width + 2 * $margin}]
set ratio [expr {$die_width / $die_height}]
if {$ratio < 1.398 || $ratio > 1.402} {
    error "floorplan: die ratio $ratio is off 1.4"
}
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.3f x %.3f um (%.1f um2), die %.3f x %.3f um (%.1f um2, %.4f to 1), starting utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height [expr {$core_width * $core_height}] \
    $die_width $die_height [expr {$die_width * $die_height}] $ratio \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# macros
set banks [names_of [get_cells u_shape_store.u_bank*.u_macro]]
set queue [names_of [get_cells -filter "ref_name == fakeregfile_64x64" *]]
set table [names_of [get_cells -filter "ref_name == fakeram7_128x64" *]]
if {[llength $banks] != 8 || [llength $queue] != 1 || [llength $table] != 1} {
    error "floorplan: expected 8 banks, one queue and one table macro, found $banks / $queue / $table"
}
set bank [$block findInst [lindex $banks 0]]
set bank_width [width_of $bank]
set bank_height [height_of $bank]

# macro spacing
# A 2 um halo holds the hold buffers of the SRAM inputs close to their pins.
# A channel keeps at least 14 um of row between the endcaps, the least row that gets taps,
# and two sites more for the rows to snap to the site grid.
set halo 2.0
set least_row 14.0
set endcap [ord::dbu_to_microns [[$db findMaster TAPCELL_ASAP7_75t_R] getWidth]]
set row_channel [snap [expr {$least_row + 2 * ($halo + $endcap + $site_width)}] $site_width]
set west_width 35.0

# signals that leave a channel southward
# Every net on a bank input crosses the channel once, and each read word leaves it from the
# registers that the banks' read data reach.
proc registers_reached {nets} {
    set registers [dict create]
    set seen [dict create]
    for {set level 0} {$level < 4 && [llength $nets] > 0} {incr level} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isOutputSignal] || [[$inst getMaster] isBlock] || [dict exists $seen [$inst getName]]} {
                    continue
                }
                dict set seen [$inst getName] 1
                if {[$inst findITerm CLK] ne "NULL"} {
                    dict set registers [$inst getName] 1
                    continue
                }
                foreach pin [$inst getITerms] {
                    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                        lappend next [$pin getNet]
                    }
                }
            }
        }
        set nets $next
    }
    return [dict size $registers]
}

proc channel_signals {names} {
    set inputs [dict create]
    set read_nets {}
    foreach name $names {
        foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                lappend read_nets $net
            } else {
                dict set inputs [$net getName] 1
            }
        }
    }
    return [list [dict size $inputs] [registers_reached $read_nets]]
}

# The signals may take half of the vertical tracks on M3, M5 and M7 across the channel. The
# other half is left to the channel's own nets, its clock and the supply straps on M5.
set track_share 0.5
set tracks_per_um 0.0
foreach layer_name {M3 M5 M7} {
    set pitch [ord::dbu_to_microns [[$tech findLayer $layer_name] getPitchX]]
    set tracks_per_um [expr {$tracks_per_um + 1.0 / $pitch}]
}

# bank block against the north edge
# Eight columns of one bank. Banks 2c (MY) and 2c + 1 (R0) turn their pins to channel c
# between them, and the pairs stand back to back.
set channels {}
for {set pair 0} {$pair < 4} {incr pair} {
    set pair_banks [list [lindex $banks [expr {2 * $pair}]] [lindex $banks [expr {2 * $pair + 1}]]]
    lassign [channel_signals $pair_banks] inputs words
    set signals [expr {$inputs + $words}]
    set track_channel [snap [expr {$signals / ($track_share * $tracks_per_um)}] $site_width]
    set width [expr {max($row_channel, $track_channel)}]
    lappend channels $width
    puts [format "floorplan: channel %d carries %d signals (%d bank inputs, %d read registers), %.3f um of tracks, %.3f um of rows, %.3f um wide" \
        $pair $signals $inputs $words $track_channel $row_channel $width]
}
set block_width [expr {8 * $bank_width + [tcl::mathop::+ {*}$channels]}]
if {$block_width > $core_width} {
    error "floorplan: a bank block of $block_width um is wider than the core of $core_width um"
}

# The width that the core leaves beside the block is too narrow for a tapped row, so it goes
# to the channels, and the block stands at the middle of the core with the bank clock pins
# evenly about the clock root at the south middle.
set extra [expr {floor(($core_width - $block_width) / 4 / $site_width + 1e-9) * $site_width}]
set channels [lmap width $channels {expr {$width + $extra}}]
set block_width [expr {8 * $bank_width + [tcl::mathop::+ {*}$channels]}]
puts [format "floorplan: bank block %.3f x %.3f um, channels %s um" $block_width $bank_height \
    [join [lmap width $channels {format %.3f $width}] ", "]]
set block_left [snap [expr {$core_left + ($core_width - $block_width) / 2}] $site_width]
set column_left {}
set x $block_left
for {set pair 0} {$pair < 4} {incr pair} {
    lappend column_left $x
    set x [expr {$x + $bank_width + [lindex $channels $pair]}]
    lappend column_left $x
    set x [expr {$x + $bank_width}]
}

# place_macro puts the pins of a macro on tracks, which can lift it over the core edge
# by part of a track, so such a macro goes down by whole pitches of M4.
set pin_pitch [ord::dbu_to_microns [[$tech findLayer M4] getPitchY]]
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

foreach name $banks {
    regexp {u_bank([0-7])} $name -> index
    set orientation [expr {$index % 2 == 0 ? "MY" : "R0"}]
    place_inside $name [lindex $column_left $index] [expr {$core_top - $bank_height}] $orientation
}
set block_bottom [tcl::mathfunc::min {*}[lmap name $banks {lindex [box_of [$block findInst $name]] 1}]]

# queue and table at the west end of the south band
# They keep release 3.0's 35 um west region with their pins facing the ports. The table
# stands on the core's south edge and the queue above it, toward the command pins.
set queue_inst [$block findInst $queue]
set table_inst [$block findInst $table]
set stack_right [expr {$core_left + $west_width}]
place_macro -macro_name $table -location [list [expr {$stack_right - [width_of $table_inst]}] $core_bottom] \
    -orientation R0
set table_top [lindex [box_of $table_inst] 3]
place_macro -macro_name $queue -location [list [expr {$stack_right - [width_of $queue_inst]}] \
    [expr {$table_top + 2 * $halo}]] -orientation R0
if {[lindex [box_of $queue_inst] 3] > $block_bottom - $halo} {
    error "floorplan: the queue reaches into the bank block"
}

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

set middle [expr {$die_width / 2}]
source long/flow/pins.tcl

# rows, taps and endcaps
# The first tap of a row piece stands one tap distance in, so a distance of 14 um
# gives a tap to every row piece that a channel keeps.
tapcell -distance $least_row -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo -halo_width_y $halo

# clock gates at the south middle, beside the clock pins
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

set scan_width [ord::dbu_to_microns [[$db findMaster SDFHx4_ASAP7_75t_R] getWidth]]
set rows {}
foreach row [$block getRows] {
    lassign [lmap value [list [[$row getBBox] xMin] [[$row getBBox] xMax]] {ord::dbu_to_microns $value}] x1 x2
    if {$x1 < $middle - 2 * $scan_width && $x2 > $middle + 2 * $scan_width} {
        lappend rows [list $row [[$row getBBox] yMin]]
    }
}
set rows [lmap entry [lsort -integer -index 1 $rows] {lindex $entry 0}]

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
set sync_row {}
foreach row [$block getRows] {
    lassign [lmap value [list [[$row getBBox] xMin] [[$row getBBox] yMin] [[$row getBBox] xMax]] {
        ord::dbu_to_microns $value}] x1 y1 x2
    if {abs($y1 - $core_bottom) < 1e-6 && $x1 <= $sync_x - $scan_width && $x2 >= $sync_x + $scan_width} {
        set sync_row $row
    }
}
if {$sync_row eq ""} {
    error "floorplan: no row below the timebase_sync pin at $sync_x um"
}
place_beside $sync_register $sync_row [free_site $sync_row [expr {$sync_x - $scan_width / 2}] $scan_width]

# every bank channel must keep its rows
for {set pair 0} {$pair < 4} {incr pair} {
    set channel_left [expr {[lindex $column_left [expr {2 * $pair}]] + $bank_width}]
    set channel_right [lindex $column_left [expr {2 * $pair + 1}]]
    set widest 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set x1 [ord::dbu_to_microns [$box xMin]]
        set x2 [ord::dbu_to_microns [$box xMax]]
        if {$x1 >= $channel_left - 1e-6 && $x2 <= $channel_right + 1e-6} {
            set widest [expr {max($widest, $x2 - $x1)}]
        }
    }
    if {$widest < $least_row} {
        error "floorplan: channel $pair at $channel_left um keeps no row of $least_row um"
    }
    puts [format "floorplan: channel %d from %.3f to %.3f um with rows of %.3f um" $pair $channel_left \
        $channel_right $widest]
}

report_design_area
save_stage
