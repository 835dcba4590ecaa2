source flow/setup.tcl
source eco/scan_hookup.tcl

# spare mix of one cluster: kind, master, count, tie of the inputs
# The library has no MUX2, so the mux spare is an AO22 whose select takes one of the
# cluster's inverters. Each kind's inputs are tied so that its output rests at 0.
set spare_mix {
    inv     INVx2_ASAP7_75t_R     2   hi
    nand2   NAND2x1_ASAP7_75t_R   1   hi
    nor2    NOR2x1_ASAP7_75t_R    1   hi
    xor2    XOR2x1_ASAP7_75t_R    1   lo
    mux2    AO22x1_ASAP7_75t_R    1   lo
    aoi22   AOI22x1_ASAP7_75t_R   1   hi
    oai22   OAI22x1_ASAP7_75t_R   1   hi
    tiehi   TIEHIx1_ASAP7_75t_R   1   -
    tielo   TIELOx1_ASAP7_75t_R   1   -
    flop    SDFHx1_ASAP7_75t_R    1   lo
}

# cluster grid: region, columns x and rows y in um
# A point whose cluster would touch a macro or its halo is dropped.
set spare_grid {
    south     {15 45 75 105 135 165}   {14 32}
    channel   {67 119}                 {54 76 98 120}
    west      {9 23 35}                {50 66 82 98 114}
    east      {156 170}                {50 66 82 98 114}
    gates     {84 97}                  {7}
}

set block [ord::get_db_block]
set db [ord::get_db]
set reports $env(REPORTS)
set started [clock seconds]

# new cells
set new_names [dict create]
set in [open $env(NEW_CELLS) r]
while {[gets $in line] >= 0} {
    set name [string trim $line]
    if {$name ne ""} {
        dict set new_names $name 1
    }
}
close $in
set new_cells {}
foreach name [dict keys $new_names] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco place: $name of $env(NEW_CELLS) is not in the design"
    }
    lappend new_cells $inst
}

set synchronizers {}
set in [open $env(SYNC_LIST) r]
while {[gets $in line] >= 0} {
    if {$line ne ""} {
        lappend synchronizers "$line."
    }
}
close $in

proc in_synchronizer {name} {
    foreach prefix $::synchronizers {
        if {[string first $prefix $name] == 0} {
            return 1
        }
    }
    return 0
}

remove_fillers

# start cells
# Start cells are held for the stage and keep dont_touch after it. Release 1.0 is signed off
# with them, and the ECO keeps their places, sizes and wires, so that only the nets of new
# cells are routed again. The repair rounds that follow can therefore size and buffer new
# cells only, and a hold buffer in front of a start cell's pin is refused too.
set start [dict create]
set start_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $new_names $name]} {
        continue
    }
    dict set start $name [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
        [$inst getPlacementStatus]]
    if {![[$inst getMaster] isBlock] && ![regexp {^(TAPCELL|FILLER)} [[$inst getMaster] getName]]} {
        incr start_cells
    }
    $inst setPlacementStatus LOCKED
    $inst setDoNotTouch 1
}
puts "eco place: [dict size $start] start cells held, $start_cells of them standard cells, [llength $new_cells] new"

# legalize the new cells
# The patch puts each new cell at the mean of its neighbours, so a few hundred of them land on
# a few points of a region that is about 60% full, and the legalizer spreads them over free
# sites up to a few rows around. A cell that has to go more than 30 um has no room beside its
# neighbours, and the stage stops rather than stretch its nets. The damaged run sets a lower
# bound through DISPLACEMENT_LIMIT.
set displacement_limit 30.0
if {[info exists env(DISPLACEMENT_LIMIT)]} {
    set displacement_limit $env(DISPLACEMENT_LIMIT)
}
set moves {}
foreach inst $new_cells {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        error "eco place: new cell [$inst getName] is not placed"
    }
    dict set origins [$inst getName] [center_of $inst]
}
if {[llength $new_cells] > 0} {
    detailed_placement
    foreach inst $new_cells {
        lappend moves [list [$inst getName] [distance [dict get $origins [$inst getName]] [center_of $inst]]]
    }
    set moves [lsort -integer -decreasing -index 1 $moves]
}
set out [open $reports/eco_legalize.txt w]
puts $out "# new cell, displacement in um, largest first"
foreach move $moves {
    puts $out [format "%-48s %8s" [lindex $move 0] [microns [lindex $move 1]]]
}
close $out
set largest 0.0
if {[llength $moves] > 0} {
    set largest [ord::dbu_to_microns [lindex $moves 0 1]]
    puts [format "eco place: largest displacement %.2f um, %s" $largest [lindex $moves 0 0]]
}
if {$largest > $displacement_limit} {
    error "eco place: [lindex $moves 0 0] moved $largest um, more than $displacement_limit um from its neighbours"
}
foreach inst $new_cells {
    $inst setPlacementStatus LOCKED
}

