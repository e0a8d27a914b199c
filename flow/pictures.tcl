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
set width 2400

# The straps cover the cells at this scale, so the grid is left out.
gui::set_display_controls {Nets/Power} visible false
gui::set_display_controls {Nets/Ground} visible false
save_image -width $width $picture_dir/gfc_${outline}_place.png

# Heat maps over the core, with standard cells hidden.
gui::set_display_controls {Instances/StdCells} visible false
gui::set_heatmap Placement ShowLegend 1
save_image -width $width -display_option {{Heat Maps/Placement Density} true} \
    $picture_dir/gfc_${outline}_density.png
gui::set_heatmap RUDY ShowLegend 1
save_image -width $width -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} \
    $picture_dir/gfc_${outline}_rudy.png
