# targets, ps at the slow corner
set gate_arrival_max 120.0
set insertion_max 350.0
set skew_max 80.0
set regional_gates {u_cg_engine0 u_cg_engine1 u_cg_banks u_cg_datapath u_cg_sequencer}
set clock_names {clk_core clk_axi clk_cmd}

set failures 0

proc result {name value limit ok} {
    puts [format "%-44s %-26s %-12s %s" $name $value $limit [expr {$ok ? "PASS" : "FAIL"}]]
    if {!$ok} {
        incr ::failures
    }
}

proc finish {} {
    if {$::failures > 0} {
        puts "clock report: $::failures failed"
        exit 1
    }
    puts "clock report: all passed"
    exit 0
}

# design, slow corner
set platform [file join $env(FLOW_HOME) platforms asap7]
set def_file $env(CLOCK_DEF)
if {[catch {
    read_lef [file join $platform lef asap7_tech_1x_201209.lef]
    foreach flavor {R L SL} {
        read_lef [file join $platform lef asap7sc7p5t_28_${flavor}_1x_220121a.lef]
    }
    foreach macro [expr {[info exists env(CHECK_MACROS)] ? $env(CHECK_MACROS)
            : {fakeram_256x64 fakeram7_128x64 fakeregfile_64x64}}] {
        read_lef [file join $platform lef $macro.lef]
    }
    foreach lib [concat $env(LIBERTY) $env(MACRO_LIBERTY)] {
        read_liberty $lib
    }
    read_def $def_file
} message]} {
    result "read design" [file tail $def_file] "readable" 0
    puts "    $message"
    finish
}

# The clocks and their periods come from the constraints, which also bring the input drivers
# and the 5% derates of the sign-off corner.
if {![info exists env(CLOCK_SDC)] || $env(CLOCK_SDC) eq ""} {
    result "read constraints" "none given" "func SDC" 0
    finish
}
if {[catch {read_sdc $env(CLOCK_SDC)} message]} {
    result "read constraints" [file tail $env(CLOCK_SDC)] "readable" 0
    puts "    $message"
    finish
}
foreach name $clock_names {
    if {[get_clocks -quiet $name] eq ""} {
        result "$name in the constraints" "missing" "defined" 0
    }
}
if {$failures > 0} {
    finish
}
set_propagated_clock [all_clocks]

if {[info exists env(SPEF)] && $env(SPEF) ne ""} {
    if {[catch {read_spef $env(SPEF)} message]} {
        result "read parasitics" [file tail $env(SPEF)] "readable" 0
        puts "    $message"
        finish
    }
    set parasitics "extracted, [file tail $env(SPEF)]"
} else {
    source [file join $platform setRC.tcl]
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
puts "parasitics: $parasitics"

# Every figure here is in ps, the time unit of the kit's Liberty. The arrivals are read by
# property, which needs a timed graph first.
sta::worst_slack -max

set block [ord::get_db_block]
set leaf_gates [dict create]
set leaf_sinks [dict create]

proc kind_of {inst} {
    set name [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|CKBUF)} $name]} {
        return buffer
    }
    if {[regexp {^(INV|CKINV)} $name]} {
        return inverter
    }
    if {[string match ICG* $name]} {
        return gate
    }
    return sink
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc regional_gate {inst} {
    foreach gate $::regional_gates {
        if {[string first "$gate." [$inst getName]] == 0} {
            return $gate
        }
    }
    return ""
}

# Walk the tree from the port through buffers, inverters and clock gates. A sink belongs to the
# last regional gate above it, or to the free-running branch. Leaf gates that synthesis added
# inside a region keep their region. The sinks of each leaf gate are kept as well, for the leaf
# report below.
proc walk {port} {
    set sinks [dict create]
    set gates [dict create]
    set queue [list [list [[$::block findBTerm $port] getNet] free ""]]
    set seen [dict create]
    while {[llength $queue] > 0} {
        lassign [lindex $queue 0] net branch leaf
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            set pin "[$inst getName]/[[$iterm getMTerm] getName]"
            switch [kind_of $inst] {
                buffer - inverter {
                    lappend queue [list [output_net $inst] $branch $leaf]
                }
                gate {
                    if {[[$iterm getMTerm] getName] ne "CLK"} {
                        continue
                    }
                    set region [regional_gate $inst]
                    if {$region ne ""} {
                        dict set gates $region $pin
                        lappend queue [list [output_net $inst] $region ""]
                    } else {
                        dict set ::leaf_gates [$inst getName] [list $port $branch]
                        lappend queue [list [output_net $inst] $branch [$inst getName]]
                    }
                }
                default {
                    dict lappend sinks $branch $pin
                    if {$leaf ne ""} {
                        dict lappend ::leaf_sinks $leaf $pin
                    }
                }
            }
        }
    }
    return [list $sinks $gates]
}

