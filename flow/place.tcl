# ==========================================================================
# place.tcl   Scan stitching and timing-driven global placement
# ==========================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/setup.tcl
source $flow_dir/gates.tcl

set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir

read_db $::env(INPUT_DB)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
check_macros

set_routing_layers -signal $signal_layers

# conb_1 next to some cells breaks npc.2, so it keeps a site free each side.
set_placement_padding -masters $padded_masters -left 1 -right 1

# The narrowed floorplan brings its own density caps.
if {$outline eq "full"} {
    source $flow_dir/channel_density.tcl
}

# --------------------------------------------------------------------------
# First placement and scan chains
# --------------------------------------------------------------------------

# The frozen netlist of the narrowed revision has its chains and port
# buffers already.
if {$start_netlist eq "synthesized"} {
    global_placement -density $place_density -random_seed $place_seed
    source $flow_dir/scan_stitch.tcl
}

# The constraints give each scan port the clock of the chain behind it, so
# they are read once the chains exist.
read_constraints $::env(SDC)

# Each port that switches gets a buffer of its own, so that no port meets
# logic directly. The scan outputs exist only now that the chains do.
if {$start_netlist eq "synthesized"} {
    buffer_ports
}

# --------------------------------------------------------------------------
# Timing-driven placement
# --------------------------------------------------------------------------

utl::teeStringBegin
global_placement -timing_driven -density $place_density -random_seed $place_seed {*}$timing_placement_options
set placer_log [utl::teeStringEnd]
regexp {Final overflow: ([0-9.]+)} $placer_log -> overflow

# A density cap steers global placement alone, and DEF cannot carry a
# blockage that is both soft and partial, so the caps end here.
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        odb::dbBlockage_destroy $blockage
    }
}

# Release 2.0 reads its capture SRAMs on a half cycle.
if {$outline eq "2k"} {
    source $flow_dir/read_registers.tcl
}

# Cells move after the placer's last repair, so slew and load are repaired
# once more on the final places. Global placement also leaves cells over
# the halo edges, out of reach of the taps, so the design is legalized.
estimate_parasitics -placement
repair_design

# Spare groups come after repair, which would otherwise size or buffer them,
# and after the chains, which they stay off.
source $flow_dir/spares.tcl

detailed_placement
check_placement
check_macros
check_supplies

# --------------------------------------------------------------------------
# Results
# --------------------------------------------------------------------------

# Utilization counts every standard cell but the taps over the core less
# the macros and their halos.
set cells 0
set taps 0
set spares 0
set cell_area 0.0
set keepout 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set width  [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    if {[$master isBlock]} {
        set keepout [expr {$keepout + ($width + 2 * $macro_halo) * ($height + 2 * $macro_halo)}]
    } elseif {[$master getName] eq $tap_master} {
        incr taps
    } else {
        incr cells
        incr spares [regexp $spare_pattern [$inst getName]]
        set cell_area [expr {$cell_area + $width * $height}]
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu) / $dbu}]

set report [open $stage_dir/place.rpt w]
puts $report [format "%-28s %s"    outline          $outline]
puts $report [format "%-28s %d"    placed_cells     $cells]
puts $report [format "%-28s %d"    tap_cells        $taps]
puts $report [format "%-28s %d"    spare_cells      $spares]
puts $report [format "%-28s %.0f"  cell_area_um2    $cell_area]
puts $report [format "%-28s %.1f"  utilization_pct  [expr {100.0 * $cell_area / ($core_area - $keepout)}]]
puts $report [format "%-28s %s"    overflow         $overflow]
close $report

write_db  $stage_dir/gfc.odb
write_def $stage_dir/gfc.def
write_verilog -remove_cells [list $tap_master] $stage_dir/gfc_place.v
