# placed design and one mode's constraints
# Names in the constraints that match nothing show only as warnings in this session's log,
# so the make rule that runs it fails on those.

read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib [concat $env(LIBERTY) $env(MACRO_LIBERTY)] {
    read_liberty $lib
}
read_def $env(GATE_DEF)
read_sdc $env(SDC)

set failures 0
proc verdict {name ok detail} {
    puts [format "%-22s %-5s %s" $name [expr {$ok ? "PASS" : "FAIL"}] $detail]
    if {!$ok} {
        incr ::failures
    }
}

# timing setup
# Shift is judged for names alone: with SE held high the kit's clock gate passes no edge
# in this timer, so its registers read as unclocked here (sign-off times them).
if {$env(GATE_MODE) eq "func"} {
    # Reset inputs may lack an input delay, since each is bounded by set_max_delay instead.
    sta::redirect_string_begin
    check_setup -verbose
    set setup [sta::redirect_string_end]
    # A level with spare flip-flops names them, since their clocks are tied on purpose.
    set spare_flops [expr {[info exists env(GATE_SPARE_FLOPS)] ? $env(GATE_SPARE_FLOPS) : ""}]
    set findings {}
    set section ""
    foreach line [split $setup "\n"] {
        if {[regexp {^Warning: There (is|are) \d+ (.*)\.$} $line -> verb what]} {
            set section $what
            if {$spare_flops ne "" && [string match "unclocked register/latch pin*" $section]} {
                continue
            }
            if {![string match "input port* missing set_input_delay" $section]} {
                lappend findings $line
            }
        } elseif {[string match "input port* missing set_input_delay" $section] && [regexp {^\s+(\S+)$} $line -> port]} {
            if {![string match rst_*_n $port]} {
                lappend findings "input $port has no input delay"
            }
        } elseif {$spare_flops ne "" && [string match "unclocked register/latch pin*" $section]
                  && [regexp {^\s+(\S+)$} $line -> pin] && ![string match $spare_flops $pin]} {
            lappend findings "register pin $pin is unclocked"
        }
}
    verdict timing_setup [expr {[llength $findings] == 0}] \
    [expr {[llength $findings] ? [join $findings {; }] : "no unconstrained endpoint, unclocked register or loop"}]
}

# macros
# A level whose banks are flipped in y names its orientations.
set orientations [expr {[info exists env(GATE_ORIENTATIONS)] ? $env(GATE_ORIENTATIONS) : {R0 MY}}]
set block [ord::get_db_block]
set core [$block getCoreArea]
set boxes {}
set bad {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "BLOCK"} {
        continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isFixed]} {
        lappend bad "$name not fixed"
    }
    if {[lsearch -exact $orientations [$inst getOrient]] < 0} {
        lappend bad "$name in [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend bad "$name outside the core"
    }
    foreach other $boxes {
        lassign $other other_name x1 y1 x2 y2
        if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
            lappend bad "$name overlaps $other_name"
        }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
verdict macros [expr {[llength $boxes] == 10 && [llength $bad] == 0}] \
    "[llength $boxes] macros; [expr {[llength $bad] ? [join $bad {, }] : "all fixed, inside, [join $orientations { or }], apart"}]"

# supplies
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
            incr open_pins
        }
    }
}
verdict supply_pins [expr {$open_pins == 0}] "$open_pins supply pins on no net"

foreach net {VDD VSS} {
    set ok [expr {![catch {check_power_grid -net $net} result] && $result != 0}]
    verdict grid_$net $ok "check_power_grid -net $net"
}

if {$failures > 0} {
    puts "flow gate: $failures failed"
    exit 1
}
puts "flow gate: passed"
