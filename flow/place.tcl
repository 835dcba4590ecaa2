source flow/setup.tcl

set_routing_layers -signal M2-M7 -clock M4-M7

# No logic region may exceed 60% local density, and repair adds cells after this.
set density 0.5

switch $env(STEP) {
    global {
        global_placement -timing_driven -density $density
    }

    repair {
        # the scan nets are new, so cells move once more before repair
        global_placement -incremental -timing_driven -density $density
        estimate_parasitics -placement
        repair_design
        repair_timing -setup
    }

    detail {
        detailed_placement
        check_placement
        estimate_parasitics -placement

        source flow/report.tcl
        write_verilog $env(STAGE_OUTPUT).v
    }
}

save_stage
