# spare cells for later metal-only changes
# The mix and grid are those of release 1.1. Every input is tied so that each output rests
# at 0, and the spare flip-flops have their clock tied low as well and stay off the scan
# chains, so they draw no clock power. A change that uses one hooks its clock to the
# nearest leaf of its branch and stitches it into the nearest chain of that clock.

# spare mix of one cluster: kind, master, count, tie of the inputs
# The library has no MUX2, so the mux spare is an AO22 whose select takes one of the
# cluster's inverters.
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

proc place_spares {reports} {
    set block [ord::get_db_block]
    set db [ord::get_db]

    set masters [dict create]
    foreach {kind master_name count tie} $::spare_mix {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "spares: no master $master_name"
        }
        dict set masters $kind $master
    }

    # cluster points
    set margin 5.0
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend macros [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
                ord::dbu_to_microns $value}]
        }
    }
    set clusters {}
    foreach {region columns rows} $::spare_grid {
        set index 0
        foreach y $rows {
            foreach x $columns {
                set clear 1
                foreach box $macros {
                    lassign $box x1 y1 x2 y2
                    if {$x > $x1 - $margin && $x < $x2 + $margin && $y > $y1 - $margin && $y < $y2 + $margin} {
                        set clear 0
                    }
                }
                if {$clear} {
                    incr index
                    lappend clusters [list $region$index $x $y]
                }
            }
        }
    }

    # Each cluster starts as three short rows about its point, and legalization takes it
    # to the nearest free sites.
    set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
    set spares {}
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
        foreach {kind master_name count tie} $::spare_mix {
            for {set number 0} {$number < $count} {incr number} {
                if {$kind in {tiehi tielo}} {
                    set inst [$block findInst spare_${name}_${kind}_0]
                } else {
                    set inst [odb::dbInst_create $block [dict get $masters $kind] spare_${name}_${kind}_$number]
                    foreach iterm [$inst getITerms] {
                        if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
                            $iterm connect [dict get $ties $tie]
                        }
                    }
                }
                set row [expr {$position % 3}]
                set cell_x [lindex $row_x $row]
                $inst setLocation [ord::microns_to_dbu $cell_x] [ord::microns_to_dbu [expr {$y + ($row - 1) * $row_height}]]
                $inst setPlacementStatus PLACED
                lset row_x $row [expr {$cell_x + [ord::dbu_to_microns [[$inst getMaster] getWidth]]}]
                lappend spares $inst
                incr position
            }
        }
    }

    # Repair must neither size the spares nor buffer their ties.
    foreach inst $spares {
        $inst setDoNotTouch 1
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm isOutputSignal]} {
                $net setDoNotTouch 1
            }
        }
    }

    set kinds [dict create]
    foreach inst $spares {
        dict incr kinds [[$inst getMaster] getName]
    }
    set out [open $reports/spares.txt w]
    puts $out "[llength $spares] spare cells in [llength $clusters] clusters"
    dict for {master count} $kinds {
        puts $out [format "%-24s %4d" $master $count]
    }
    close $out
    puts "spares: [llength $spares] cells in [llength $clusters] clusters"
    return $spares
}
