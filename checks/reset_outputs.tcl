# Delay from the fall of rst_axi_n to the fall of each register port output that it holds low,
# on the hand-off views of one corner. The path runs through the clear of the AXI reset
# synchronizer's second stage, an arc that timing leaves out unless it is asked for, so the
# constraints do not time it and this check bounds it. Every output must have a path, and each
# path must be within the bound.
set failures 0
foreach name {NETLIST SPEF HANDOFF_SDC} {
    if {![file readable $env($name)]} {
        puts "input: FAIL, $env($name) is not there"
        exit 1
    }
}
foreach lib [concat $env(CORNER_LIBERTY) $env(MACRO_LIBERTY)] {
    read_liberty $lib
}
read_verilog $env(NETLIST)
link_design $env(TOP)
set timing_corner $env(CORNER)
read_sdc $env(HANDOFF_SDC)
read_spef $env(SPEF)
set sta_preset_clear_arcs_enabled 1

set bound $env(RESET_OUTPUT_BOUND)
puts [format "%-14s %10s %10s  %s" output "delay (ps)" "bound (ps)" result]
foreach output $env(RESET_OUTPUTS) {
    set paths [find_timing_paths -unconstrained -path_delay max -fall_from [get_ports rst_axi_n] \
        -fall_to [get_ports $output]]
    if {[llength $paths] == 0} {
        puts [format "%-14s %10s %10.1f  FAIL, no path from rst_axi_n" $output - $bound]
        incr failures
        continue
    }
    set delay [get_property [lindex [get_property [lindex $paths 0] points] end] arrival]
    set result [expr {$delay <= $bound ? "PASS" : "FAIL"}]
    if {$result eq "FAIL"} {
        incr failures
    }
    puts [format "%-14s %10.1f %10.1f  %s" $output $delay $bound $result]
}
puts "reset outputs, $env(CORNER): [expr {$failures ? "$failures failed" : "all within $bound ps"}]"
exit [expr {$failures ? 1 : 0}]
