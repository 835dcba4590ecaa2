set clocks {clk_core clk_axi clk_cmd}
set macro_clock_pins {clk rclk wclk}
set failures 0

proc fail {what message} {
    puts "$what: FAIL, $message"
    incr ::failures
}

proc finish {} {
    if {$::failures > 0} {
        puts "clock insertion, $::env(INSERTION_CORNER): $::failures failed"
        exit 1
    }
    puts "clock insertion, $::env(INSERTION_CORNER): measured"
    exit 0
}

# design of one corner: release 1.0's top and macros unless others are named
set top [expr {[info exists env(INSERTION_TOP)] ? $env(INSERTION_TOP) : "shiraz_awg"}]
set macros [expr {[info exists env(INSERTION_MACROS)] ? $env(INSERTION_MACROS) : \
    "fakeram_256x64 fakeram7_128x64 fakeregfile_64x64"}]
set platform [file join $env(FLOW_HOME) platforms asap7]
set inputs [list $env(INSERTION_NETLIST) $env(INSERTION_SPEF) $env(INSERTION_SDC) {*}$env(LIBERTY) {*}$env(MACRO_LIBERTY)]
foreach file $inputs {
    if {![file readable $file]} {
        fail "input" "$file is not there"
    }
}
if {$failures > 0} {
    finish
}

if {[catch {
    read_lef [file join $platform lef asap7_tech_1x_201209.lef]
    foreach flavor {R L SL} {
        read_lef [file join $platform lef asap7sc7p5t_28_${flavor}_1x_220121a.lef]
    }
    foreach macro $macros {
        read_lef [file join $platform lef $macro.lef]
    }
    foreach lib [concat $env(LIBERTY) $env(MACRO_LIBERTY)] {
        read_liberty $lib
    }
    read_verilog $env(INSERTION_NETLIST)
    link_design $top
} message]} {
    fail "read design" $message
    finish
}

# The constraints bring the drivers, loads and derates that the mean arrival needs, and
# the parasitics are read after them, because a load set later is timed wrongly until
# the parasitics are read again. With clock_tree_built the constraints count the port
# delays from the mean arrival of the built tree, as at sign-off; without it the ports
# count from the ideal clock edge, which timed a clk_core launch into a clk_axi output
# against a required time 276 ps early.
set ::clock_tree_built 1
if {[catch {read_sdc $env(INSERTION_SDC)} message]} {
    fail "read constraints" $message
    finish
}
if {[catch {read_spef $env(INSERTION_SPEF)} message]} {
    fail "read parasitics" $message
    finish
}
set_propagated_clock [all_clocks]
sta::worst_slack -max
puts "corner $env(INSERTION_CORNER): [file tail $env(INSERTION_NETLIST)], [file tail $env(INSERTION_SPEF)], [file tail $env(INSERTION_SDC)]"

# sinks: register clock pins and macro clock pins, clock gates left out, and the spare registers
# whose clocks are tied, where a layout has them (INSERTION_SKIP, a pattern of instance names)
set skip [expr {[info exists env(INSERTION_SKIP)] ? $env(INSERTION_SKIP) : ""}]
set sinks [dict create]
foreach pin [all_registers -clock_pins] {
    if {$skip ne "" && [string match $skip [get_full_name [get_cells -of_objects $pin]]]} {
        continue
    }
    dict set sinks [get_full_name $pin] register
}
foreach cell [get_cells -filter "ref_name =~ fake*"] {
    foreach name $macro_clock_pins {
        set pin [get_pins -quiet [get_full_name $cell]/$name]
        if {$pin ne ""} {
            dict set sinks [get_full_name $pin] macro
        }
    }
}

set by_clock [dict create]
foreach clock $clocks {
    dict set by_clock $clock {}
}
dict for {name kind} $sinks {
    set pin [get_pins $name]
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
        continue
    }
    set pin_clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {[llength $pin_clocks] != 1 || [lindex $pin_clocks 0] ni $clocks} {
        fail "$name" "reached by clocks '$pin_clocks', one of $clocks expected"
        continue
    }
    dict lappend by_clock [lindex $pin_clocks 0] [list $name $kind]
}

proc arrival {name side} {
    set value [get_property [get_pins $name] arrival_${side}_rise]
    if {$value eq "" || abs($value) > 1e20} {
        return ""
    }
    return $value
}

# Insertion is the late arrival of the rising edge at each sink, as the clock report takes it.
# The mean, like the reference register, is midway between early and late arrival.
puts [format "%-9s %6s %7s %16s %10s %10s  %s" clock sinks macros "insertion (ps)" "mean (ps)" "ref (ps)" "reference pin"]
foreach clock $clocks {
    set values {}
    set macros 0
    set untimed 0
    foreach entry [dict get $by_clock $clock] {
        lassign $entry name kind
        set value [arrival $name max]
        if {$value eq ""} {
            incr untimed
            continue
        }
        lappend values $value
        if {$kind eq "macro"} {
            incr macros
        }
    }
    if {[llength $values] == 0 || $untimed > 0} {
        fail $clock "[llength $values] timed sinks, $untimed untimed"
        continue
    }
    if {[catch {
        set mean [mean_clock_arrival $clock]
        set reference [at_mean_arrival $clock]
    } message]} {
        fail "$clock mean arrival" $message
        continue
    }
    set index [lsearch -exact $reference -reference_pin]
    if {$index < 0} {
        fail "$clock mean arrival" "no reference pin in '$reference'"
        continue
    }
    set reference_pin [get_full_name [lindex $reference [expr {$index + 1}]]]
    set early [arrival $reference_pin min]
    set late [arrival $reference_pin max]
    if {$early eq "" || $late eq ""} {
        fail "$clock mean arrival" "reference pin $reference_pin is untimed"
        continue
    }
    set reference_value [expr {($early + $late) / 2}]
    puts [format "%-9s %6d %7d %16s %10.1f %10.1f  %s" $clock [llength $values] $macros \
        [format "%.1f to %.1f" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]] \
        $mean $reference_value $reference_pin]
}

# clk_axi and clk_core meet in paths timed with no offset between their pins, so an
# offset that the chip leaves comes straight off these slacks
set slacks [dict create]
foreach {from to} {clk_axi clk_core clk_core clk_axi} {
    foreach {delay check} {max setup min hold} {
        set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay]
        if {[llength $paths] == 0} {
            fail "$from to $to $check" "no timed path"
            continue
        }
        set slack [get_property [lindex $paths 0] slack]
        dict set slacks $from,$to,$check $slack
        puts [format "%-9s to %-9s %-5s slack %7.1f ps" $from $to $check $slack]
    }
}
if {[dict size $slacks] == 4} {
    set late [expr {min([dict get $slacks clk_axi,clk_core,setup], [dict get $slacks clk_core,clk_axi,hold])}]
    set early [expr {min([dict get $slacks clk_core,clk_axi,setup], [dict get $slacks clk_axi,clk_core,hold])}]
    puts [format "clk_axi may reach its pin up to %.1f ps after clk_core and up to %.1f ps before it" $late $early]
}

finish
