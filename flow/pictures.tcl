# ==========================================================================
# pictures.tcl   Layout, density and RUDY maps at placement
# ==========================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set lef_only 1
source $flow_dir/setup.tcl

read_def $::env(INPUT_DEF)
set picture_dir $::env(PICTURE_DIR)
file mkdir $picture_dir
set width 800

# The straps cover the cells at this scale, so the grid is left out. The
# display controls go with each picture, since a session without a window
# keeps none of its own.
proc save_picture {path controls} {
    set options {}
    foreach control [concat {{{Nets/Power} false} {{Nets/Ground} false}} $controls] {
        lappend options -display_option $control
    }
    save_image -width $::width {*}$options $path
}

save_picture $picture_dir/gfc_${outline}_place.png {}

# Heat maps over the core
gui::set_heatmap Placement ShowLegend 1
save_picture $picture_dir/gfc_${outline}_density.png {{{Heat Maps/Placement Density} true}}
gui::set_heatmap RUDY ShowLegend 1
save_picture $picture_dir/gfc_${outline}_rudy.png {{{Heat Maps/Estimated Congestion (RUDY)} true}}
