# edge and layer of each port group, from the pin placement of the floorplan
# Edges follow the LEF axes: west is x = 0 and south is y = 0. A port takes the first
# row that matches its name.
set port_groups {
    {dac_*          east   M4  DAC}
    {cmd_*          west   M4  command}
    {axi_*          west   M4  register}
    {clk_*          south  M5  clock}
    {rst_*          south  M5  reset}
    {timebase_sync  south  M5  timebase}
    {scan_*         south  M5  scan}
}
set supply_pins {VDD VSS}
set supply_layer M9
set clock_window 2.0
set top [expr {[info exists env(TOP)] ? $env(TOP) : "shiraz_awg"}]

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

proc finish {} {
    if {$::failures > 0} {
        puts "LEF view: $::failures failed"
        exit 1
    }
    puts "LEF view: all passed"
    exit 0
}

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

# die of the final layout
set die {}
if {[catch {open $env(VIEW_DEF)} channel]} {
    result "die of the final layout" "missing" "readable" 0
    finish
}
while {[gets $channel line] >= 0 && ![string match COMPONENTS* $line]} {
    regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_dbu
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x1 y1 x2 y2]} {
        set die [list $x1 $y1 $x2 $y2]
    }
}
close $channel
if {$die eq "" || ![info exists def_dbu]} {
    result "die of the final layout" "no DIEAREA" "readable" 0
    finish
}
lassign $die x1 y1 x2 y2
set die_width [expr {double($x2 - $x1) / $def_dbu}]
set die_height [expr {double($y2 - $y1) / $def_dbu}]

# abstract on the technology LEF alone
if {[catch {
    read_lef $env(TECH_LEF)
    read_lef $env(VIEW_LEF)
} message]} {
    result "read LEF" [file tail $env(VIEW_LEF)] "readable" 0
    detail [list $message]
    finish
}
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL" || $master eq ""} {
    result "macro $top" "missing" "present" 0
    finish
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
result "macro class" [$master getType] BLOCK [expr {[$master getType] eq "BLOCK"}]

set width [microns [$master getWidth]]
set height [microns [$master getHeight]]
set size_ok [expr {abs($width - $die_width) < 1e-6 && abs($height - $die_height) < 1e-6}]
result "size (um)" [format "%.3f x %.3f" $width $height] [format "%.3f x %.3f" $die_width $die_height] $size_ok

# ports of the hand-off netlist
set netlist {}
if {[catch {open $env(VIEW_NETLIST)} channel]} {
    result "ports of the netlist" "missing" "readable" 0
    finish
}
set text [read $channel]
close $channel
set module_end [string first "endmodule" $text]
foreach {all direction range name} [regexp -all -inline -line \
    {^\s*(input|output|inout)\s+(?:\[(\d+:\d+)\]\s+)?(\w+)\s*;} [string range $text 0 $module_end]] {
    if {$range eq ""} {
        dict set netlist $name $direction
    } else {
        lassign [split $range :] high low
        for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
            dict set netlist "$name\[$bit\]" $direction
        }
    }
}
unset text

# pins against the netlist
set lef_ports {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[lsearch -exact $supply_pins $name] < 0} {
        dict set lef_ports $name [string tolower [$mterm getIoType]]
    }
}
set missing {}
set extra {}
set turned {}
dict for {name direction} $netlist {
    if {![dict exists $lef_ports $name]} {
        lappend missing $name
    } elseif {[dict get $lef_ports $name] ne $direction} {
        lappend turned "$name [dict get $lef_ports $name], netlist $direction"
    }
}
dict for {name direction} $lef_ports {
    if {![dict exists $netlist $name]} {
        lappend extra $name
    }
}
result "signal pins" [dict size $lef_ports] "[dict size $netlist] of the netlist" \
    [expr {[dict size $netlist] > 0 && [llength $missing] == 0 && [llength $extra] == 0}]
detail [concat [lmap name $missing {string cat "not in the LEF: " $name}] [lmap name $extra {string cat "not in the netlist: " $name}]]
result "pin directions" "[llength $turned] differ" "0 differ" [expr {[llength $turned] == 0}]
detail $turned

