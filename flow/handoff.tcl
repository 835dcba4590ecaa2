source flow/setup.tcl

set views $env(VIEWS)

switch $env(STEP) {
    abstract {
        write_abstract_lef $views/$env(TOP).lef
        write_verilog -remove_cells $env(PHYSICAL_CELLS) $views/$env(TOP).v
    }

    model {
        # one corner a session, or the fast view takes the slow clock-to-output
        set corner $env(CORNERS)
        read_spef $env(SPEF)
        read_sdc $env(SDC)
        write_timing_model -library_name $env(TOP)_$corner $views/$env(TOP)_$corner.lib
    }
}
