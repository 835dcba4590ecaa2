# damaged runs of the placement stage, each of which it must stop
switch $env(DAMAGE) {
    far {
        # the trial gate moved into a bank, so that legalization takes it far off
        source flow/setup.tcl
        set block [ord::get_db_block]
        set bank [[$block findInst u_shape_store.u_bank3.u_macro] getBBox]
        [$block findInst eco_trial_term] setLocation [expr {([$bank xMin] + [$bank xMax]) / 2}] \
            [expr {([$bank yMin] + [$bank yMax]) / 2}]
        save_stage
    }

    moved {
        # a legalization that moves one start cell by a site
        rename detailed_placement stage_detailed_placement
        proc detailed_placement {args} {
            stage_detailed_placement {*}$args
            set inst [[ord::get_db_block] findInst port_buffer5441]
            $inst setPlacementStatus PLACED
            lassign [$inst getLocation] x y
            $inst setLocation [expr {$x + 54}] $y
        }
        source eco/place.tcl
    }
}
