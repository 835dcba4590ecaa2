set platform [file join $env(FLOW_HOME) platforms asap7 lef]
read_lef [file join $platform asap7_tech_1x_201209.lef]
foreach flavor {R L SL} {
    read_lef [file join $platform asap7sc7p5t_28_${flavor}_1x_220121a.lef]
}
foreach macro [expr {[info exists env(CHECK_MACROS)] ? $env(CHECK_MACROS)
        : {fakeram_256x64 fakeram7_128x64 fakeregfile_64x64}}] {
    read_lef [file join $platform $macro.lef]
}
read_def $env(NETLIST_DEF)
write_verilog $env(NETLIST_OUTPUT)
