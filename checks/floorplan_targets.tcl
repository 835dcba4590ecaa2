# targets
set utilization_target 54.0
set aspect_target 1.4
set aspect_tolerance 0.01
set bank_master fakeram_256x64
set bank_count 8
set bank_columns 4
set macro_masters {fakeram_256x64 fakeram7_128x64 fakeregfile_64x64}
set channel_min 18.0
set least_row 14.0
# a channel keeps one tapped row between the halos of the macros on either side
set halo [expr {($channel_min - $least_row) / 2}]
set clock_window 0.05
set chain_count 20
set chain_max 600
set signal_layers {M2 M7}
set supply_layers {M8 M9}
set sync_modules {shiraz_sync shiraz_reset_sync}
set top shiraz_awg
set macro_orientations {R0 MY}

# a level of its own names its top, macros, bank block, macro orientations and synchronizers
foreach {name variable} {TOP top CHECK_MACROS macro_masters BANK_MASTER bank_master BANK_COLUMNS bank_columns
        SYNC_MODULES sync_modules MACRO_ORIENTATIONS macro_orientations} {
    if {[info exists env($name)] && $env($name) ne ""} {
        set $variable $env($name)
    }
}

set failures 0

proc result {name value limit ok} {
    puts [format "%-40s %-22s %-22s %s" $name $value $limit [expr {$ok ? "PASS" : "FAIL"}]]
    if {!$ok} {
        incr ::failures
    }
}

proc detail {lines} {
    foreach line [lrange $lines 0 9] {
        puts "    $line"
    }
    if {[llength $lines] > 10} {
        puts "    ... [expr {[llength $lines] - 10}] more"
    }
}

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

proc box_of {object} {
    if {[catch {$object getBBox} box]} {
        set box $object
    }
    return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc finish {} {
    if {$::failures > 0} {
        puts "floorplan targets: $::failures failed"
        exit 1
    }
    puts "floorplan targets: all passed"
    exit 0
}

# layout
set platform [file join $env(FLOW_HOME) platforms asap7 lef]
set lefs [list [file join $platform asap7_tech_1x_201209.lef]]
foreach flavor {R L SL} {
    lappend lefs [file join $platform asap7sc7p5t_28_${flavor}_1x_220121a.lef]
}
foreach macro $macro_masters {
    lappend lefs [file join $platform $macro.lef]
}
set def_file $env(PLACED_DEF)
if {[catch {
    foreach lef $lefs {
        read_lef $lef
    }
    read_def $def_file
} message]} {
    result "read layout" [file tail $def_file] "readable" 0
    detail [list $message]
    finish
}
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
    result "read layout" [file tail $def_file] "readable" 0
    finish
}

# flow settings
set settings_text ""
foreach pattern $env(FLOW_SETTINGS) {
    foreach file [glob -nocomplain $pattern] {
        set channel [open $file]
        append settings_text [read $channel] "\n"
        close $channel
    }
}
if {$settings_text eq ""} {
    result "read flow settings" "none" $env(FLOW_SETTINGS) 0
}

# utilization
# With SYNTHESIZED_AREA (cell and macro area of the first synthesis, um2) the outline is fixed,
# and the starting utilization is measured on its core instead of read from the settings.
if {[info exists env(SYNTHESIZED_AREA)]} {
    set synthesized_area $env(SYNTHESIZED_AREA)
} else {
    set utilization_setting ""
    foreach pattern {{\mset\s+utilization\s+([0-9.]+)} {\mCORE_UTILIZATION\)?\s*[?:]?=?\s*([0-9.]+)}} {
        foreach {match value} [regexp -all -inline $pattern $settings_text] {
            lappend utilization_setting [expr {$value <= 1.0 ? 100.0 * $value : $value}]
        }
    }
    if {[llength $utilization_setting] == 0} {
        result "starting utilization (setting)" "none found" "$utilization_target %" 0
    } else {
        set ok 1
        foreach value $utilization_setting {
            if {abs($value - $utilization_target) > 0.05} {
                set ok 0
            }
        }
        result "starting utilization (setting)" "[join $utilization_setting { }] %" "$utilization_target %" $ok
    }
}