# spare masters, from the cells that the flow may use
set masters [dict create]
foreach {kind master_name count tie} $spare_mix {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco place: no master $master_name"
    }
    foreach pattern $env(DONT_USE) {
        if {[string match $pattern $master_name] && ![string match SDFH* $master_name]} {
            error "eco place: spare $master_name is a dont_use cell"
        }
    }
    dict set masters $kind $master
}

# cluster points
set macro_halo 2.0
set cluster_reach 3.0
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
            [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    }
}
set clusters {}
foreach {region columns rows} $spare_grid {
    set index 0
    foreach y $rows {
        foreach x $columns {
            set clear 1
            foreach box $macros {
                lassign $box x1 y1 x2 y2
                set margin [expr {$macro_halo + $cluster_reach}]
                if {$x > $x1 - $margin && $x < $x2 + $margin && $y > $y1 - $margin && $y < $y2 + $margin} {
                    set clear 0
                }
            }
            if {!$clear} {
                puts "eco place: no $region cluster at $x $y, on a macro"
                continue
            }
            incr index
            lappend clusters [list $region$index $x $y]
        }
    }
}

# spare cells
# Each cluster starts as three short rows about its point, and legalization takes it to
# the nearest free sites.
set spare_cells {}
set spare_flops {}
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
foreach cluster $clusters {
    lassign $cluster name x y
    set ties [dict create]
    foreach kind {tiehi tielo} {
        set inst [odb::dbInst_create $block [dict get $masters $kind] spare_${name}_${kind}_0]
        set net [odb::dbNet_create $block spare_${name}_[string range $kind 3 end]]
        [$inst findITerm [expr {$kind eq "tiehi" ? "H" : "L"}]] connect $net
        dict set ties [string range $kind 3 end] $net
    }
    set row_x [lrepeat 3 [expr {$x - 0.9}]]
    set position 0
    foreach {kind master_name count tie} $spare_mix {
        for {set number 0} {$number < $count} {incr number} {
            if {$kind in {tiehi tielo}} {
                set inst [$block findInst spare_${name}_${kind}_0]
            } else {
                set inst [odb::dbInst_create $block [dict get $masters $kind] spare_${name}_${kind}_$number]
                foreach iterm [$inst getITerms] {
                    set pin [[$iterm getMTerm] getName]
                    if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
                        continue
                    }
                    if {$kind eq "flop" && $pin ne "D"} {
                        continue
                    }
                    $iterm connect [dict get $ties $tie]
                }
                if {$kind eq "flop"} {
                    lappend spare_flops $inst
                }
            }
            set row [expr {$position % 3}]
            set cell_x [lindex $row_x $row]
            set cell_y [expr {$y + ($row - 1) * $row_height}]
            $inst setLocation [ord::microns_to_dbu $cell_x] [ord::microns_to_dbu $cell_y]
            $inst setPlacementStatus PLACED
            lset row_x $row [expr {$cell_x + [ord::dbu_to_microns [[$inst getMaster] getWidth]]}]
            dict set spare_cluster [$inst getName] $name
            lappend spare_cells $inst
            incr position
        }
    }
}
global_connect
detailed_placement

# cluster extents
set spread_limit 8.0
set cluster_boxes [dict create]
foreach inst $spare_cells {
    set name [dict get $spare_cluster [$inst getName]]
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $cluster_boxes $name]} {
        lassign [dict get $cluster_boxes $name] x1 y1 x2 y2
        set corners [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
            [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
    }
    dict set cluster_boxes $name $corners
}
foreach cluster $clusters {
    lassign $cluster name x y
    set point [list [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]]
    foreach inst $spare_cells {
        if {[dict get $spare_cluster [$inst getName]] eq $name && \
                [ord::dbu_to_microns [distance $point [center_of $inst]]] > $spread_limit} {
            error "eco place: [$inst getName] landed more than $spread_limit um from its cluster point $x $y"
        }
    }
}

# clock, scan enable and chains
set chain_count 20
set chain_limit 600
set enable_fanout 64
trace_chains $chain_count
set lengths_before [dict create]
dict for {chain flops} $chains {
    dict set lengths_before $chain [llength $flops]
}
set enable_buffers [scan_enable_buffers]
set clock_net [[$block findBTerm clk_core] getNet]
set enable_net [[$block findBTerm scan_en] getNet]

set hooked {}
foreach inst $new_cells {
    set master_name [[$inst getMaster] getName]
    if {[string match DFF* $master_name]} {
        error "eco place: new flop [$inst getName] is $master_name, which has no scan input"
    }
    if {![string match SDF* $master_name]} {
        continue
    }
    if {[in_synchronizer [$inst getName]]} {
        error "eco place: new flop [$inst getName] is a synchronizer stage, which stays off the chains"
    }
    foreach pin {SE SI} {
        if {[net_of $inst $pin] ne $enable_net} {
            error "eco place: new flop [$inst getName] has $pin off scan_en"
        }
    }
    set branch_net [net_of $inst CLK]
    lappend hooked [concat [list $inst [$branch_net getName]] [hook_up $inst $branch_net]]
}
foreach inst $spare_flops {
    lappend hooked [concat [list $inst [$clock_net getName]] [hook_up $inst $clock_net]]
}

# checks
set changed {}
dict for {name entry} $start {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend changed "$name removed"
    } elseif {[list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] ne [lrange $entry 0 2]} {
        lassign $entry master location orient
        lappend changed "$name $master at [join $location] $orient, now [[$inst getMaster] getName] at\
            [join [$inst getLocation]] [$inst getOrient]"
    }
}
if {[llength $changed] > 0} {
    error "eco place: [llength $changed] start cells changed: [join [lrange $changed 0 9] {; }]"
}

