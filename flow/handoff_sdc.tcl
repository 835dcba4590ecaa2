set constraints_dir [file dirname [file normalize $env(SDC)]]
set macros {fakeram_256x64 fakeram7_128x64 fakeregfile_64x64}

# views of the hand-off
set corner $env(CORNER)
foreach lib [concat $env([string toupper $corner]_LIBERTY) $env(MACRO_LIBERTY)] {
    read_liberty $lib
}
read_verilog $env(NETLIST)
link_design $env(TOP)
if {[info exists env(SPEF)]} {
    read_spef $env(SPEF)
}

namespace eval handoff {
    variable calls {}
    variable commands {
        create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
        set_clock_groups set_propagated_clock set_input_delay set_output_delay set_max_delay set_min_delay
        set_false_path set_multicycle_path set_case_analysis set_logic_zero set_logic_one set_disable_timing
        set_timing_derate set_driving_cell set_drive set_input_transition set_load set_max_transition
        set_max_capacitance set_max_fanout set_clock_gating_check set_sense set_clock_sense group_path
    }

    # file and line of the constraint that made the current call, empty for this script's own
    proc site {} {
        for {set level [expr {[info frame] - 1}]} {$level > 0} {incr level -1} {
            set frame [info frame $level]
            if {[dict get $frame type] eq "source" && [dict exists $frame file]
                && [file dirname [file normalize [dict get $frame file]]] eq $::constraints_dir} {
                return [list [file normalize [dict get $frame file]] [dict get $frame line]]
            }
        }
        return ""
    }

    # A port delay that counts from the mean arrival carries the marker, which is taken off here.
    proc record {command arguments} {
        variable calls
        set mean 0
        set at [lsearch -exact $arguments @mean]
        if {$at > 0} {
            set mean 1
            set arguments [lreplace $arguments $at-1 $at]
        }
        set site [site]
        if {$site ne ""} {
            lappend calls [list $command $arguments $site $mean]
        }
        return $arguments
    }

    foreach command $commands {
        if {[info commands ::$command] eq ""} continue
        rename ::$command ::handoff::real_$command
        proc ::$command {args} [format {
            set arguments [::handoff::record %1$s $args]
            eval [linsert $arguments 0 ::handoff::real_%1$s]
        } $command]
    }

    # The project's SDC sources the sign-off's helper for at_mean_arrival. Its place is taken by a
    # marker here, and the arrivals are measured on the hand-off views instead.
    rename ::source ::handoff::real_source
    proc ::source {args} {
        if {[file tail [lindex $args end]] eq "signoff_helper.sdc"} {
            proc ::at_mean_arrival {clock} { list -clock $clock -reference_pin @mean }
            return
        }
        uplevel 1 [linsert $args 0 ::handoff::real_source]
    }
}

set clock_tree_built 1
if {[catch {source $env(SDC)} message]} { puts $::errorInfo; exit 1 }

# clock arrivals
# The arrivals are measured in func, where every clock gate passes its clock, and serve shift too.
# Each clock takes the rising-edge register nearest the mean of its registers, macros left out.
proc measure {clock} {
    set registers {}
    foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
        if {[get_property [get_cells -of_objects $pin] ref_name] in $::macros} continue
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        lappend registers [list [get_full_name $pin] $early $late [expr {($early + $late) / 2.0}]]
    }
    if {![llength $registers]} {
        error "$clock reaches no register"
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap register $registers { lindex $register 3 }]] / [llength $registers]}]
    set ranked [lmap register $registers { list [expr {abs([lindex $register 3] - $mean)}] {*}$register }]
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] offset name early late
    return [list register $name registers [llength $registers] mean $mean early $early late $late]
}

if {$env(STEP) eq "measure"} {
    set_propagated_clock [all_clocks]
    set_operating_conditions -analysis_type on_chip_variation
    set arrivals {}
    foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
        dict set arrivals $clock [measure $clock]
    }
    set out [open $env(ARRIVALS) w]
    puts $out $arrivals
    close $out
    exit
}

# writing the file
proc object_names {objects} {
    lmap object $objects { expr {[catch {get_full_name $object} name] ? [get_name $object] : $name} }
}