set die [box_of [$block getDieArea]]
lassign $die die_left die_bottom die_right die_top
set core_left 1e9
set core_bottom 1e9
set core_right -1e9
set core_top -1e9
foreach row [$block getRows] {
    lassign [box_of $row] x1 y1 x2 y2
    set core_left [expr {min($core_left, $x1)}]
    set core_bottom [expr {min($core_bottom, $y1)}]
    set core_right [expr {max($core_right, $x2)}]
    set core_top [expr {max($core_top, $y2)}]
}
if {$core_right < $core_left} {
    result "core rows" "none" "present" 0
    finish
}
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]

# The core is that of the given outline, with the margins of this layout. A figure above the
# target is a note, since the outline and not the utilization is set.
if {[info exists synthesized_area]} {
    set fixed_core $core_area
    if {[info exists env(DIE_OUTLINE)] && [llength $env(DIE_OUTLINE)] == 2} {
        lassign $env(DIE_OUTLINE) outline_width outline_height
        set fixed_core [expr {($outline_width - ($core_left - $die_left) - ($die_right - $core_right))
            * ($outline_height - ($core_bottom - $die_bottom) - ($die_top - $core_top))}]
    }
    if {[llength $synthesized_area] != 2 || ![string is double -strict [lindex $synthesized_area 0]]
        || ![string is double -strict [lindex $synthesized_area 1]]} {
        result "starting utilization (synthesis)" "no area" "$utilization_target %" 0
    } else {
        lassign $synthesized_area cell_area macro_area
        set starting [expr {100.0 * ($cell_area + $macro_area) / $fixed_core}]
        set value [format "%.1f %%" $starting]
        if {[info exists env(UTILIZATION_TOLERANCE)] && $env(UTILIZATION_TOLERANCE) ne ""} {
            # an outline sized from the synthesis must meet the target within the tolerance
            set tolerance $env(UTILIZATION_TOLERANCE)
            result "starting utilization (synthesis)" $value "$utilization_target +- $tolerance %" \
                [expr {abs($starting - $utilization_target) <= $tolerance}]
        } elseif {$starting <= $utilization_target} {
            result "starting utilization (synthesis)" $value "<= $utilization_target %" 1
        } else {
            puts [format "%-40s %-22s %-22s %s" "starting utilization (synthesis)" $value \
                "<= $utilization_target %" "NOTE, above the target"]
        }
        detail [list [format "cells %.1f um2 and macros %.1f um2 of synthesis, core %.1f um2" \
            $cell_area $macro_area $fixed_core]]
    }
}

set macros {}
set cells {}
set used_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set used_area [expr {$used_area + $area}]
        continue
    }
    if {[string match CORE_SPACER* $type] || [regexp {^(DECAP|FILLER)} [$master getName]]} {
        continue
    }
    set used_area [expr {$used_area + $area}]
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        incr unplaced
    } else {
        lappend cells $inst
    }
}
result "standard cells placed" "[llength $cells] of [expr {[llength $cells] + $unplaced}]" "all" [expr {$unplaced == 0}]
puts [format "%-40s %-22s %-22s %s" "placed utilization" [format "%.1f %%" [expr {100.0 * $used_area / $core_area}]] "reported only" "INFO"]

# outline
if {[info exists env(DIE_OUTLINE)] && $env(DIE_OUTLINE) ne ""} {
    lassign $env(DIE_OUTLINE) outline_width outline_height
    set width [expr {$die_right - $die_left}]
    set height [expr {$die_top - $die_bottom}]
    result "die outline (um)" [format "%.3f x %.3f" $width $height] "$outline_width x $outline_height" \
        [expr {abs($width - $outline_width) < 0.0005 && abs($height - $outline_height) < 0.0005}]
}
set aspect [expr {($die_right - $die_left) / ($die_top - $die_bottom)}]
result "die aspect ratio" [format "%.4f" $aspect] [format "%.2f +- %.0f %%" $aspect_target [expr {100 * $aspect_tolerance}]] \
    [expr {abs($aspect / $aspect_target - 1.0) <= $aspect_tolerance}]

