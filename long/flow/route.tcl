source flow/setup.tcl
source flow/timing_report.tcl
source lp/flow/recover.tcl

set reports $env(REPORTS)
set rules $env(PLATFORM_DIR)/rcx_patterns.rules

# M8 and M9 carry the power mesh, so signals stay on M2 to M7
set_routing_layers -signal M2-M7 -clock M4-M7

switch $env(STEP) {
    global {
        # Cell pins sit on M1 and are reached from M2, so M2 keeps half of its capacity
        # for pin access and M3, which carries the vias up from it, two thirds. M4 holds
        # the macro pins. Above it the straps are blockages that the router sees already.
        # M6 is the only horizontal signal layer across the bank block and keeps all of
        # its free tracks.
        set_global_routing_layer_adjustment M2 0.5
        set_global_routing_layer_adjustment M3 0.35
        set_global_routing_layer_adjustment M4 0.2
        set_global_routing_layer_adjustment M5 0.1
        set_global_routing_layer_adjustment M6 0.0
        set_global_routing_layer_adjustment M7 0.1

        # Read data of the far banks crosses banks 3 and 4 on M6 to the register read
        # selects in the middle channels, and with all of M6 offered there the router
        # left 67 violations on M6, V5 and V6 at both channel edges. The north half of
        # the two banks keeps a fifth of its M6 tracks free.
        set block [ord::get_db_block]
        set boxes {}
        foreach bank {u_shape_store.u_bank3.u_macro u_shape_store.u_bank4.u_macro} {
            set box [[$block findInst $bank] getBBox]
            lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
        }
        set left [expr {[lindex $boxes 0 0] - 4.0}]
        set right [expr {[lindex $boxes 1 2] + 4.0}]
        set top [ord::dbu_to_microns [[$block getDieArea] yMax]]
        set bottom [expr {([lindex $boxes 0 1] + [lindex $boxes 0 3]) / 2}]
        set_global_routing_region_adjustment [list $left $bottom $right $top] -layer M6 -adjustment 0.2

        global_route -congestion_report_file $reports/5_1_congestion.rpt -verbose
        estimate_parasitics -global_routing
        report_stage_timing 5_1_first

        # repair on global routes
        # Setup repair touches only the cells of failing paths, because a repair of all
        # cells together takes back the threshold swaps of the clock tree stage, and the
        # cells it changes go through the swaps again.
        global_route -start_incremental
        repair_design
        repair_timing -setup -setup_margin $env(SETUP_MARGIN) -few_cells
        estimate_parasitics -global_routing
        swap_thresholds $env(SETUP_MARGIN)
        repair_design -slew_margin 10

        # scan_en tree
        # The constraints hold scan_en by case analysis, so repair sees no slew on its tree while
        # sign-off's electrical check does (an INVx1 drove twelve inverters at 359 ps against
        # 320). The tree is repaired once more with the port free.
        unset_case_analysis [get_ports scan_en]
        repair_design -slew_margin 10
        set_case_analysis 0 [get_ports scan_en]
        repair_timing -hold -hold_margin $env(HOLD_MARGIN)
        detailed_placement
        check_placement
        global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair.rpt

        # ASAP7 has no antenna rules, so this stays a check unless the kit gains some
        set violations [check_antennas -report_file $reports/5_1_antenna.txt]
        if {$violations > 0} {
            repair_antennas -ratio_margin 20
            check_placement
        }

        estimate_parasitics -global_routing
        report_stage_timing 5_1_global
        report_thresholds $reports/5_1_thresholds.txt
        save_stage
    }

    detail {
        detailed_route -output_drc $reports/5_2_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
            -verbose 1
        check_antennas -report_file $reports/5_2_antenna.txt

        # Every row is filled, which the layout checks of the kit ask for.
        filler_placement $env(FILL_CELLS)
        global_connect
        check_placement

        # The database and the DEF go out before extraction, which drops the router's patches.
        save_stage

        extract_parasitics -ext_model_file $rules
        write_spef $env(STAGE_OUTPUT).spef
        foreach corner $env(CORNERS) {
            read_spef -corner $corner $env(STAGE_OUTPUT).spef
        }
        report_stage_timing 5_2_route
    }
}
