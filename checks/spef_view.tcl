set top [expr {[info exists env(TOP)] ? $env(TOP) : "shiraz_awg"}]
set tie_cells {TIEHIx1_ASAP7_75t_* TIELOx1_ASAP7_75t_*}
set corner $env(VIEW_CORNER)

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
        puts "SPEF view $::corner: $::failures failed"
        exit 1
    }
    puts "SPEF view $::corner: all passed"
    exit 0
}

# hand-off netlist on the corner's cells
if {[catch {
    foreach lib [concat $env(VIEW_CELL_LIBERTY) $env(VIEW_MACRO_LIBERTY)] {
        read_liberty $lib
    }
    read_verilog $env(VIEW_NETLIST)
    link_design $top
} message]} {
    result "read netlist" [file tail $env(VIEW_NETLIST)] "links" 0
    detail [list $message]
    finish
}
set nets [get_nets *]

# The reader only warns about a SPEF net or pin that the netlist lacks, so its
# messages are kept and every one of them fails the view.
set spef $env(VIEW_SPEF)
sta::redirect_string_begin
set read_failed [catch {read_spef $spef} message]
set messages [string trim [sta::redirect_string_end]]
if {$read_failed} {
    result "read $corner SPEF" [file tail $spef] "readable" 0
    detail [list $message]
    finish
}
set warnings [lsearch -all -inline -regexp [split $messages \n] {[Ww]arning|[Ee]rror}]
result "SPEF messages" [llength $warnings] 0 [expr {[llength $warnings] == 0}]
detail $warnings

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]

set unannotated {}
set partial {}
set section ""
foreach line [split $report \n] {
    if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
        set section unannotated
        set unannotated_count $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
        set section partial
        set partial_count $count
    } elseif {[regexp {^\s+(\S+)$} $line -> pin] && $section ne ""} {
        lappend $section $pin
    } elseif {[string trim $line] ne ""} {
        result "annotation report" "unread line" "drivers and counts" 0
        detail [list $line]
    }
}
if {![info exists unannotated_count] || ![info exists partial_count] \
    || $unannotated_count != [llength $unannotated] || $partial_count != [llength $partial]} {
    result "annotation report" "unread" "both counts and lists" 0
    detail [split $report \n]
    finish
}

# A driver without parasitics is explained only where its net goes nowhere: a tie cell
# whose net has no load, or an output that nothing reads.
set ties {}
set open_outputs {}
set missing {}
foreach name $unannotated {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
        lappend missing "$name: not in the netlist"
        continue
    }
    set net [sta::Pin_net $pin]
    set loads [expr {$net eq "NULL" ? 0 : [llength [sta::net_load_pins $net]]}]
    set cell port
    if {![$pin is_top_level_port]} {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
    }
    set is_tie 0
    foreach pattern $tie_cells {
        if {[string match $pattern $cell]} {
            set is_tie 1
        }
    }
    if {$loads == 0 && $is_tie} {
        lappend ties "$name ($cell)"
    } elseif {$loads == 0} {
        lappend open_outputs "$name ($cell)"
    } else {
        lappend missing "$name ($cell, $loads loads)"
    }
}

# A port that the netlist joins to its driven net by an assign stays a net name of its
# own with no pin, and its parasitics stand under the driven net.
set aliases {}
set undriven {}
foreach net $nets {
    if {[llength [sta::net_driver_pins $net]] == 0} {
        if {[llength [sta::net_pins $net]] == 0} {
            lappend aliases [get_full_name $net]
        } else {
            lappend undriven [get_full_name $net]
        }
    }
}

set driven [expr {[llength $nets] - [llength $aliases] - [llength $undriven]}]
set annotated [expr {$driven - [llength $unannotated]}]
result "$corner nets with parasitics" $annotated "of $driven driven" [expr {$annotated > 0}]
result "nets without parasitics, loaded" [llength $missing] 0 [expr {[llength $missing] == 0}]
detail $missing
result "partially annotated drivers" [llength $partial] 0 [expr {[llength $partial] == 0}]
detail $partial
result "undriven nets with pins" [llength $undriven] 0 [expr {[llength $undriven] == 0}]
detail $undriven
# explained nets, each listed in full beside the log
set channel [open $env(VIEW_LISTING) w]
foreach {title names} [list "unread outputs" $open_outputs "tie cells without load" $ties \
    "port names by assign" $aliases] {
    puts [format "%-40s %s" "explained, $title" [llength $names]]
    detail $names
    foreach name $names {
        puts $channel "$title: $name"
    }
}
close $channel

finish