# macros
set wrong {}
foreach inst $macros {
    if {[$inst getOrient] ni $macro_orientations} {
        lappend wrong "[$inst getName] [$inst getOrient]"
    }
}
result "macro orientation [join $macro_orientations { or }]" "[expr {[llength $macros] - [llength $wrong]}] of [llength $macros]" "all" \
    [expr {[llength $wrong] == 0 && [llength $macros] > 0}]
detail $wrong

proc overlaps {low1 high1 low2 high2} {
    return [expr {min($high1, $high2) - max($low1, $low2) > 1e-6}]
}

# The pin edge of a macro is the side that its signal pins sit on once it is placed.
proc pin_side {inst} {
    lassign [box_of $inst] x1 y1 x2 y2
    set west 0
    set east 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        lassign [box_of $iterm] px1 py1 px2 py2
        if {$px1 - $x1 < $x2 - $px2} {
            incr west
        } else {
            incr east
        }
    }
    return [expr {$west >= $east ? "west" : "east"}]
}

set facing {}
foreach inst $macros {
    lassign [box_of $inst] x1 y1 x2 y2
    set side [pin_side $inst]
    if {$side eq "west"} {
        set space [expr {$x1 - $core_left}]
    } else {
        set space [expr {$core_right - $x2}]
    }
    foreach other $macros {
        if {$other eq $inst} {
            continue
        }
        lassign [box_of $other] ox1 oy1 ox2 oy2
        if {![overlaps $y1 $y2 $oy1 $oy2]} {
            continue
        }
        if {$side eq "west" && $ox2 <= $x1 + 1e-6} {
            set space [expr {min($space, $x1 - $ox2)}]
        }
        if {$side eq "east" && $ox1 >= $x2 - 1e-6} {
            set space [expr {min($space, $ox1 - $x2)}]
        }
    }
    dict set facing [$inst getName] [list $side $space]
}
set narrow {}
set least 1e9
dict for {name entry} $facing {
    lassign $entry side space
    set least [expr {min($least, $space)}]
    if {$space < $channel_min - 1e-6} {
        lappend narrow [format "%s pins %s, %.3f um free" $name $side $space]
    }
}
result "macro pins face a channel" [format "least %.3f um" $least] ">= $channel_min um" \
    [expr {[llength $narrow] == 0 && [llength $macros] > 0}]
detail $narrow

# bank block
set banks {}
foreach inst $macros {
    if {[[$inst getMaster] getName] eq $bank_master} {
        lappend banks $inst
    }
}
set columns [dict create]
foreach inst $banks {
    lassign [box_of $inst] x1 y1 x2 y2
    dict lappend columns [format "%.3f" $x1] $inst
}
set shape_problems {}
if {[llength $banks] != $bank_count} {
    lappend shape_problems "[llength $banks] banks"
}
if {[dict size $columns] != $bank_columns} {
    lappend shape_problems "[dict size $columns] columns"
}
dict for {x members} $columns {
    if {[llength $members] != $bank_count / $bank_columns} {
        lappend shape_problems "column at $x um holds [llength $members] banks"
        continue
    }
    set tops {}
    set bottoms {}
    set orients {}
    foreach inst $members {
        lassign [box_of $inst] x1 y1 x2 y2
        lappend tops $y2
        lappend bottoms $y1
        lappend orients [$inst getOrient]
    }
    if {[llength [lsort -unique $orients]] != 1} {
        lappend shape_problems "column at $x um mixes [join $orients /]"
    }
    set top_edge [tcl::mathfunc::max {*}$tops]
    if {abs($core_top - $top_edge) > 1.0} {
        lappend shape_problems [format "column at %s um ends %.3f um from the north edge" $x [expr {$core_top - $top_edge}]]
    }
    set lower_top [tcl::mathfunc::min {*}$tops]
    set upper_bottom [tcl::mathfunc::max {*}$bottoms]
    if {[llength $members] > 1 && $upper_bottom < $lower_top - 1e-6} {
        lappend shape_problems "column at $x um has overlapping banks"
    }
}
set words {1 one 2 two 4 four 8 eight}
set per_column [expr {$bank_count / $bank_columns}]
result "banks north, [dict get $words $bank_columns] columns of [dict get $words $per_column]" \
    "[llength $banks] banks, [dict size $columns] columns" \
    "$bank_count banks, $bank_columns columns" [expr {[llength $shape_problems] == 0}]
