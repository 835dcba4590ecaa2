# timing libraries, slow corner
foreach lib [concat $env(LIBERTY) $env(MACRO_LIBERTY)] {
    read_liberty $lib
}

# design, from the netlist or from the previous stage
set input $env(STAGE_INPUT)
if {[file extension $input] eq ".odb"} {
    read_db $input
} else {
    read_lef $env(TECH_LEF)
    foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
        read_lef $lef
    }
    read_verilog $input
    link_design $env(TOP)
}

read_sdc $env(SDC)

set_dont_use $env(DONT_USE)

# wire estimates
source $env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

proc save_stage {} {
    write_db $::env(STAGE_OUTPUT).odb
    write_def $::env(STAGE_OUTPUT).def
}
