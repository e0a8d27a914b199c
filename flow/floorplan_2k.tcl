# ==========================================================================
# floorplan_2k.tcl   Release 2.0 outline, macro row, pins and grid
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

# --------------------------------------------------------------------------
# Cell area
# --------------------------------------------------------------------------

# Flip-flops are counted at the area of their scan twins, which replace
# them below.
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

proc instances_of {master_name} {
    set found {}
    foreach inst $::macros {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

set captures  [instances_of $capture_master]
set histories [instances_of $history_master]
if {[llength $captures] != $capture_count_2k || [llength $histories] != 1 || [llength $macros] != $capture_count_2k + 1} {
    error "expected $capture_count_2k capture and 1 history SRAM, found [llength $captures] and [llength $histories] of [llength $macros] macros"
}

set capture_cell  [$db findMaster $capture_master]
set capture_w     [microns [$capture_cell getWidth]]
set capture_h     [microns [$capture_cell getHeight]]
set history_cell  [$db findMaster $history_master]
set history_w     [microns [$history_cell getWidth]]
set history_h     [microns [$history_cell getHeight]]

foreach lib [$db getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------

# The macro row sets the width: halo, history, channel, the capture SRAMs
# apart by the spacing, halo. The height holds the scan netlist at the
# target share of the core less the macros and their halos.
set row_width    [expr {2 * $macro_halo + $history_w + $capture_count_2k * ($capture_w + $macro_spacing)}]
set core_width   [snap_up $row_width $site_width]
set keepout_area [expr {($history_w + 2 * $macro_halo) * ($history_h + 2 * $macro_halo)
                        + $capture_count_2k * ($capture_w + 2 * $macro_halo) * ($capture_h + 2 * $macro_halo)}]
set core_needed  [expr {$scan_area / $row_target_util + $keepout_area}]
set core_rows    [expr {int(ceil($core_needed / $core_width / $row_height - 1e-6))}]
set core_height  [expr {$core_rows * $row_height}]

set core_x0    $core_margin_x
set core_y0    $core_margin_y
set die_width  [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
set die_ratio  [expr {$die_width / $die_height}]
set die_area   [expr {$die_width * $die_height}]

lassign $die_ratio_range ratio_low ratio_high
if {$die_ratio < $ratio_low || $die_ratio > $ratio_high} {
    error [format "die %.2f x %.2f um has a width to height ratio of %.3f, outside %s to %s" \
        $die_width $die_height $die_ratio $ratio_low $ratio_high]
}
if {$die_area > $die_area_limit} {
    error [format "die %.2f x %.2f um covers %.0f um2, over %.0f um2" $die_width $die_height $die_area $die_area_limit]
}

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 [expr {$core_x0 + $core_width}] [expr {$core_y0 + $core_height}]] \
    -site      $site_name
source $platform_dir/make_tracks.tcl

# --------------------------------------------------------------------------
# Macro row
# --------------------------------------------------------------------------

# Lowest grid line for a top edge at or above the limit
proc top_above {limit} {
    return [expr {[snap_up [expr {$limit - $::macro_top_offset}] $::macro_top_grid] + $::macro_top_offset}]
}

proc place_at {name x y orient} {
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    set inst [$::block findInst $name]
    $inst setPlacementStatus FIRM
}

# Port 0 lies on the bottom and left edges of each SRAM as drawn. The
# history, turned by 180 degrees in the south-west corner, faces it north
# to the logic and east to the pin channel. The capture SRAMs, mirrored
# about x, face it north to the logic and west.
set history_top [top_above [expr {$core_y0 + $macro_halo + $history_h}]]
set history_x   [expr {$core_x0 + $macro_halo}]
set history_y   [expr {$history_top - $history_h}]
place_at [lindex $histories 0] $history_x $history_y R180

# Capture SRAM 0 follows the channel, and the last one stands at the halo
# from the east edge, so that the rounding of the width to the site falls
# between them.
set capture_top [top_above [expr {$core_y0 + $macro_halo + $capture_h}]]
set capture_y   [expr {$capture_top - $capture_h}]
set channel_x0  [expr {$history_x + $history_w}]
set channel_x1  [expr {$channel_x0 + $macro_spacing}]
set east_x      [expr {$core_x0 + $core_width - $macro_halo - $capture_w}]
set index 0
foreach name $captures {
    if {$index == $capture_count_2k - 1} {
        set x $east_x
    } else {
        set x [expr {$channel_x1 + $index * ($capture_w + $macro_spacing)}]
    }
    place_at $name $x $capture_y MX
    incr index
}

# The top-edge grid lifts the macros above the 30 um margin, so the lowest
# row would run under the capture SRAMs' halos, out of reach of the grid,
# and take port buffers and ties into the channels. Rows that end below
# the highest halo's lower edge go before the taps.
set south_limit [expr {round((max($history_y, $capture_y) - $macro_halo) * $dbu)}]
set south_rows 0
foreach row [$block getRows] {
    if {[[$row getBBox] yMax] <= $south_limit} {
        odb::dbRow_destroy $row
        incr south_rows
    }
}

# The logic band runs over the whole width above the highest halo.
set band_low  [expr {max($history_top, $capture_top) + $macro_halo - $core_y0}]
set band_high $core_height
set history_band_low [expr {$history_top + $macro_halo - $core_y0}]
set capture_band_low [expr {$capture_top + $macro_halo - $core_y0}]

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

# Pins of a group must stay within their span: west pins above the
# history's halo, east pins above the last capture SRAM's halo, south pins
# inside the channel and north pins over the core. A group that starts at
# "band" is centred on the band over its edge's SRAM.
set spans [dict create \
    west  [list $history_band_low $core_height] \
    east  [list $capture_band_low $core_height] \
    north [list 0.0 $core_width] \
    south [list [expr {$channel_x0 - $core_x0}] [expr {$channel_x1 - $core_x0}]]]

set placed_ports {}
foreach {edge start pitch patterns} $pin_groups {
    set ports [ports_matching $patterns]
    set layer [set pin_layer_$edge]
    set length [expr {([llength $ports] - 1) * $pitch}]
    lassign [dict get $spans $edge] span_low span_high
    if {$start eq "channel"} {
        set start [expr {($channel_x0 + $channel_x1) / 2.0 - $core_x0 - $length / 2.0}]
        set start [expr {[track_position $layer [expr {$core_x0 + $start}]] - $core_x0}]
    } elseif {$start eq "band"} {
        set start [expr {($span_low + $span_high - $length) / 2.0}]
    }
    if {$start < $span_low || $start + $length > $span_high} {
        error [format "%s pins from %.2f to %.2f um leave their span of %.2f to %.2f um" \
            $edge $start [expr {$start + $length}] $span_low $span_high]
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

set free_area [expr {$core_width * $core_height - $keepout_area}]
set report [open $stage_dir/floorplan.rpt w]
puts $report [format "%-28s %s"    outline           $outline]
puts $report [format "%-28s %.0f"  synthesized_area  $synth_area]
puts $report [format "%-28s %.0f"  scan_area         $scan_area]
puts $report [format "%-28s %.0f"  keepout_area      $keepout_area]
puts $report [format "%-28s %.2f"  macro_row_width   $row_width]
puts $report [format "%-28s %.2f"  core_width        $core_width]
puts $report [format "%-28s %.2f"  core_height       $core_height]
puts $report [format "%-28s %d"    core_rows         $core_rows]
puts $report [format "%-28s %.2f %.2f" die_um        $die_width $die_height]
puts $report [format "%-28s %.0f"  die_area_um2      $die_area]
puts $report [format "%-28s %.3f"  die_ratio         $die_ratio]
puts $report [format "%-28s %.1f"  utilization_pct   [expr {100.0 * $scan_area / $free_area}]]
puts $report [format "%-28s %.2f %.2f" band_um       $band_low $band_high]
puts $report [format "%-28s %.2f %.2f" channel_x_um  [expr {$channel_x0 - $core_x0}] [expr {$channel_x1 - $core_x0}]]
puts $report [format "%-28s %d"    south_rows_removed $south_rows]
puts $report [format "%-28s %d"    scan_swapped      $scan_swapped]
close $report

write_db  $stage_dir/gfc.odb
write_def $stage_dir/gfc.def