detail $shape_problems

set channels {}
set channel_problems {}
set ordered [lsort -real [dict keys $columns]]
for {set index 0} {$index + 1 < [llength $ordered]} {incr index} {
    set left [lindex [dict get $columns [lindex $ordered $index]] 0]
    set right [lindex [dict get $columns [lindex $ordered [expr {$index + 1}]]] 0]
    if {[pin_side $left] eq "east" && [pin_side $right] eq "west"} {
        set gap [expr {[lindex [box_of $right] 0] - [lindex [box_of $left] 2]}]
        lappend channels [format "%.3f" $gap]
        if {$gap < $channel_min - 1e-6} {
            lappend channel_problems [format "channel at %.3f um is %.3f um" [lindex [box_of $left] 2] $gap]
        }
    }
}
result "bank channels between facing columns" [expr {[llength $channels] ? "[join $channels {, }] um" : "none"}] \
    ">= $channel_min um, [expr {$bank_columns / 2}] of them" \
    [expr {[llength $channels] == $bank_columns / 2 && [llength $channel_problems] == 0}]
detail $channel_problems

# halos
set inside {}
foreach inst $macros {
    lassign [box_of $inst] x1 y1 x2 y2
    set hx1 [expr {$x1 - $halo}]
    set hy1 [expr {$y1 - $halo}]
    set hx2 [expr {$x2 + $halo}]
    set hy2 [expr {$y2 + $halo}]
    foreach cell $cells {
        lassign [box_of $cell] cx1 cy1 cx2 cy2
        if {[overlaps $cx1 $cx2 $hx1 $hx2] && [overlaps $cy1 $cy2 $hy1 $hy2]} {
            lappend inside "[$cell getName] by [$inst getName]"
        }
    }
}
result "standard cells inside a macro halo" [llength $inside] "0 (halo $halo um)" [expr {[llength $inside] == 0}]
detail $inside

# blockages
# A gap beside a macro that is too narrow for a tapped row must be blocked: a gap between two
# macros narrower than a channel, or between a macro and the core edge narrower than a row and
# one halo. Coverage is sampled on a 0.25 um grid.
set blockages {}
foreach blockage [$block getBlockages] {
    lappend blockages [box_of [$blockage getBBox]]
}

proc covered {x1 y1 x2 y2} {
    set step 0.25
    for {set x [expr {$x1 + $step / 2}]} {$x < $x2} {set x [expr {$x + $step}]} {
        for {set y [expr {$y1 + $step / 2}]} {$y < $y2} {set y [expr {$y + $step}]} {
            set hit 0
            foreach box $::blockages {
                lassign $box bx1 by1 bx2 by2
                if {$x >= $bx1 && $x <= $bx2 && $y >= $by1 && $y <= $by2} {
                    set hit 1
                    break
                }
            }
            if {!$hit} {
                return 0
            }
        }
    }
    return 1
}