# edge and layer per port group
proc edges_of {box} {
    set edges {}
    if {[$box xMin] == 0} {
        lappend edges west
    }
    if {[$box xMax] == [$::master getWidth]} {
        lappend edges east
    }
    if {[$box yMin] == 0} {
        lappend edges south
    }
    if {[$box yMax] == [$::master getHeight]} {
        lappend edges north
    }
    return $edges
}

set group_ports [dict create]
set unplaced {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[lsearch -exact $supply_pins $name] >= 0} {
        continue
    }
    set row ""
    foreach entry $port_groups {
        if {[string match [lindex $entry 0] $name]} {
            set row $entry
            break
        }
    }
    if {$row eq ""} {
        lappend unplaced "$name: no group"
        continue
    }
    lassign $row pattern edge layer group
    dict lappend group_ports $group $mterm
    set boxes [concat {*}[lmap mpin [$mterm getMPins] {$mpin getGeometry}]]
    if {[llength $boxes] == 0} {
        lappend unplaced "$name: no shape"
    }
    foreach box $boxes {
        set on [[$box getTechLayer] getName]
        set edges [edges_of $box]
        if {$on ne $layer || [lsearch -exact $edges $edge] < 0} {
            lappend unplaced [format "%s: %s on %s at (%.3f %.3f), expected %s on %s" $name \
                [expr {$edges eq "" ? "inside" : [join $edges /]}] $on \
                [microns [$box xMin]] [microns [$box yMin]] $edge $layer]
        }
    }
}
foreach entry $port_groups {
    lassign $entry pattern edge layer group
    set count 0
    if {[dict exists $group_ports $group]} {
        set count [llength [dict get $group_ports $group]]
    }
    set wrong [llength [lsearch -all -glob $unplaced "$pattern:*"]]
    result "$group ports ($pattern)" "$count, $wrong misplaced" "$edge on $layer" [expr {$count > 0 && $wrong == 0}]
}
set lost [lsearch -all -inline -glob $unplaced "*: no group"]
if {[llength $lost]} {
    result "ports in no group" [llength $lost] 0 0
}
detail $unplaced

# The command pins stand beside the queue, north of every AXI pin.
proc pin_span {mterms axis} {
    set low {}
    set high {}
    foreach mterm $mterms {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set values [expr {$axis eq "x" ? [list [$box xMin] [$box xMax]] : [list [$box yMin] [$box yMax]]}]
                lassign $values from to
                set low [expr {$low eq "" ? $from : min($low, $from)}]
                set high [expr {$high eq "" ? $to : max($high, $to)}]
            }
        }
    }
    return [list $low $high]
}
if {[dict exists $group_ports command] && [dict exists $group_ports register]} {
    lassign [pin_span [dict get $group_ports command] y] command_low command_high
    lassign [pin_span [dict get $group_ports register] y] axi_low axi_high
    result "command pins above the AXI pins (um)" [format "lowest %.3f" [microns $command_low]] \
        [format "above %.3f" [microns $axi_high]] [expr {$command_low > $axi_high}]
}

if {[dict exists $group_ports clock]} {
    lassign [pin_span [dict get $group_ports clock] x] clock_low clock_high
    set middle [expr {$width / 2}]
    result "clock pins at the middle (um)" [format "%.3f to %.3f" [microns $clock_low] [microns $clock_high]] \
        [format "%.3f to %.3f" [expr {$middle - $clock_window}] [expr {$middle + $clock_window}]] \
        [expr {[microns $clock_low] >= $middle - $clock_window && [microns $clock_high] <= $middle + $clock_window}]
}

# supply pins
foreach name $supply_pins {
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL" || $mterm eq ""} {
        result "supply pin $name" "missing" "on $supply_layer" 0
        continue
    }
    set layers {}
    set count 0
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            dict incr layers [[$box getTechLayer] getName]
            incr count
        }
    }
    set use [$mterm getSigType]
    set expected_use [expr {$name eq "VDD" ? "POWER" : "GROUND"}]
    result "supply pin $name" "$count on [join [dict keys $layers] ,], $use" "$supply_layer, $expected_use" \
        [expr {$count > 0 && [dict keys $layers] eq $supply_layer && $use eq $expected_use}]
}

finish
