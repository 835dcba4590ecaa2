source flow/setup.tcl
source flow/timing_report.tcl
source lp/flow/clock_branches.tcl

set reports $env(REPORTS)
set output $env(STAGE_OUTPUT)

# database, DEF and netlist go out before extraction
save_stage
write_verilog $output.v

extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
# ASAP7 has one set of extraction rules, so both corners read the same parasitics
foreach corner $env(CORNERS) {
    write_spef ${output}_$corner.spef
}
foreach corner $env(CORNERS) {
    read_spef -corner $corner ${output}_$corner.spef
}

report_stage_timing 6_final
report_branches $reports/6_final_clocks.txt
foreach corner $env(CORNERS) {
    report_clock_latency -corner $corner -digits 1 > $reports/6_final_latency_$corner.txt
    report_clock_skew -corner $corner -digits 1 >> $reports/6_final_latency_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_checks.txt
check_placement

# enable registers at their gates, and the scan enable tree
set block [ord::get_db_block]
set out [open $reports/6_final_structure.txt w]
foreach gate [get_cells u_cg_*.u_icg] {
    set enable [[[$block findInst [get_full_name $gate]] findITerm ENA] getNet]
    set driver [driver_of $enable]
    puts $out [format "%-22s ENA from %s (%s), %d loads" [get_full_name $gate] [$driver getName] \
        [[$driver getMaster] getName] [expr {[llength [$enable getITerms]] - 1}]]
}
set nets [list [list [[$block findBTerm scan_en] getNet] 0]]
set buffers 0
set depth 0
set widest 0
while {[llength $nets] > 0} {
    lassign [lindex $nets 0] net level
    set nets [lrange $nets 1 end]
    set depth [expr {max($depth, $level)}]
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        incr loads
        if {[is_tree_cell [$iterm getInst]]} {
            incr buffers
            lappend nets [list [output_of [$iterm getInst]] [expr {$level + 1}]]
        }
    }
    set widest [expr {max($widest, $loads)}]
}
puts $out "scan_en tree: $buffers buffers and inverters, $depth levels, at most $widest loads a net"
close $out