proc object_kind {objects} {
    set kinds [lsort -unique [lmap object $objects {
        if {![regexp {^_[0-9a-f]+_p_(\w+)$} $object -> kind]} { return "" }
        set kind
    }]]
    if {[llength $kinds] != 1} {
        return ""
    }
    return [lindex $kinds 0]
}

# a port list as whole buses where it holds every bit of one
proc port_patterns {names} {
    set buses {}
    foreach name $names {
        if {[regexp {^(.*)\[\d+\]$} $name -> base]} {
            dict lappend buses $base $name
        }
    }
    set patterns {}
    foreach name $names {
        if {[regexp {^(.*)\[\d+\]$} $name -> base]} {
            set whole [lsort [object_names [get_ports -quiet "$base\[*\]"]]]
            if {$whole eq [lsort [dict get $buses $base]]} {
                if {"$base\[*\]" ni $patterns} { lappend patterns "$base\[*\]" }
                continue
            }
        }
        lappend patterns $name
    }
    return $patterns
}

# names in braces, a few to a line
proc name_list {names indent} {
    if {[llength $names] == 1 && [regexp {^[\w.]+$} [lindex $names 0]]} {
        return [lindex $names 0]
    }
    set lines {}
    set line ""
    foreach name $names {
        if {$line ne "" && [string length "$line $name"] > 90} {
            lappend lines $line
            set line $name
        } else {
            set line [string trim "$line $name"]
        }
    }
    lappend lines $line
    return "{[join $lines "\n$indent    "]}"
}

proc render_objects {objects indent} {
    set kind [object_kind $objects]
    set names [object_names $objects]
    switch $kind {
        Port {
            set sorted [lsort $names]
            if {$sorted eq [lsort [object_names [all_inputs]]]} { return {[all_inputs]} }
            if {$sorted eq [lsort [object_names [all_outputs]]]} { return {[all_outputs]} }
            return "\[get_ports [name_list [port_patterns $names] $indent]\]"
        }
        Pin { return "\[get_pins [name_list $names $indent]\]" }
        Instance { return "\[get_cells [name_list $names $indent]\]" }
        Clock { return "\[get_clocks [name_list $names $indent]\]" }
        Net { return "\[get_nets [name_list $names $indent]\]" }
        LibertyCell { return "\[get_lib_cells [name_list $names $indent]\]" }
        default { error "cannot write the objects $objects" }
    }
}

proc render_call {command arguments indent} {
    set words [list $command]
    foreach argument $arguments {
        if {[llength $argument] > 0 && [object_kind $argument] ne ""} {
            lappend words [render_objects $argument $indent]
        } else {
            lappend words [list $argument]
        }
    }
    join $words " "
}

# comments of the constraint files, read once each
proc file_lines {file} {
    global source_lines
    if {![info exists source_lines($file)]} {
        set channel [open $file]
        set source_lines($file) [split [read $channel] \n]
        close $channel
    }
    return $source_lines($file)
}

