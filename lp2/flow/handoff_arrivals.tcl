# The port budgets count from the register that the constraints' own helper takes as nearest the
# mean clock arrival. Several registers lie within 0.01 ps of that mean with late arrivals up to
# 5 ps apart, so the register is taken here from the helper itself, on the final layout with the
# hand-off parasitics and one corner a session, as the sign-off takes it, and not found again.
proc fail {message} {
    puts "hand-off arrivals: $message: FAIL"
    exit 1
}

foreach name {CORNER DEF SPEF SDC ARRIVALS CORNER_LIBERTY MACRO_LIBERTY FLOW_HOME} {
    if {![info exists env($name)] || $env($name) eq ""} {
        fail "$name not given"
    }
}
foreach name {DEF SPEF SDC} {
    if {![file isfile $env($name)]} {
        fail "$name $env($name) missing"
    }
}

# final layout, one corner
set platform [file join $env(FLOW_HOME) platforms asap7]
read_lef [file join $platform lef asap7_tech_1x_201209.lef]
foreach flavor {R L SL} {
    read_lef [file join $platform lef asap7sc7p5t_28_${flavor}_1x_220121a.lef]
}
foreach macro {fakeram_256x64 fakeram7_128x64 fakeregfile_64x64} {
    read_lef [file join $platform lef $macro.lef]
}
foreach lib [concat $env(CORNER_LIBERTY) $env(MACRO_LIBERTY)] {
    read_liberty $lib
}
read_def $env(DEF)
if {[catch {read_spef $env(SPEF)} message]} {
    puts $message
    fail "read parasitics $env(SPEF)"
}

# The parasitics are read first, so that the helper measures the extracted tree.
set clock_tree_built 1
if {[catch {read_sdc $env(SDC)} message]} {
    puts $message
    fail "read constraints $env(SDC)"
}
if {[llength [all_clocks]] == 0} {
    fail "constraints $env(SDC) define no clock"
}
set_propagated_clock [all_clocks]

# reference register and its arrivals for each clock, in the form of flow/handoff_sdc.tcl
set arrivals {}
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    set words [at_mean_arrival $clock]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
        fail "$clock has no reference register"
    }
    set pin [lindex $words [expr {$at + 1}]]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq "" || abs($early) > 1e20 || abs($late) > 1e20} {
        fail "$clock reference [get_full_name $pin] untimed"
    }
    set mean [mean_clock_arrival $clock]
    set registers [llength [all_registers -clock_pins -rise_clock $clock -edge_triggered]]
    dict set arrivals $clock [list register [get_full_name $pin] registers $registers mean $mean \
        early $early late $late]
    puts [format "%-9s %-48s mean %7.1f early %7.1f late %7.1f" $clock [get_full_name $pin] $mean $early $late]
}
set out [open $env(ARRIVALS) w]
puts $out $arrivals
close $out