proc arrival {pin_name edge} {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
        return ""
    }
    set value [get_property $pin arrival_${edge}_rise]
    if {$value eq "" || abs($value) > 1e20} {
        return ""
    }
    return $value
}

# insertion is the late arrival of a rising edge at a sink; skew is the late arrival at the
# latest sink less the early arrival at the earliest, as report_clock_latency takes it
proc judge {label pins} {
    set late {}
    set early {}
    set missing 0
    foreach pin $pins {
        set max [arrival $pin max]
        set min [arrival $pin min]
        if {$max eq "" || $min eq ""} {
            incr missing
            continue
        }
        lappend late $max
        lappend early $min
    }
    if {[llength $late] == 0} {
        result "$label insertion" "no timed sink" "<= $::insertion_max ps" 0
        return
    }
    set latest [tcl::mathfunc::max {*}$late]
    set earliest [tcl::mathfunc::min {*}$early]
    set note [expr {$missing ? ", $missing untimed" : ""}]
    result "$label insertion, [llength $late] sinks$note" [format "%.1f to %.1f ps" [tcl::mathfunc::min {*}$late] $latest] \
        "<= $::insertion_max ps" [expr {$latest <= $::insertion_max && $missing == 0}]
    result "$label skew" [format "%.1f ps" [expr {$latest - $earliest}]] "<= $::skew_max ps" \
        [expr {$latest - $earliest <= $::skew_max}]
}

# clk_core per branch
lassign [walk clk_core] sinks gates
foreach gate $regional_gates {
    if {![dict exists $gates $gate]} {
        result "$gate arrival at the gate" "gate not found" "<= $gate_arrival_max ps" 0
        continue
    }
    set pin [dict get $gates $gate]
    set value [arrival $pin max]
    if {$value eq ""} {
        result "$gate arrival at the gate" "untimed" "<= $gate_arrival_max ps" 0
    } else {
        result "$gate arrival at the gate" [format "%.1f ps" $value] "<= $gate_arrival_max ps" [expr {$value <= $gate_arrival_max}]
    }
    if {[dict exists $sinks $gate]} {
        judge $gate [dict get $sinks $gate]
    } else {
        result "$gate insertion" "no sinks" "<= $insertion_max ps" 0
    }
}
if {[dict exists $sinks free]} {
    judge "free-running branch" [dict get $sinks free]
} else {
    result "free-running branch insertion" "no sinks" "<= $insertion_max ps" 0
}
set all_core {}
dict for {branch pins} $sinks {
    lappend all_core {*}$pins
}
judge "clk_core, all branches" $all_core

# the other two clocks
set clock_sinks [dict create clk_core $all_core]
foreach name {clk_axi clk_cmd} {
    lassign [walk $name] other_sinks other_gates
    set pins {}
    dict for {branch branch_pins} $other_sinks {
        lappend pins {*}$branch_pins
    }
    judge $name $pins
    dict set clock_sinks $name $pins
}

# The insertion alone, against a limit of its own, at a group of sinks.
proc judge_insertion {label pins limit} {
    set late {}
    set missing 0
    foreach pin $pins {
        set max [arrival $pin max]
        if {$max eq ""} {
            incr missing
            continue
        }
        lappend late $max
    }
    if {[llength $late] == 0} {
        result "$label insertion" "no timed sink" [format "<= %.1f ps" $limit] 0
        return
    }
    set latest [tcl::mathfunc::max {*}$late]
    set note [expr {$missing ? ", $missing untimed" : ""}]
    result "$label insertion, [llength $late] sinks$note" [format "%.1f to %.1f ps" [tcl::mathfunc::min {*}$late] $latest] \
        [format "<= %.1f ps" $limit] [expr {$latest <= $limit && $missing == 0}]
}

# instance of a sink pin as the timer names it, without the escapes of the database
proc instance_of {pin} {
    return [string map {\\ ""} [string range $pin 0 [expr {[string last / $pin] - 1}]]]
}

