read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $env(PARASITICS_DEF)

# The technology LEF gives the cut layers no resistance, so the vias take the kit's values
# from its RC settings (kilohm there, ohm in the database).
set settings [open $env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $settings] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer resistance]} {
        [[ord::get_db_tech] findLayer $layer] setResistance [expr {$resistance * 1000.0}]
    }
}
close $settings

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $env(PARASITICS_OUTPUT)
