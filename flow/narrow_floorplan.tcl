# ==========================================================================
# narrow_floorplan.tcl   Narrowed outline from the frozen full layout
# ==========================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/setup.tcl

set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir

read_db $::env(FROZEN_DB)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

# The frozen netlist keeps its logic from here on: no pin swaps, no logic
# rebuilt, no inverters dropped and no gates or registers copied.
set_opt_config -keep_logic 1 -copy_registers off

# --------------------------------------------------------------------------
# Frozen outline and north strip
# --------------------------------------------------------------------------

set die         [$block getDieArea]
set core        [$block getCoreArea]
set full_die_h  [$die yMax]
set core_width  [microns [$core dx]]
set full_height [microns [$core dy]]

set keepout_area 0.0
set macro_top    0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set width  [expr {[microns [$master getWidth]] + 2 * $macro_halo}]
        set height [expr {[microns [$master getHeight]] + 2 * $macro_halo}]
        set keepout_area [expr {$keepout_area + $width * $height}]
        set macro_top [expr {max($macro_top, [[$inst getBBox] yMax])}]
    }
}

foreach lib [$db getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL"} {
        break
    }
}
set row_height [microns [$site getHeight]]

# The strip is a seventh of the frozen outline's free area, in whole rows.
set free_area     [expr {$core_width * $full_height - $keepout_area}]
set strip_rows    [expr {round($free_area * $strip_share / $core_width / $row_height)}]
set strip_height  [expr {$strip_rows * $row_height}]
set narrow_height [expr {$full_height - $strip_height}]
set shift         [expr {round($strip_height * $dbu)}]

# Every macro and its halo lie below the narrowed core, so the macros keep
# their places.
set halo_top [expr {[microns $macro_top] + $macro_halo}]
if {$halo_top > [microns [$core yMin]] + $narrow_height} {
    error [format "macro halos reach y %.2f um, above the narrowed core" $halo_top]
}

# --------------------------------------------------------------------------
# Layout of the full outline
# --------------------------------------------------------------------------

# Fillers, taps, wires and the grid are made anew for the narrowed outline.
# Cells that drive nothing are the router's antenna diodes and load gates,
# but for the spare cells, whose outputs are left open.
remove_fillers

set removed [dict create taps 0 antenna 0 tree 0 repair 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    if {[$master getName] eq $tap_master} {
        odb::dbInst_destroy $inst
        dict incr removed taps
        continue
    }
    if {[regexp $spare_pattern [$inst getName]]} {
        continue
    }
    set drives 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set drives 1
        }
    }
    if {!$drives} {
        odb::dbInst_destroy $inst
        dict incr removed antenna
    }
}

foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    $net clearGuides
}
foreach name [list $power_net $ground_net] {
    set net [$block findNet $name]
    foreach wire [$net getSWires] {
        odb::dbSWire_destroy $wire
    }
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            odb::dbBPin_destroy $pin
        }
    }
}

# --------------------------------------------------------------------------
# Buffers of the full layout
# --------------------------------------------------------------------------

proc is_buffer {inst} {
    return [regexp $::buffer_pattern [[$inst getMaster] getName]]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# The clock trees are built again: every buffer reached from a clock port
# through buffers and clock gates goes.
set tree_buffers {}
set queue {}
foreach port $clock_ports {
    lappend queue [[$block findBTerm $port] getNet]
}
while {$queue ne {}} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_buffer $inst] && $inst ni $tree_buffers} {
            lappend tree_buffers $inst
            lappend queue [output_net $inst]
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && [$inst findITerm GCLK] ne "NULL"} {
            lappend queue [[$inst findITerm GCLK] getNet]
        }
    }
}

