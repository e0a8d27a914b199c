# ==========================================================================
# channel_density.tcl   Density caps over the capture array's channels
# ==========================================================================

# The channel between the capture rows is the only way east for every wire
# of the west units, besides the capture ports and the east pins. Placed at
# the core's density, the estimator spread into it and global routing ran
# over at its west end, so global placement caps the channel's density.
# The cap spans the capture array and is a soft blockage, which taps and
# legalization ignore.
set channel_block  [ord::get_db_block]
set channel_dbu    [$channel_block getDbUnitsPerMicron]
set channel_west   {}
set channel_east   {}
set channel_south  {}
set channel_north  {}
set capture_top    {}
foreach inst [$channel_block getInsts] {
    if {[[$inst getMaster] getName] ne $capture_master} {
        continue
    }
    set box [$inst getBBox]
    lappend channel_west [$box xMin]
    lappend channel_east [$box xMax]
    if {[$inst getOrient] eq "MX"} {
        lappend channel_south [$box yMax]
    } else {
        lappend channel_north [$box yMin]
        lappend capture_top [$box yMax]
    }
}
if {[llength $channel_south] != $capture_columns || [llength $channel_north] != $capture_columns} {
    error "the capture rows hold [llength $channel_south] and [llength $channel_north] SRAMs, not $capture_columns each"
}

foreach blockage [$channel_block getBlockages] {
    odb::dbBlockage_destroy $blockage
}

set halo_dbu [expr {round($macro_halo * $channel_dbu)}]
set channel_box [list \
    [expr {[tcl::mathfunc::min {*}$channel_west] - $halo_dbu}] \
    [expr {[tcl::mathfunc::max {*}$channel_south] + $halo_dbu}] \
    [tcl::mathfunc::max {*}$channel_east] \
    [expr {[tcl::mathfunc::min {*}$channel_north] - $halo_dbu}]]
set blockage [odb::dbBlockage_create $channel_block {*}$channel_box]
$blockage setMaxDensity $channel_max_density
$blockage setSoft
puts [format "channel density capped at %s%% from x %.2f to %.2f um, y %.2f to %.2f um" \
    $channel_max_density \
    [expr {[lindex $channel_box 0] / double($channel_dbu)}] [expr {[lindex $channel_box 2] / double($channel_dbu)}] \
    [expr {[lindex $channel_box 1] / double($channel_dbu)}] [expr {[lindex $channel_box 3] / double($channel_dbu)}]]

# North strip of the full outline. The SRAMs block every signal layer, so
# the strip alone carries the wires that pass north of the array.
if {$north_max_density eq ""} {
    return
}
set core [$channel_block getCoreArea]
set north_box [list \
    [lindex $channel_box 0] \
    [expr {[tcl::mathfunc::max {*}$capture_top] + $halo_dbu}] \
    [$core xMax] \
    [$core yMax]]
if {[lindex $north_box 1] >= [lindex $north_box 3]} {
    error "no room above the capture rows for a density cap"
}
set blockage [odb::dbBlockage_create $channel_block {*}$north_box]
$blockage setMaxDensity $north_max_density
$blockage setSoft
puts [format "north strip density capped at %s%% from x %.2f to %.2f um, y %.2f to %.2f um" \
    $north_max_density \
    [expr {[lindex $north_box 0] / double($channel_dbu)}] [expr {[lindex $north_box 2] / double($channel_dbu)}] \
    [expr {[lindex $north_box 1] / double($channel_dbu)}] [expr {[lindex $north_box 3] / double($channel_dbu)}]]