set gaps {}
foreach inst $macros {
    lassign [box_of $inst] x1 y1 x2 y2
    set name [$inst getName]
    lappend gaps [list $x2 $y1 $core_right $y2 [expr {$core_right - $x2}] edge "$name east" $inst]
    lappend gaps [list $core_left $y1 $x1 $y2 [expr {$x1 - $core_left}] edge "$name west" $inst]
    lappend gaps [list $x1 $y2 $x2 $core_top [expr {$core_top - $y2}] edge "$name north" $inst]
    lappend gaps [list $x1 $core_bottom $x2 $y1 [expr {$y1 - $core_bottom}] edge "$name south" $inst]
    foreach other $macros {
        if {$other eq $inst} {
            continue
        }
        lassign [box_of $other] ox1 oy1 ox2 oy2
        if {$ox1 >= $x2 - 1e-6 && [overlaps $y1 $y2 $oy1 $oy2]} {
            lappend gaps [list $x2 [expr {max($y1, $oy1)}] $ox1 [expr {min($y2, $oy2)}] [expr {$ox1 - $x2}] macro \
                "$name east to [$other getName]" $inst $other]
        }
        if {$oy1 >= $y2 - 1e-6 && [overlaps $x1 $x2 $ox1 $ox2]} {
            lappend gaps [list [expr {max($x1, $ox1)}] $y2 [expr {min($x2, $ox2)}] $oy1 [expr {$oy1 - $y2}] macro \
                "$name north to [$other getName]" $inst $other]
        }
    }
}
set narrow_gaps 0
set open_gaps {}
foreach gap $gaps {
    lassign $gap gx1 gy1 gx2 gy2 width kind name
    set need [expr {$kind eq "edge" ? $least_row + $halo : $least_row + 2 * $halo}]
    if {$width <= 0.05 || $width >= $need - 1e-6} {
        continue
    }
    # a third macro inside the gap means that this is no gap of its own
    set crossed 0
    foreach other $macros {
        if {$other in [lrange $gap 7 end]} {
            continue
        }
        lassign [box_of $other] ox1 oy1 ox2 oy2
        if {[overlaps $gx1 $gx2 $ox1 $ox2] && [overlaps $gy1 $gy2 $oy1 $oy2]} {
            set crossed 1
            break
        }
    }
    if {$crossed} {
        continue
    }
    incr narrow_gaps
    if {![covered $gx1 $gy1 $gx2 $gy2]} {
        lappend open_gaps [format "%s: %.3f um not blocked" $name $width]
    }
}
result "narrow gaps beside macros blocked" "[expr {$narrow_gaps - [llength $open_gaps]}] of $narrow_gaps" "all" \
    [expr {[llength $open_gaps] == 0}]
detail $open_gaps

# pin sides
set sides {
    {dac_*} east
    {cmd_*} west
    {axi_*} west
    {timebase_sync} south
    {clk_*} south
    {rst_*} south
    {scan_*} south
}
set pin_place [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set boxes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] \
                [[$box getTechLayer] getName]]
        }
    }
    dict set pin_place [$bterm getName] $boxes
}
foreach {pattern side} $sides {
    set total 0
    set wrong {}
    dict for {name boxes} $pin_place {
        if {![string match $pattern $name]} {
            continue
        }
        incr total
        if {[llength $boxes] == 0} {
            lappend wrong "$name unplaced"
            continue
        }
        lassign [lindex $boxes 0] x1 y1 x2 y2
        set distance [dict create west [expr {$x1 - $die_left}] east [expr {$die_right - $x2}] \
            south [expr {$y1 - $die_bottom}] north [expr {$die_top - $y2}]]
        set nearest [lindex [lsort -real -stride 2 -index 1 $distance] 0]
        if {$nearest ne $side || [dict get $distance $nearest] > 0.1} {
            lappend wrong "$name on $nearest"
        }
    }
    result "pins $pattern on the $side edge" "[expr {$total - [llength $wrong]}] of $total" "all" \
        [expr {$total > 0 && [llength $wrong] == 0}]
    detail $wrong
}
set middle [expr {($die_left + $die_right) / 2}]
set window [expr {$clock_window * ($die_right - $die_left)}]
set worst 0.0
set clocks 0
dict for {name boxes} $pin_place {
    if {![string match clk_* $name] || [llength $boxes] == 0} {
        continue
    }
    incr clocks
    lassign [lindex $boxes 0] x1 y1 x2 y2
    set worst [expr {max($worst, abs(($x1 + $x2) / 2 - $middle))}]
}
result "clock pins from the south middle" [format "%.2f um" $worst] [format "<= %.2f um" $window] \
    [expr {$clocks == 3 && $worst <= $window}]

