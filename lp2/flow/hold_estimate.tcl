set clock_pins {CLK clk wclk rclk}
set macro_inputs [dict create]

proc fail {message} {
    puts "$message: FAIL"
    exit 1
}

# inputs
foreach name {HOLD_ESTIMATE_DB HOLD_ROUTED_DB HOLD_FINAL_DB HOLD_SPEF HOLD_SDC HOLD_REPORT HOLD_MARGIN CORNERS} {
    if {![info exists env($name)] || $env($name) eq ""} {
        fail "$name not given"
    }
}
foreach name {HOLD_ESTIMATE_DB HOLD_ROUTED_DB HOLD_FINAL_DB HOLD_SPEF HOLD_SDC} {
    if {![file isfile $env($name)]} {
        fail "$name $env($name) missing"
    }
}
if {"fast" ni $env(CORNERS)} {
    fail "corners $env(CORNERS) without fast"
}

# The database escapes the brackets of instance names, which timing paths give plain.
proc name_of {inst} {
    return [string map {\\ {}} [$inst getName]]
}

proc is_flop {inst} {
    return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

# clock cells from a clock pin up to its port, each as instance and master
proc chain_of {iterm} {
    set chain {}
    set net [$iterm getNet]
    while {$net ne "NULL" && [llength $chain] < 64} {
        set driver NULL
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
                break
            }
        }
        if {$driver eq "NULL"} {
            lappend chain [lmap bterm [$net getBTerms] {$bterm getName}]
            break
        }
        set master [[$driver getMaster] getName]
        lappend chain [list [name_of $driver] $master]
        set input [$driver findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
        set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    }
    return $chain
}

# clock chains of every flip-flop and macro, by instance
proc clock_chains {} {
    set chains [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_flop $inst] && ![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] in $::clock_pins} {
                dict lappend chains [name_of $inst] [chain_of $iterm]
            }
        }
    }
    return $chains
}

proc masters {} {
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [name_of $inst] [[$inst getMaster] getName]
    }
    return $masters
}

# data and scan inputs of the flip-flops, and the macro inputs other than clocks
proc register_endpoints {} {
    set endpoints [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            foreach iterm [$inst getITerms] {
                set pin [[$iterm getMTerm] getName]
                if {[$iterm isInputSignal] && $pin ni $::clock_pins && [$iterm getNet] ne "NULL"} {
                    dict set endpoints [name_of $inst]/$pin func
                    dict set ::macro_inputs [name_of $inst]/$pin 1
                }
            }
        } elseif {[is_flop $inst]} {
            foreach pin {D SI} kind {func scan} {
                set iterm [$inst findITerm $pin]
                if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                    dict set endpoints [name_of $inst]/$pin $kind
                }
            }
        }
    }
    return $endpoints
}

# worst FF hold path of each endpoint: slack in ps, startpoint and the cells that it passes
proc worst_holds {endpoints} {
    set worst [dict create]
    foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 1000000 -endpoint_path_count 1] {
        set endpoint [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        if {![dict exists $endpoints $endpoint] || \
                ([dict exists $worst $endpoint] && [lindex [dict get $worst $endpoint] 0] <= $slack)} {
            continue
        }
        set cells {}
        foreach point [get_property $path points] {
            set name [get_full_name [get_property $point pin]]
            set slash [string last / $name]
            if {$slash > 0} {
                lappend cells [string range $name 0 [expr {$slash - 1}]]
            }
        }
        dict set worst $endpoint [list $slack [get_full_name [get_property $path startpoint]] [lsort -unique $cells]]
    }
    return $worst
}

proc instance_of {pin} {
    set slash [string last / $pin]
    return [expr {$slash > 0 ? [string range $pin 0 [expr {$slash - 1}]] : ""}]
}

proc worst_of {slacks} {
    return [expr {[llength $slacks] > 0 ? [format %.1f [tcl::mathfunc::min {*}$slacks]] : "none"}]
}

proc read_database {db} {
    if {[catch {read_db $db} message]} {
        puts $message
        fail "read database $db"
    }
}

proc load_design {db} {
    define_corners {*}$::env(CORNERS)
    foreach corner $::env(CORNERS) {
        foreach lib [concat $::env([string toupper $corner]_LIBERTY) $::env(MACRO_LIBERTY)] {
            read_liberty -corner $corner $lib
        }
    }
    read_database $db
    set ::clock_tree_built 1
    if {[catch {read_sdc $::env(HOLD_SDC)} message]} {
        puts $message
        fail "read constraints $::env(HOLD_SDC)"
    }
    if {[llength [all_clocks]] == 0} {
        fail "constraints $::env(HOLD_SDC) define no clock"
    }
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
}

# clock chains after routing
read_database $env(HOLD_ROUTED_DB)
set routed_chains [clock_chains]
ord::clear

