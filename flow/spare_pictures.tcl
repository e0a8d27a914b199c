# ==========================================================================
# spare_pictures.tcl   Spare groups and clock gates over the layout
# ==========================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set lef_only 1
source $flow_dir/setup.tcl

read_def $::env(INPUT_DEF)
set picture_dir $::env(PICTURE_DIR)
set picture_name [expr {[info exists ::env(PICTURE_NAME)] ? $::env(PICTURE_NAME) : "gfc_${outline}_spares"}]
file mkdir $picture_dir
set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Markers
# --------------------------------------------------------------------------

# Without a window the viewer has no highlights, so each spare cell gets an
# obstruction on met2 and each clock gate one on met5, drawn larger than
# the cell so that it shows at the scale of the die. Both live only in this
# session.
set tech     [[ord::get_db] getTech]
set met2     [$tech findLayer met2]
set met5     [$tech findLayer met5]
set dbu      [$block getDbUnitsPerMicron]
set margin   [expr {round(2.0 * $dbu)}]
set spares 0
set gates 0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[regexp $spare_pattern [$inst getName]]} {
        odb::dbObstruction_create $block $met2 [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
        incr spares
    } elseif {[string match *dlclkp* [[$inst getMaster] getName]]} {
        odb::dbObstruction_create $block $met5 [expr {[$box xMin] - 4 * $margin}] [expr {[$box yMin] - 4 * $margin}] \
            [expr {[$box xMax] + 4 * $margin}] [expr {[$box yMax] + 4 * $margin}]
        incr gates
    }
}
if {$spares == 0} {
    error "spare_pictures: no spare cells in $::env(INPUT_DEF)"
}

# --------------------------------------------------------------------------
# Picture
# --------------------------------------------------------------------------

# The straps and wires cover the cells at this scale, so nets are left out.
set options {}
foreach control {{Nets/Power false} {Nets/Ground false} {Nets/Signal false} {Nets/Clock false}} {
    lappend options -display_option $control
}
save_image -width 1200 {*}$options $picture_dir/$picture_name.png
if {![file exists $picture_dir/$picture_name.png]} {
    error "spare_pictures: $picture_dir/$picture_name.png was not written"
}
puts "spare_pictures: $spares spare cells and $gates clock gates marked in $picture_dir/$picture_name.png"