# routing layers
proc layer_number {name} {
    if {[regexp {^M([0-9]+)$} $name -> number]} {
        return $number
    }
    return -1
}
set lowest [layer_number [lindex $signal_layers 0]]
set highest [layer_number [lindex $signal_layers 1]]
set layer_settings {}
foreach {match low high} [regexp -all -inline {\-(?:signal|clock)\s+(\S+?)-(\S+)} $settings_text] {
    lappend layer_settings $low $high
}
foreach {match value} [regexp -all -inline {\m(?:MIN|MAX)_ROUTING_LAYER\)?\s*[?:]?=?\s*(\S+)} $settings_text] {
    lappend layer_settings $value
}
foreach {match value} [regexp -all -inline {\-(?:bottom|top)_routing_layer\s+(\S+)} $settings_text] {
    lappend layer_settings $value
}
foreach {match value} [regexp -all -inline {\-(?:hor|ver)_layers\s+(\S+)} $settings_text] {
    lappend layer_settings $value
}
set outside {}
foreach value $layer_settings {
    set number [layer_number $value]
    if {$number < $lowest || $number > $highest} {
        lappend outside $value
    }
}
result "routing layer settings" [expr {[llength $layer_settings] ? [join [lsort -unique $layer_settings] " "] : "none found"}] \
    [join $signal_layers ..] [expr {[llength $layer_settings] > 0 && [llength $outside] == 0}]

set outside {}
dict for {name boxes} $pin_place {
    foreach box $boxes {
        set number [layer_number [lindex $box 4]]
        if {$number < $lowest || $number > $highest} {
            lappend outside "$name on [lindex $box 4]"
        }
    }
}
result "signal pin layers" "[llength $outside] outside" [join $signal_layers ..] [expr {[llength $outside] == 0}]
detail $outside

# Wires are read from the DEF text: a statement with two points or a rectangle is a wire on its
# layer, while a single point with a via only steps through that layer.
set signal_use [dict create]
set supply_use [dict create]
set section ""
set channel [open $def_file]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(SPECIALNETS|NETS)\s} $line -> name]} {
        set section $name
        continue
    }
    if {[regexp {^\s*END\s+(SPECIALNETS|NETS)} $line]} {
        set section ""
        continue
    }
    if {$section eq ""} {
        continue
    }
    if {![regexp {^\s*\+?\s*(?:ROUTED|FIXED|COVER|SHIELD|NEW)\s+(M[0-9]+)\s*(.*)$} $line -> layer rest]} {
        continue
    }
    if {$section eq "NETS"} {
        if {[regexp -all {\(} $rest] >= 2 || [string match "*RECT*" $rest]} {
            dict incr signal_use $layer
        }
    } else {
        dict set supply_use $layer 1
    }
}
close $channel
set outside {}
dict for {layer count} $signal_use {
    set number [layer_number $layer]
    if {$number < $lowest || $number > $highest} {
        lappend outside "$count wires on $layer"
    }
}
if {[dict size $signal_use] == 0} {
    result "signal wire layers" "not routed" [join $signal_layers ..] 1
} else {
    result "signal wire layers" [join [lsort -dictionary [dict keys $signal_use]] " "] [join $signal_layers ..] \
        [expr {[llength $outside] == 0}]
    detail $outside
}
set found {}
foreach layer $supply_layers {
    if {[dict exists $supply_use $layer]} {
        lappend found $layer
    }
}
result "supply straps on [join $supply_layers { and }]" [expr {[llength $found] ? [join $found " "] : "none"}] \
    [join $supply_layers " "] [expr {[llength $found] == [llength $supply_layers]}]

# synchronizer instances from the RTL hierarchy
set modules [dict create]
foreach pattern $env(CHECK_RTL) {
    foreach file [glob -nocomplain $pattern] {
        set channel [open $file]
        set text [read $channel]
        close $channel
        regsub -all {//[^\n]*} $text "" text
        regsub -all {/\*.*?\*/} $text "" text
        foreach body [split [string map {endmodule \x01} $text] \x01] {
            if {[regexp {\mmodule\s+(\w+)} $body -> name]} {
                dict set modules $name $body
            }
        }
    }
}
set instance_pattern {\m(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\s*\(}

proc sync_paths {module prefix} {
    set paths {}
    foreach {match type name} [regexp -all -inline $::instance_pattern [dict get $::modules $module]] {
        if {$type in $::sync_modules} {
            lappend paths $prefix$name
        } elseif {[dict exists $::modules $type] && $type ne $module} {
            lappend paths {*}[sync_paths $type $prefix$name.]
        }
    }
    return $paths
}
set synchronizers {}
if {[dict exists $modules $top]} {
    set synchronizers [sync_paths $top ""]
}

proc is_synchronizer {name} {
    foreach path $::synchronizers {
        if {[string first "$path." $name] == 0} {
            return 1
        }
    }
    return 0
}

set sync_flops 0
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]] || [string match SDF* [[$inst getMaster] getName]]} {
        incr sync_flops [is_synchronizer [$inst getName]]
    }
}
result "synchronizers in the RTL and the layout" "[llength $synchronizers], $sync_flops flops" "some of each" \
    [expr {[llength $synchronizers] > 0 && $sync_flops > 0}]