# port registers
# With PORT_INSERTION_MAX the mixer and DAC registers (u_mix) and the registers behind the
# command inputs or ahead of cmd_ready are held to a tighter insertion, which the port
# budgets of a faster clock need.
if {[info exists env(PORT_INSERTION_MAX)] && $env(PORT_INSERTION_MAX) ne ""} {
    set limit $env(PORT_INSERTION_MAX)
    set mixer {}
    foreach pin [dict get $clock_sinks clk_core] {
        if {[string first "u_mix." $pin] == 0} {
            lappend mixer $pin
        }
    }
    judge_insertion "u_mix registers" $mixer $limit

    set port_registers [dict create]
    set ends [concat [get_fanout -from [get_ports {cmd_valid cmd_data*}] -endpoints_only -flat] \
        [get_fanin -to [get_ports cmd_ready] -startpoints_only -flat]]
    foreach pin $ends {
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell ne ""} {
            dict set port_registers [get_full_name $cell] 1
        }
    }
    set command {}
    dict for {name pins} $clock_sinks {
        foreach pin $pins {
            if {[dict exists $port_registers [instance_of $pin]]} {
                lappend command $pin
            }
        }
    }
    judge_insertion "clk_cmd port registers" $command $limit
}

# leaf gates
# With LEAF_GATES every clock gate below a regional gate or the free-running branch is listed
# with the arrival at its clock pin and at its registers and the setup slack of its enable, which
# must not be negative. LEAF_GATES gives the least count of leaf gates the layout must have.
if {[info exists env(LEAF_GATES)] && $env(LEAF_GATES) ne ""} {
    puts [format "%-64s %-16s %-10s %-24s %-14s %s" "leaf gate" "branch" "arrival" "registers" "enable slack" ""]
    set leaf_failures 0
    set leaf_registers 0
    set worst_slack ""
    foreach name [lsort [dict keys $leaf_gates]] {
        lassign [dict get $leaf_gates $name] port branch
        set branch_name [expr {$branch eq "free" ? "$port free" : $branch}]
        set gate_arrival [arrival "$name/CLK" max]
        set late {}
        set untimed 0
        set pins [expr {[dict exists $leaf_sinks $name] ? [dict get $leaf_sinks $name] : {}}]
        foreach pin $pins {
            set value [arrival $pin max]
            if {$value eq ""} {
                incr untimed
            } else {
                lappend late $value
            }
        }
        incr leaf_registers [llength $pins]
        set slack ""
        set enable [get_pins -quiet [string map {\\ ""} $name]/ENA]
        if {$enable ne ""} {
            set paths [find_timing_paths -to $enable -path_delay max]
            if {[llength $paths] > 0} {
                set slack [get_property [lindex $paths 0] slack]
            }
        }
        set registers [expr {[llength $late] > 0 ? [format "%d, %.1f to %.1f ps" [llength $late] \
            [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late]] : "none"}]
        if {$untimed > 0} {
            append registers ", $untimed untimed"
        }
        set ok [expr {$gate_arrival ne "" && $slack ne "" && $slack >= 0 && [llength $late] > 0 && $untimed == 0}]
        if {!$ok} {
            incr leaf_failures
        }
        if {$slack ne "" && ($worst_slack eq "" || $slack < $worst_slack)} {
            set worst_slack $slack
        }
        puts [format "%-64s %-16s %-10s %-24s %-14s %s" [string map {\\ ""} $name] $branch_name \
            [expr {$gate_arrival eq "" ? "untimed" : [format "%.1f ps" $gate_arrival]}] $registers \
            [expr {$slack eq "" ? "untimed" : [format "%.1f ps" $slack]}] [expr {$ok ? "PASS" : "FAIL"}]]
    }
    set count [dict size $leaf_gates]
    result "leaf gates, $leaf_registers registers" $count ">= $env(LEAF_GATES)" [expr {$count >= $env(LEAF_GATES)}]
    result "leaf gates with a timed enable and registers" [expr {$count - $leaf_failures}] "all $count" \
        [expr {$leaf_failures == 0}]
    if {$worst_slack ne ""} {
        result "worst leaf enable setup slack" [format "%.1f ps" $worst_slack] ">= 0 ps" [expr {$worst_slack >= 0}]
    }
}

finish
