set platform [file join $env(FLOW_HOME) platforms asap7 lef]
read_lef [file join $platform asap7_tech_1x_201209.lef]
foreach flavor {R L SL} {
    read_lef [file join $platform asap7sc7p5t_28_${flavor}_1x_220121a.lef]
}
foreach macro [expr {[info exists env(CHECK_MACROS)] ? $env(CHECK_MACROS)
        : {fakeram_256x64 fakeram7_128x64 fakeregfile_64x64}}] {
    read_lef [file join $platform $macro.lef]
}
read_verilog $env(AREA_NETLIST)
link_design $env(TOP)

# cell and macro area, as the floorplan counts them
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
if {$cells == 0} {
    puts "synthesized area: no standard cell in $env(AREA_NETLIST)"
    exit 1
}
puts [format "synthesized area %.3f %.3f" $cell_area $macro_area]