foreach {port net} [list clk_core $clock_net scan_en $enable_net] {
    set loads [lmap iterm [$net getITerms] {pin_name $iterm}]
    if {[llength $loads] != 1} {
        error "eco place: $port drives [llength $loads] pins: [lrange $loads 0 9]"
    }
}

# every chain traced again from its ports
set lengths_after [dict create]
dict for {chain flops} $chains {
    dict set lengths_after $chain [llength $flops]
}
trace_chains $chain_count
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr scan_flops
        if {![dict exists $chain_of [$inst getName]]} {
            error "eco place: scan flop [$inst getName] is on no chain"
        }
        set clock [clock_port [net_of $inst CLK]]
        if {$clock ne [chain_clock [dict get $chain_of [$inst getName]]]} {
            error "eco place: [$inst getName] on $clock sits on chain [dict get $chain_of [$inst getName]]"
        }
    }
}
dict for {chain flops} $chains {
    if {[llength $flops] != [dict get $lengths_after $chain] || [llength $flops] > $chain_limit} {
        error "eco place: chain $chain traces to [llength $flops] flops, [dict get $lengths_after $chain] expected"
    }
    if {[in_synchronizer [[lindex $flops end] getName]]} {
        error "eco place: chain $chain ends on synchronizer [[lindex $flops end] getName]"
    }
}
puts "eco place: $scan_flops scan flops on $chain_count chains"

check_placement

# placement status back
dict for {name entry} $start {
    [$block findInst $name] setPlacementStatus [lindex $entry 3]
}
foreach inst $new_cells {
    $inst setPlacementStatus PLACED
}
# Spare flops stay free: they are live sinks of the clock tree and links of the chains, so the
# repair rounds must be able to size them and buffer their nets, and a dont_touch flop
# stops the tree builder.
foreach inst $spare_cells {
    $inst setDoNotTouch [expr {$inst ni $spare_flops}]
}

# reports
set out [open $reports/eco_new_sinks.txt w]
puts $out "# new clock sink, its leaf buffer, distance in um, branch net it came on"
foreach entry $hooked {
    lassign $entry inst branch leaf gap
    puts $out [format "%-44s %-24s %8s  %s" [$inst getName] [$leaf getName] [microns $gap] $branch]
}
close $out

set kinds [dict create]
foreach inst $spare_cells {
    regexp {^spare_[a-z]+[0-9]+_([a-z0-9]+)_[0-9]+$} [$inst getName] -> kind
    dict incr kinds "$kind [[$inst getMaster] getName]"
}
set out [open $reports/eco_spares.txt w]
puts $out [format "spare cells %d, %.2f %% of the %d standard cells of the start, in %d clusters" \
    [llength $spare_cells] [expr {100.0 * [llength $spare_cells] / $start_cells}] $start_cells [llength $clusters]]
puts $out ""
puts $out [format "%-8s %-24s %6s" kind master count]
dict for {key count} $kinds {
    puts $out [format "%-8s %-24s %6d" {*}$key $count]
}
puts $out ""
puts $out [format "%-10s %8s %8s %6s   %s" cluster x y cells "extent x1 y1 x2 y2 (um)"]
foreach cluster $clusters {
    lassign $cluster name x y
    set count [llength [lsearch -all -exact [dict values $spare_cluster] $name]]
    puts $out [format "%-10s %8.2f %8.2f %6d   %s" $name $x $y $count \
        [join [lmap value [dict get $cluster_boxes $name] {microns $value}] " "]]
}
close $out

set out [open $reports/eco_chains.txt w]
puts $out "# chain, clock, length before and after, then each flop put in and the flop it follows"
dict for {chain flops} $chains {
    if {[dict get $lengths_before $chain] == [llength $flops]} {
        continue
    }
    puts $out "chain $chain [chain_clock $chain] [dict get $lengths_before $chain] [llength $flops]"
    foreach entry $hooked {
        lassign $entry inst branch leaf gap buffer hooked_chain after
        if {$hooked_chain == $chain} {
            puts $out [format "  %-44s after %s" [$inst getName] [$after getName]]
        }
    }
}
close $out

save_stage
set out [open $env(STAGE_OUTPUT).new w]
foreach inst [concat $new_cells $spare_cells] {
    puts $out [$inst getName]
}
close $out
puts "eco place: [llength $new_cells] new cells, [llength $spare_cells] spare cells, [llength $hooked] flops hooked up\
    in [expr {[clock seconds] - $started}] s"
