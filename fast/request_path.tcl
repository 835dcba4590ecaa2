# placed design, slow corner
read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib [concat $env(LIBERTY) $env(MACRO_LIBERTY)] {
    read_liberty $lib
}
read_def $env(REQUEST_DEF)
read_sdc $env(REQUEST_SDC)

# wire estimates
source $env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# worst setup path from the request toggle into clk_core
set toggle [get_cells {u_axi_port.request_toggle$_SDFFE_PP0P_}]
if {[llength $toggle] != 1} {
    puts "ERROR: no request toggle register in $env(REQUEST_DEF)"
    exit 1
}
# The timer's warning about clocks without a common period goes wherever the report goes, so
# the report is printed to the log as well as written to its file.
set report_options [list -path_delay max -from $toggle -to [all_registers -clock clk_core] \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1]
report_checks {*}$report_options
report_checks {*}$report_options > $env(REQUEST_REPORT)