# The nearest comment block above a call, past the lines of code that lead up to it, and the
# comment at the end of its own line.
proc comments {site} {
    lassign $site file line
    set lines [file_lines $file]
    set text [lindex $lines $line-1]
    set trailing [expr {[regexp {;\s*(#.*)$} $text -> comment] ? $comment : ""}]
    set block {}
    for {set index [expr {$line - 2}]} {$index >= 0} {incr index -1} {
        set above [string trim [lindex $lines $index]]
        if {[string index $above 0] eq "#"} {
            set start $index
            while {$start > 0 && [string index [string trim [lindex $lines $start-1]] 0] eq "#"} { incr start -1 }
            set block [list $file $start [lrange $lines $start $index]]
            break
        }
    }
    return [list $block $trailing]
}

proc write_call {out call indent {shown ""}} {
    upvar 1 $shown blocks
    lassign $call command arguments site
    lassign [comments $site] block trailing
    if {[llength $block] && ![info exists blocks([lrange $block 0 1])]} {
        set blocks([lrange $block 0 1]) 1
        puts $out ""
        foreach line [lindex $block 2] { puts $out "$indent[string trim $line]" }
    }
    set text "$indent[render_call $command $arguments $indent]"
    if {$trailing ne ""} { append text " ;$trailing" }
    puts $out $text
}

# An input counts from the arrival, which adds to its delay. An output is captured at the
# arrival, which takes the same amount off.
proc delay_values {command arguments arrival} {
    set sign [expr {$command eq "set_output_delay" ? -1 : 1}]
    set result {}
    set sides 0
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        lappend result $word
        if {$word in {-max -min}} {
            incr sides
            set budget [lindex $arguments [incr index]]
            set reference [dict get $arrival [expr {$word eq "-max" ? "late" : "early"}]]
            lappend result [format %.1f [expr {$budget + $sign * $reference}]]
        }
    }
    if {$sides != 1} {
        error "a port delay from the mean arrival needs exactly one of -max and -min: $arguments"
    }
    return $result
}

set arrivals [dict create]
foreach side {slow fast} {
    set channel [open $env(ARRIVALS_[string toupper $side])]
    dict set arrivals $side [read $channel]
    close $channel
}

set out [open $env(OUTPUT) w]
set mode_file [file tail $env(SDC)]
puts $out "# $env(MODE) mode of $env(TOP), written by flow/handoff_sdc.tcl from constraints/$mode_file"

set calls $handoff::calls
set written_clocks 0
set written_derates 0
set written_ports 0
array set shown {}
foreach call $calls {
    lassign $call command arguments site mean
    if {!$written_clocks && $command ni {create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition}} {
        set written_clocks 1
        puts $out ""
        puts $out "# The clock trees are built, so every clock is propagated."
        puts $out "set_propagated_clock \[all_clocks\]"
    }
    if {$mean} {
        if {$written_ports} continue
        set written_ports 1
        set delays [lmap call $calls { if {![lindex $call 3]} continue; set call }]
        puts $out ""
        puts $out "# port delays"
        puts $out "# Every budget counts from the clock arrival at the register nearest the mean arrival of"
        puts $out "# its clock on the final layout. An input delay is the budget plus that arrival. An output"
        puts $out "# delay is the budget less the arrival, because the outside register is clocked at it."
        puts $out "# -min takes the early arrival and -max the late one. The numbers differ by corner, so a"
        puts $out "# session sets timing_corner to slow or fast before it reads this file. Arrivals in ps:"
        puts $out "#"
        puts $out [format "# %-9s %-7s %-48s %7s %7s %7s" clock corner register mean early late]
        foreach side {slow fast} {
            dict for {clock arrival} [dict get $arrivals $side] {
                puts $out [format "# %-9s %-7s %-48s %7.1f %7.1f %7.1f" $clock $side [dict get $arrival register] \
                    [dict get $arrival mean] [dict get $arrival early] [dict get $arrival late]]
            }
        }
        puts $out ""
        puts $out "if {!\[info exists ::timing_corner\] || \$::timing_corner ni {slow fast}} {"
        puts $out "    error \"set timing_corner to slow or fast before reading $env(TOP)_$env(MODE).sdc\""
        puts $out "}"
        foreach side {slow fast} {
            puts $out ""
            puts $out "if {\$::timing_corner eq \"$side\"} {"
            array unset port_shown
            array set port_shown {}
            foreach delay $delays {
                lassign $delay delay_command delay_arguments delay_site
                set clock [lindex $delay_arguments [expr {[lsearch -exact $delay_arguments -clock] + 1}]]
                set arrival [dict get $arrivals $side $clock]
                write_call $out [list $delay_command [delay_values $delay_command $delay_arguments $arrival] $delay_site] "    " port_shown
            }
            puts $out "}"
        }
        continue
    }
    if {$command eq "set_timing_derate" && !$written_derates} {
        set written_derates 1
        lassign [comments $site] block
        if {[llength $block]} {
            set shown([lrange $block 0 1]) 1
            puts $out ""
            foreach line [lindex $block 2] { puts $out [string trim $line] }
        }
        puts $out "set_operating_conditions -analysis_type on_chip_variation"
    }
    write_call $out $call "" shown
}
close $out
