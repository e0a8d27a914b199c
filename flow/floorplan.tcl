# ==========================================================================
# floorplan.tcl   Outline, macros, pins, scan cells, taps and grid
# ==========================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/setup.tcl

set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir

read_verilog $::env(NETLIST)
link_design $design_top

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-6) * $step}]
}

proc snap_down {value step} {
    return [expr {floor($value / $step + 1e-6) * $step}]
}

# --------------------------------------------------------------------------
# Cell area and outline
# --------------------------------------------------------------------------

# Flip-flops are counted at the area of their scan twins, which replace
# them below, so that the outline holds the scan netlist at the target.
set synth_area   0.0
set scan_area    0.0
set macros       {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set synth_area [expr {$synth_area + $area}]
    if {[regexp $flop_pattern [$master getName]]} {
        regsub {__} [$master getName] {__s} twin_name
        set twin [$db findMaster $twin_name]
        if {$twin eq "NULL"} {
            error "[$inst getName]: [$master getName] has no scan twin $twin_name"
        }
        set area [expr {[microns [$twin getWidth]] * [microns [$twin getHeight]]}]
    }
    set scan_area [expr {$scan_area + $area}]
}

set keepout_area 0.0
foreach inst $macros {
    set master [$inst getMaster]
    set width  [expr {[microns [$master getWidth]] + 2 * $macro_halo}]
    set height [expr {[microns [$master getHeight]] + 2 * $macro_halo}]
    set keepout_area [expr {$keepout_area + $width * $height}]
}