# scan chains
proc kind_of {inst} {
    set name [[$inst getMaster] getName]
    if {[string match SDF* $name]} {
        return scan
    }
    if {[string match DFF* $name]} {
        return flop
    }
    if {[regexp {^(BUF|HB|CKBUF)} $name]} {
        return buffer
    }
    if {[regexp {^(INV|CKINV)} $name]} {
        return inverter
    }
    if {[string match ICG* $name]} {
        return gate
    }
    return other
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc input_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
        return NULL
    }
    return [$iterm getNet]
}

proc first_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# the AND2 that passes a chain to scan_out while scan_en is high
proc enable_gate {inst iterm} {
    if {![string match AND2x* [[$inst getMaster] getName]]} {
        return 0
    }
    set other [expr {[[$iterm getMTerm] getName] eq "A" ? "B" : "A"}]
    set net [[$inst findITerm $other] getNet]
    set inversions 0
    for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "scan_en"} {
                return [expr {$inversions % 2 == 0}]
            }
        }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin getIoType] eq "OUTPUT"} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq "" || [kind_of $driver] ni {buffer inverter}} {
            return 0
        }
        incr inversions [expr {[kind_of $driver] eq "inverter"}]
        set net [first_input $driver]
    }
    return 0
}

# Scan sinks of a net, through buffers and inverters: SI pins of scan flops and scan_out ports.
proc scan_sinks {net} {
    set sinks {}
    set queue [list $net]
    set seen [dict create]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend sinks [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            set kind [kind_of $inst]
            if {$kind eq "scan" && [[$iterm getMTerm] getName] eq "SI"} {
                lappend sinks [list flop $inst]
            } elseif {$kind in {buffer inverter} || [enable_gate $inst $iterm]} {
                lappend queue [output_net $inst]
            }
        }
    }
    return $sinks
}

# driver of a net through buffers and inverters: a port name or a flop
proc scan_source {net} {
    for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return [list none ""]
        }
        if {[kind_of $driver] in {buffer inverter}} {
            set net [first_input $driver]
            continue
        }
        return [list [kind_of $driver] $driver]
    }
    return [list none ""]
}

set clock_of_net [dict create]
proc clock_domain {inst} {
    set net [input_net $inst CLK]
    set visited {}
    for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
        if {[dict exists $::clock_of_net [$net getName]]} {
            set domain [dict get $::clock_of_net [$net getName]]
            foreach name $visited {
                dict set ::clock_of_net $name $domain
            }
            return $domain
        }
        lappend visited [$net getName]
        set next NULL
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set domain [$bterm getName]
                foreach name $visited {
                    dict set ::clock_of_net $name $domain
                }
                return $domain
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "OUTPUT"} {
                continue
            }
            set driver [$iterm getInst]
            switch [kind_of $driver] {
                buffer - inverter {
                    set next [first_input $driver]
                }
                gate {
                    set next [input_net $driver CLK]
                }
            }
        }
        set net $next
    }
    return unknown
}