# estimate as hold repair saw it
# The constraints are read again once the wires are estimated, as the repair step does, so that
# the port delays count from the mean arrival of the tree.
load_design $env(HOLD_ESTIMATE_DB)
estimate_parasitics -placement
read_sdc $env(HOLD_SDC)
set endpoints [register_endpoints]
set estimated [worst_holds $endpoints]
set repair_cells [masters]
ord::clear

# extraction at the final layout
# Only the fast corner takes the parasitics. The slow corner is loaded as in the flow, so that
# cells link alike on both sides, and is not timed here.
load_design $env(HOLD_FINAL_DB)
if {[catch {read_spef -corner fast $env(HOLD_SPEF)} message]} {
    puts $message
    fail "read parasitics $env(HOLD_SPEF)"
}
dict for {endpoint kind} [register_endpoints] {
    dict set endpoints $endpoint $kind
}
set extracted [worst_holds $endpoints]
set final_chains [clock_chains]
set final_cells [masters]

# links
set moved_clocks 0
dict for {inst chains} $final_chains {
    if {![dict exists $routed_chains $inst] || [dict get $routed_chains $inst] ne $chains} {
        incr moved_clocks
    }
}

set untimed_both 0
set one_side {}
set left_out [dict create port 0 clock 0 added 0]
set links {}
set other_start 0
set resized 0
dict for {endpoint kind} $endpoints {
    set timed_estimate [dict exists $estimated $endpoint]
    set timed_final [dict exists $extracted $endpoint]
    if {!$timed_estimate && !$timed_final} {
        incr untimed_both
        continue
    }
    if {!$timed_estimate || !$timed_final} {
        lappend one_side [list $endpoint [expr {$timed_estimate ? "extraction" : "estimate"}]]
        continue
    }
    lassign [dict get $estimated $endpoint] estimate_slack estimate_start
    lassign [dict get $extracted $endpoint] final_slack final_start cells
    set ends [list [instance_of $endpoint] [instance_of $estimate_start] [instance_of $final_start]]

    # launched from a port, or from a cell that is no register
    set register 1
    foreach inst $ends {
        if {![dict exists $final_chains $inst]} {
            set register 0
        }
    }
    if {!$register} {
        dict incr left_out port
        continue
    }

    # a launch or capture clock that changed after routing
    set same 1
    foreach inst $ends {
        if {![dict exists $routed_chains $inst] || [dict get $routed_chains $inst] ne [dict get $final_chains $inst]} {
            set same 0
        }
    }
    if {!$same} {
        dict incr left_out clock
        continue
    }

    # a data or clock cell that hold repair did not see
    foreach inst [lrange $ends 0 1] {
        foreach chain [dict get $final_chains $inst] {
            foreach link $chain {
                if {[llength $link] == 2} {
                    lappend cells [lindex $link 0]
                }
            }
        }
    }
    set added 0
    set changed 0
    foreach cell $cells {
        if {![dict exists $repair_cells $cell]} {
            set added 1
        } elseif {[dict get $repair_cells $cell] ne [dict get $final_cells $cell]} {
            set changed 1
        }
    }
    if {$added} {
        dict incr left_out added
        continue
    }
    incr resized $changed
    if {$estimate_start ne $final_start} {
        incr other_start
    }
    lappend links [list $endpoint $kind $final_start $estimate_slack $final_slack \
        [expr {$estimate_slack - $final_slack}]]
}

# distribution of estimate minus extraction, ps
proc percentile {sorted share} {
    set index [expr {max(0, int(ceil($share * [llength $sorted])) - 1)}]
    return [lindex $sorted $index]
}

proc distribution {name values} {
    if {[llength $values] == 0} {
        return [format "%-12s %6d" $name 0]
    }
    set sorted [lsort -real $values]
    set over {}
    foreach limit {5 10 20} {
        lappend over [llength [lmap value $values {expr {$value > $limit ? 1 : [continue]}}]]
    }
    return [format "%-12s %6d %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %6d %6d %6d" $name [llength $values] \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [percentile $sorted 0.5] \
        [percentile $sorted 0.9] [percentile $sorted 0.99] [lindex $sorted end] [lindex $sorted 0] {*}$over]
}

