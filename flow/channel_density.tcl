# ==========================================================================
# channel_density.tcl   Density cap in the middle channel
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
