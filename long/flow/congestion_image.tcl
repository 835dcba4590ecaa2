read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $env(IMAGE_DEF)

# The picture needs global routing of its own, with the routing stage's adjustments.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.2
set_global_routing_layer_adjustment M5 0.1
set_global_routing_layer_adjustment M6 0.0
set_global_routing_layer_adjustment M7 0.1
global_route

# The map is filled while the first picture is drawn, so the picture is drawn twice.
set output $env(IMAGE_OUTPUT)
set options {-width 1400 -display_option {Nets/Power false} -display_option {Nets/Ground false}
    -display_option {{Heat Maps/Routing Congestion} true}}
save_image {*}$options $output.png
gui::dump_heatmap Routing $output.csv
save_image {*}$options $output.png
if {![file exists $output.png]} {
    error "congestion image: $output.png was not written"
}