set out [open $env(HOLD_REPORT) w]
puts $out "FF hold before routing against extraction"
puts $out [format "%-12s %s, estimated from placement" estimate $env(HOLD_ESTIMATE_DB)]
puts $out [format "%-12s %s, %s" extraction $env(HOLD_FINAL_DB) $env(HOLD_SPEF)]
puts $out [format "%-12s %s against %s" clocks $env(HOLD_ROUTED_DB) $env(HOLD_FINAL_DB)]
puts $out [format "%-12s %s" constraints $env(HOLD_SDC)]
puts $out ""
puts $out [format "%-58s %6d" "flip-flops and macros" [dict size $final_chains]]
puts $out [format "%-58s %6d" "  with a clock changed after routing" $moved_clocks]
puts $out [format "%-58s %6d" "register endpoints" [dict size $endpoints]]
puts $out [format "%-58s %6d" "  untimed on both sides" $untimed_both]
puts $out [format "%-58s %6d" "  untimed on one side" [llength $one_side]]
puts $out [format "%-58s %6d" "  left out, launched from a port or no register" [dict get $left_out port]]
puts $out [format "%-58s %6d" "  left out, launch or capture clock changed after routing" [dict get $left_out clock]]
puts $out [format "%-58s %6d" "  left out, path through a cell added after hold repair" [dict get $left_out added]]
puts $out [format "%-58s %6d" "links compared" [llength $links]]
puts $out [format "%-58s %6d" "  worst startpoint not the same on both sides" $other_start]
puts $out [format "%-58s %6d" "  path through a cell resized after hold repair" $resized]
puts $out ""
puts $out "estimate minus extraction, ps (positive where the estimate is optimistic)"
puts $out [format "%-12s %6s %7s %7s %7s %7s %7s %7s %6s %6s %6s" inputs links mean median p90 p99 max min \
    ">5" ">10" ">20"]
set all {}
foreach kind {scan func} {
    set values [lmap link $links {expr {[lindex $link 1] eq $kind ? [lindex $link 5] : [continue]}}]
    lappend all {*}$values
    puts $out [distribution $kind $values]
}
puts $out [distribution all $all]

# Links that repair leaves near its margin set the margin: each lands at its estimate less its
# optimism, so the aim needs the margin above the aim by the worst optimism among them.
set margin $env(HOLD_MARGIN)
set aim 10.0
puts $out ""
puts $out "links near the repair margin of $margin ps"
puts $out [format "%-12s %6s %7s %7s %7s %7s %7s %7s %6s %6s %6s" estimate links mean median p90 p99 max min \
    ">5" ">10" ">20"]
foreach band {5 10} {
    set values [lmap link $links {expr {[lindex $link 3] < $margin + $band ? [lindex $link 5] : [continue]}}]
    if {[llength $values] == 0} {
        fail "no link within $band ps of the margin"
    }
    puts $out [distribution "< [expr {$margin + $band}] ps" $values]
    set worst($band) [tcl::mathfunc::max {*}$values]
}
puts $out [format "margin for %.0f ps of extracted hold: %.0f + %.1f = %.1f ps (worst optimism within 10 ps)" \
    $aim $aim $worst(10) [expr {$aim + $worst(10)}]]
puts $out ""
puts $out [format "%-40s %9s %9s" "worst hold slack, ps" estimate extracted]
puts $out [format "%-40s %9s %9s" "register endpoints" [worst_of [lmap entry [dict values $estimated] {lindex $entry 0}]] \
    [worst_of [lmap entry [dict values $extracted] {lindex $entry 0}]]]
puts $out [format "%-40s %9s %9s" "links compared" [worst_of [lmap link $links {lindex $link 3}]] \
    [worst_of [lmap link $links {lindex $link 4}]]]
set macro_worst ""
dict for {endpoint entry} $extracted {
    if {[dict exists $macro_inputs $endpoint] && ($macro_worst eq "" || [lindex $entry 0] < [lindex $macro_worst 1])} {
        set macro_worst [list $endpoint [lindex $entry 0] [lindex $entry 1]]
    }
}
if {$macro_worst eq ""} {
    fail "no macro input timed"
}
puts $out [format "worst extracted hold at a macro input: %.1f ps, %s from %s" \
    [lindex $macro_worst 1] [lindex $macro_worst 0] [lindex $macro_worst 2]]
puts $out ""
puts $out "links where the estimate is most optimistic, ps"
puts $out [format "%-8s %9s %9s %9s  %s" inputs estimate extracted difference "endpoint from startpoint"]
foreach link [lrange [lsort -real -decreasing -index 5 $links] 0 9] {
    lassign $link endpoint kind start estimate_slack final_slack difference
    puts $out [format "%-8s %9.1f %9.1f %9.1f  %s from %s" $kind $estimate_slack $final_slack $difference $endpoint $start]
}
if {[llength $one_side] > 0} {
    puts $out ""
    puts $out "untimed on one side"
    foreach entry [lrange $one_side 0 19] {
        puts $out [format "  %s, untimed in the %s" {*}$entry]
    }
}
close $out

if {[info exists env(HOLD_TABLE)] && $env(HOLD_TABLE) ne ""} {
    set out [open $env(HOLD_TABLE) w]
    puts $out [join {endpoint inputs startpoint estimate extracted difference} \t]
    foreach link $links {
        puts $out [join [lreplace $link 3 5 {*}[lmap value [lrange $link 3 5] {format %.2f $value}]] \t]
    }
    close $out
}

set in [open $env(HOLD_REPORT)]
puts [read $in]
close $in

if {[llength $one_side] > 0} {
    fail "[llength $one_side] endpoints untimed on one side"
}
if {[llength $links] == 0} {
    fail "no link compared"
}
puts "hold estimate: [llength $links] links compared"
