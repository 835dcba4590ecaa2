# timing libraries
# Up to placement the slow corner alone is timed. From the clock tree on, stages name
# both corners, and the macros' single view serves each of them.
if {[info exists env(CORNERS)] && $env(CORNERS) ne ""} {
    define_corners {*}$env(CORNERS)
    foreach corner $env(CORNERS) {
        foreach lib [concat $env([string toupper $corner]_LIBERTY) $env(MACRO_LIBERTY)] {
            read_liberty -corner $corner $lib
        }
    }
} else {
    foreach lib [concat $env(LIBERTY) $env(MACRO_LIBERTY)] {
        read_liberty $lib
    }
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

# Behind a built tree the constraints count port delays from the mean clock arrival
# at the registers, and the clocks are propagated.
if {[info exists env(CLOCK_TREE_BUILT)] && $env(CLOCK_TREE_BUILT)} {
    set ::clock_tree_built 1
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