# Repair and hold buffers were placed and sized for the wires and the tree
# of the full outline, and the narrowed placement moves every cell, so they
# go too and repair buffers the new wires. Synthesis names its cells _N_,
# and the buffers on ports stay so that no port meets logic, as do the
# spare buffers.
set repair_buffers {}
foreach inst [$block getInsts] {
    if {![is_buffer $inst] || $inst in $tree_buffers || [regexp {^_[0-9]+_$} [$inst getName]]
            || [regexp $spare_pattern [$inst getName]]} {
        continue
    }
    set on_port 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND} && [llength [$net getBTerms]] > 0} {
            set on_port 1
        }
    }
    if {!$on_port} {
        lappend repair_buffers $inst
    }
}
# Without names remove_buffers takes out every buffer, port buffers too.
dict set removed tree [llength $tree_buffers]
dict set removed repair [llength $repair_buffers]
if {$tree_buffers ne {} || $repair_buffers ne {}} {
    remove_buffers [concat $tree_buffers $repair_buffers]
}

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus NONE
    }
}

# --------------------------------------------------------------------------
# Narrowed outline
# --------------------------------------------------------------------------

# Die and core keep their origin and width, and only the north edge
# comes down.
set die_width  [microns [$die xMax]]
set die_height [expr {[microns [$die yMax]] - $strip_height}]
set core_x0    [microns [$core xMin]]
set core_y0    [microns [$core yMin]]

foreach row [$block getRows] {
    odb::dbRow_destroy $row
}
initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 [expr {$core_x0 + $core_width}] [expr {$core_y0 + $narrow_height}]] \
    -site      $site_name
source $platform_dir/make_tracks.tcl

# --------------------------------------------------------------------------
# North pins
# --------------------------------------------------------------------------

# West, east and south pins keep their shapes. Each north pin keeps its x,
# layer and shape and moves down with the edge.
set moved_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach pin [$bterm getBPins] {
        set boxes [$pin getBoxes]
        if {[[lindex $boxes 0] yMax] != $full_die_h} {
            continue
        }
        set shapes {}
        foreach box $boxes {
            lappend shapes [list [$box getTechLayer] [$box xMin] [expr {[$box yMin] - $shift}] \
                [$box xMax] [expr {[$box yMax] - $shift}]]
        }
        set status [$pin getPlacementStatus]
        odb::dbBPin_destroy $pin
        set pin [odb::dbBPin_create $bterm]
        foreach shape $shapes {
            odb::dbBox_create $pin {*}$shape
        }
        $pin setPlacementStatus $status
        incr moved_pins
    }
}

# --------------------------------------------------------------------------
# Taps and power grid
# --------------------------------------------------------------------------

tapcell \
    -tapcell_master $tap_master \
    -distance       $tap_distance \
    -halo_width_x   $macro_halo \
    -halo_width_y   $macro_halo

source $flow_dir/pdn.tcl
source $flow_dir/channel_density.tcl

# --------------------------------------------------------------------------
# Results
# --------------------------------------------------------------------------

set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getName] ne $tap_master} {
        incr cells
        set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
set narrow_free [expr {$core_width * $narrow_height - $keepout_area}]

set report [open $stage_dir/floorplan.rpt w]
puts $report [format "%-28s %s"    outline           $outline]
puts $report [format "%-28s %s"    frozen_db         $::env(FROZEN_DB)]
puts $report [format "%-28s %.2f"  core_width        $core_width]
puts $report [format "%-28s %.2f"  full_height       $full_height]
puts $report [format "%-28s %d"    strip_rows        $strip_rows]
puts $report [format "%-28s %.2f"  core_height       $narrow_height]
puts $report [format "%-28s %.2f"  halo_top_um       [expr {$halo_top - $core_y0}]]
puts $report [format "%-28s %d"    removed_taps      [dict get $removed taps]]
puts $report [format "%-28s %d"    removed_antenna   [dict get $removed antenna]]
puts $report [format "%-28s %d"    removed_tree      [dict get $removed tree]]
puts $report [format "%-28s %d"    removed_repair    [dict get $removed repair]]
puts $report [format "%-28s %d"    moved_north_pins  $moved_pins]
puts $report [format "%-28s %d"    cells             $cells]
puts $report [format "%-28s %.0f"  cell_area_um2     $cell_area]
puts $report [format "%-28s %.1f"  utilization_pct   [expr {100.0 * $cell_area / $narrow_free}]]
close $report

write_db  $stage_dir/gfc.odb
write_def $stage_dir/gfc.def