set on_chain [dict create]
set chain_problems {}
set chain_lengths {}
set domain_problems {}
set sync_on_chain {}
set sync_ends {}
set longest 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
        lappend chain_problems "chain $chain has no scan_in or scan_out port"
        lappend chain_lengths -
        continue
    }
    set net [$in_port getNet]
    set length 0
    set domains {}
    set ended 0
    while {1} {
        set sinks [scan_sinks $net]
        if {[llength $sinks] != 1} {
            set where [expr {$length ? "after flop $length" : "at scan_in"}]
            lappend chain_problems "chain $chain: [llength $sinks] scan sinks $where"
            break
        }
        lassign [lindex $sinks 0] kind sink
        if {$kind eq "port"} {
            if {$sink ne "scan_out\[$chain\]"} {
                lappend chain_problems "chain $chain ends on $sink"
            }
            set ended 1
            break
        }
        if {[dict exists $on_chain [$sink getName]]} {
            lappend chain_problems "chain $chain meets [$sink getName] a second time"
            break
        }
        dict set on_chain [$sink getName] $chain
        incr length
        dict incr domains [clock_domain $sink]
        if {[is_synchronizer [$sink getName]]} {
            lappend sync_on_chain "[$sink getName] on chain $chain"
        }
        set net [output_net $sink]
    }
    lassign [scan_source [$out_port getNet]] kind driver
    if {$kind in {scan flop} && [is_synchronizer [$driver getName]]} {
        lappend sync_ends "chain $chain ends on [$driver getName]"
    }
    lappend chain_lengths $length
    set expected [expr {$chain == 0 ? "clk_cmd" : ($chain == 1 ? "clk_axi" : "clk_core")}]
    if {[dict size $domains] != 1 || ![dict exists $domains $expected]} {
        lappend domain_problems "chain $chain: $domains (wants $expected)"
    }
    if {$chain >= 2} {
        set longest [expr {max($longest, $length)}]
    }
}
result "scan chains traced" "[expr {$chain_count - [llength $chain_problems]}] of $chain_count" "$chain_count, unbroken" \
    [expr {[llength $chain_problems] == 0}]
detail $chain_problems
puts "    lengths: [join $chain_lengths { }]"
result "chain clock domains" "[expr {$chain_count - [llength $domain_problems]}] of $chain_count" \
    "cmd, axi, then core" [expr {[llength $domain_problems] == 0}]
detail $domain_problems
result "longest clk_core chain" "$longest flops" "<= $chain_max" [expr {$longest <= $chain_max && $longest > 0}]
result "synchronizer flops on chains" [llength $sync_on_chain] 0 [expr {[llength $sync_on_chain] == 0}]
detail $sync_on_chain
result "chains ending on a synchronizer" [llength $sync_ends] 0 [expr {[llength $sync_ends] == 0}]
detail $sync_ends

# Spare flip-flops whose every input is tied, clock included, stay off the chains until a
# change uses them. They are named by SPARE_FLOPS and judged on their own.
set spare_pattern [expr {[info exists env(SPARE_FLOPS)] ? $env(SPARE_FLOPS) : ""}]
set spares {}
set spare_problems {}
foreach inst [$block getInsts] {
    if {$spare_pattern eq "" || ![string match $spare_pattern [$inst getName]]} {
        continue
    }
    lappend spares $inst
    if {[dict exists $on_chain [$inst getName]]} {
        lappend spare_problems "[$inst getName] on chain [dict get $on_chain [$inst getName]]"
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        set net [$iterm getNet]
        set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
        if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
            lappend spare_problems "[$inst getName] [[$iterm getMTerm] getName] not tied"
        }
    }
}
if {$spare_pattern ne ""} {
    result "spare flops tied, clock included, off the chains" \
        "[expr {[llength $spares] - [llength [lsort -unique [lmap line $spare_problems {lindex $line 0}]]]}] of [llength $spares]" \
        "all" [expr {[llength $spares] > 0 && [llength $spare_problems] == 0}]
    detail $spare_problems
}

set left_out {}
set enable_problems {}
foreach inst [$block getInsts] {
    set kind [kind_of $inst]
    if {$inst in $spares} {
        continue
    }
    if {$kind in {scan flop} && ![dict exists $on_chain [$inst getName]] && ![is_synchronizer [$inst getName]]} {
        lappend left_out [$inst getName]
    }
    if {$kind in {scan gate}} {
        lassign [scan_source [input_net $inst SE]] source_kind source
        if {$source_kind ne "port" || $source ne "scan_en"} {
            lappend enable_problems "[$inst getName] SE from $source_kind $source"
        }
    }
}
result "flops off the chains" [llength $left_out] "0 (synchronizers aside)" [expr {[llength $left_out] == 0}]
detail $left_out
result "SE pins driven by scan_en" "[llength $enable_problems] not" "all" [expr {[llength $enable_problems] == 0}]
detail $enable_problems

finish
