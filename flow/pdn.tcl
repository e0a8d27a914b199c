# ==========================================================================
# pdn.tcl   Rails, met4 and met5 straps, SRAM connections
# ==========================================================================

add_global_connection -net $power_net  -inst_pattern .* -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net $ground_net -inst_pattern .* -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# --------------------------------------------------------------------------
# Core grid
# --------------------------------------------------------------------------

# The met5 straps run from the west to the east die edge and are the block's
# supply pins. The top level feeds them at both ends.
define_pdn_grid -name core_grid -voltage_domains CORE -pins met5 -starts_with POWER
add_pdn_stripe -grid core_grid -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer met4 -width $met4_strap_width \
    -pitch $met4_strap_pitch -offset $met4_strap_offset
add_pdn_stripe -grid core_grid -layer met5 -width $met5_strap_width \
    -pitch $met5_strap_pitch -offset $met5_strap_offset -extend_to_boundary
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# --------------------------------------------------------------------------
# SRAMs
# --------------------------------------------------------------------------

# The met5 straps cross each SRAM and land on its met4 ring. Core met4
# straps stop at the halo, clear of the met4 signal pins on the macro edge.
#
# Release 2.0's macro row spans the core, so the straps over the SRAMs meet
# the band's grid only through met4 straps beside the SRAMs. There the grid
# keeps a narrower halo at the sides of each SRAM.
set sram_grid_halo $macro_halo
if {$outline eq "2k"} {
    set sram_grid_halo [list $sram_side_halo $macro_halo $sram_side_halo $macro_halo]
}
define_pdn_grid -name sram_grid -voltage_domains CORE -macro \
    -cells [list $capture_master $history_master] \
    -halo $sram_grid_halo -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}

pdngen