foreach lib [$db getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

# The full outline was sized at RTL freeze from the scan netlist at the
# target utilization, and is kept since, so that the top level keeps the
# block's size and pins. The narrowed one is the same core less a north
# strip of one seventh of the free area.
set core_width    $frozen_core_width
set full_height   $frozen_full_height
set free_area     [expr {$core_width * $full_height - $keepout_area}]
set strip_rows    [expr {round($free_area * $strip_share / $core_width / $row_height)}]
set narrow_height [expr {$full_height - $strip_rows * $row_height}]
set core_height   [expr {$outline eq "full" ? $full_height : $narrow_height}]

set core_x0    $core_margin_x
set core_y0    $core_margin_y
set die_width  [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 [expr {$core_x0 + $core_width}] [expr {$core_y0 + $core_height}]] \
    -site      $site_name
source $platform_dir/make_tracks.tcl

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

proc instances_of {master_name} {
    set found {}
    foreach inst $::macros {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

# Highest grid line for a top edge at or below the limit, and lowest at or
# above it.
proc top_below {limit} {
    return [expr {[snap_down [expr {$limit - $::macro_top_offset}] $::macro_top_grid] + $::macro_top_offset}]
}

proc top_above {limit} {
    return [expr {[snap_up [expr {$limit - $::macro_top_offset}] $::macro_top_grid] + $::macro_top_offset}]
}

proc place_at {name x y orient} {
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    set inst [$::block findInst $name]
    $inst setPlacementStatus FIRM
}

set captures  [instances_of $capture_master]
set histories [instances_of $history_master]
if {[llength $captures] != 2 * $capture_columns || [llength $histories] != 1} {
    error "expected [expr {2 * $capture_columns}] capture and 1 history SRAM, found [llength $captures] and [llength $histories]"
}

set capture_cell  [$db findMaster $capture_master]
set capture_w     [microns [$capture_cell getWidth]]
set capture_h     [microns [$capture_cell getHeight]]
set history_cell  [$db findMaster $history_master]
set history_w     [microns [$history_cell getWidth]]
set history_h     [microns [$history_cell getHeight]]

# Both outlines hold the macros below the narrowed core's top edge.
set narrow_top    [expr {$core_y0 + $narrow_height}]
set upper_top     [top_below [expr {$narrow_top - $macro_halo}]]
set upper_y       [expr {$upper_top - $capture_h}]
set lower_top     [top_above [expr {$core_y0 + $macro_halo + $capture_h}]]
set lower_y       [expr {$lower_top - $capture_h}]
set channel_low   [expr {$lower_top + $macro_halo - $core_y0}]
set channel_high  [expr {$upper_y - $macro_halo - $core_y0}]
if {$channel_high - $channel_low < $min_channel} {
    error [format "middle channel of %.1f um is under %.1f um" [expr {$channel_high - $channel_low}] $min_channel]
}

# Capture array against the east edge. The upper row stands upright and the
# lower row is mirrored, so that port 0 of both rows faces the channel.
set east_x [expr {$core_x0 + $core_width - $macro_halo - $capture_w}]
set index 0
foreach name $captures {
    set column [expr {$index % $capture_columns}]
    set x [expr {$east_x - ($capture_columns - 1 - $column) * ($capture_w + $macro_spacing)}]
    if {$index < $capture_columns} {
        place_at $name $x $upper_y R0
    } else {
        place_at $name $x $lower_y MX
    }
    incr index
}
set capture_west [expr {$east_x - ($capture_columns - 1) * ($capture_w + $macro_spacing) - $core_x0}]

# Transmit history in the north-west corner, mirrored so that port 0 faces
# south to the lanes and east to the register block.
set history_top [top_below [expr {$narrow_top - $macro_halo}]]
place_at [lindex $histories 0] [expr {$core_x0 + $macro_halo}] [expr {$history_top - $history_h}] MY

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

proc track_position {layer_name coordinate} {
    set layer  [[$::db getTech] findLayer $layer_name]
    set pitch  [microns [$layer getPitch]]
    set offset [microns [$layer getOffset]]
    return [expr {$offset + round(($coordinate - $offset) / $pitch) * $pitch}]
}

proc ports_matching {patterns} {
    set names {}
    foreach bterm [$::block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            lappend names [$bterm getName]
        }
    }
    set found {}
    foreach pattern $patterns {
        set glob [string map {[ \\[ ] \\]} $pattern]
        set matched [lsort -dictionary [lsearch -all -inline -glob $names $glob]]
        if {$matched eq {}} {
            error "pin pattern '$pattern' matches no port"
        }
        lappend found {*}$matched
    }
    return $found
}

set placed_ports {}
foreach {edge start pitch patterns} $pin_groups {
    set ports [ports_matching $patterns]
    set layer [set pin_layer_$edge]
    if {$start eq "channel"} {
        set start [expr {($channel_low + $channel_high - ([llength $ports] - 1) * $pitch) / 2.0}]
    }
    set index 0
    foreach port $ports {
        if {$port in $placed_ports} {
            error "port $port is in two pin groups"
        }
        lappend placed_ports $port
        set along [expr {$start + $index * $pitch}]
        switch $edge {
            west  { set location [list 0 [track_position $layer [expr {$core_y0 + $along}]]] }
            east  { set location [list $die_width [track_position $layer [expr {$core_y0 + $along}]]] }
            north { set location [list [track_position $layer [expr {$core_x0 + $along}]] $die_height] }
            south { set location [list [track_position $layer [expr {$core_x0 + $along}]] 0] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

set unplaced {}
foreach port [ports_matching *] {
    if {$port ni $placed_ports} {
        lappend unplaced $port
    }
}
if {$unplaced ne {}} {
    error "ports in no pin group: $unplaced"
}

# --------------------------------------------------------------------------
# Scan flip-flops
# --------------------------------------------------------------------------

source $flow_dir/scan_swap.tcl

# --------------------------------------------------------------------------
# Taps and power grid
# --------------------------------------------------------------------------

tapcell \
    -tapcell_master $tap_master \
    -distance       $tap_distance \
    -halo_width_x   $macro_halo \
    -halo_width_y   $macro_halo

source $flow_dir/pdn.tcl

# --------------------------------------------------------------------------
# Results
# --------------------------------------------------------------------------

set report [open $stage_dir/floorplan.rpt w]
puts $report [format "%-28s %s"    outline           $outline]
puts $report [format "%-28s %.0f"  synthesized_area  $synth_area]
puts $report [format "%-28s %.0f"  scan_area         $scan_area]
puts $report [format "%-28s %.0f"  keepout_area      $keepout_area]
puts $report [format "%-28s %.2f"  core_width        $core_width]
puts $report [format "%-28s %.2f"  full_height       $full_height]
puts $report [format "%-28s %d"    strip_rows        $strip_rows]
puts $report [format "%-28s %.2f"  narrow_height     $narrow_height]
puts $report [format "%-28s %.2f"  core_height       $core_height]
puts $report [format "%-28s %.1f"  utilization_pct   [expr {100.0 * $scan_area / ($core_width * $core_height - $keepout_area)}]]
puts $report [format "%-28s %.2f %.2f" channel_um    $channel_low $channel_high]
puts $report [format "%-28s %.2f"  capture_west_um   $capture_west]
puts $report [format "%-28s %d"    scan_swapped      $scan_swapped]
close $report

write_db  $stage_dir/gfc.odb
write_def $stage_dir/gfc.def
