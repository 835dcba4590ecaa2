read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $env(IMAGE_DEF)

set output $env(IMAGE_OUTPUT)
set width 1400
# display options stay set from one picture to the next
set supplies {-display_option {Nets/Power true} -display_option {Nets/Ground true}}
set no_supplies {-display_option {Nets/Power false} -display_option {Nets/Ground false}}

save_image -width $width {*}$no_supplies $output.png
save_image -width $width {*}$supplies $output\_grid.png
save_image -width $width {*}$no_supplies -display_option {{Heat Maps/Placement Density} true} $output\_density.png
gui::dump_heatmap Placement $output\_density.csv

foreach file [list $output.png $output\_grid.png $output\_density.png] {
    if {![file exists $file]} {
        error "image: $file was not written"
    }
}
