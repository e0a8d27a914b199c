# ==========================================================================
# check_floorplan.tcl   Placed design against floorplan and scan targets
# ==========================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set lef_only 1
source $flow_dir/setup.tcl

read_def $::env(CHECK_DEF)

set db     [ord::get_db]
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set failed 0

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

proc verdict {name ok detail} {
    if {$ok} {
        puts [format "PASS  %-14s %s" $name $detail]
    } else {
        puts [format "FAIL  %-14s %s" $name $detail]
        incr ::failed
    }
}

set die       [$block getDieArea]
set core      [$block getCoreArea]
set core_x0   [microns [$core xMin]]
set core_y0   [microns [$core yMin]]
set core_w    [microns [$core dx]]
set core_h    [microns [$core dy]]
set die_w     [microns [$die xMax]]
set die_h     [microns [$die yMax]]

# A DEF has no core, so it is taken from the rows. Release 2.0 has no row
# below its macro row, and its core is the die less the margins instead.
if {$outline eq "2k"} {
    set core_x0 $core_margin_x
    set core_y0 $core_margin_y
    set core_w  [expr {$die_w - 2 * $core_margin_x}]
    set core_h  [expr {$die_h - 2 * $core_margin_y}]
}

# --------------------------------------------------------------------------
# Targets
# --------------------------------------------------------------------------

# The plan's utilization targets, how far placement may raise them with
# scan buffering and timing repair, and how far below them a later netlist
# may stay in the outline of RTL freeze. Release 1.2's clock gates took out
# 2,700 enable multiplexers, and its placed cells fill 40.8% and 47.3%.
# Release 2.0 aims at 48% placed.
set util_target    [dict get {full 0.41 narrow 0.4783 2k 0.48} $outline]
set util_growth    0.06
set util_shortfall 0.01
set halo_target    30.0
set spacing_target 60.0
set top_grid       6.9
set top_offset     0.8
set chain_target   {clk_smp 7 clk_reg 1}
set clock_pin_x    480.0
set clock_pin_span 25.0
set west_span      {250.0 400.0}
set enable_fanout  16
set read_distance  100.0
set site_step      0.46

# --------------------------------------------------------------------------
# Macros and halos
# --------------------------------------------------------------------------

set macros {}
set cells  {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}

proc box_um {box} {
    return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

set captures {}
set histories {}
foreach inst $macros {
    switch [[$inst getMaster] getName] \
        $capture_master { lappend captures $inst } \
        $history_master { lappend histories $inst }
}
set capture_count [expr {$outline eq "2k" ? $capture_count_2k : 2 * $capture_columns}]
verdict macro_count [expr {[llength $captures] == $capture_count && [llength $histories] == 1
                           && [llength $macros] == $capture_count + 1}] \
    "[llength $captures] capture, [llength $histories] history, [llength $macros] in all"

set halos {}
set bad {}
foreach inst $macros {
    lassign [box_um [$inst getBBox]] x1 y1 x2 y2
    if {![$inst isFixed]} {
        lappend bad "[$inst getName] not fixed"
    }
    if {$x1 - $core_x0 < $halo_target - 0.01 || $y1 - $core_y0 < $halo_target - 0.01
        || $core_x0 + $core_w - $x2 < $halo_target - 0.01 || $core_y0 + $core_h - $y2 < $halo_target - 0.01} {
        lappend bad "[$inst getName] within $halo_target um of the core edge"
    }
    set offset [expr {fmod($y2 - $top_offset + 100 * $top_grid, $top_grid)}]
    if {$offset > 0.01 && $offset < $top_grid - 0.01} {
        lappend bad [format "%s top edge %.3f off the grid" [$inst getName] $y2]
    }
    lappend halos [list [expr {$x1 - $halo_target}] [expr {$y1 - $halo_target}] \
        [expr {$x2 + $halo_target}] [expr {$y2 + $halo_target}] $inst]
}
foreach first $macros {
    foreach second $macros {
        if {$first eq $second || [$first getName] > [$second getName]} {
            continue
        }
        lassign [box_um [$first getBBox]] ax1 ay1 ax2 ay2
        lassign [box_um [$second getBBox]] bx1 by1 bx2 by2
        set gap [expr {max($bx1 - $ax2, $ax1 - $bx2, $by1 - $ay2, $ay1 - $by2)}]
        if {$gap < $spacing_target - 0.01} {
            lappend bad [format "%s and %s %.1f um apart" [$first getName] [$second getName] $gap]
        }
    }
}
verdict macro_keepout [expr {$bad eq {}}] [expr {$bad eq {} ? "inside the core, halos clear, top edges on the grid" : [join $bad "; "]}]

# Rows are the keep-out: no row and no cell may reach into a halo.
proc overlaps_halo {x1 y1 x2 y2} {
    foreach halo $::halos {
        lassign $halo hx1 hy1 hx2 hy2
        if {$x1 < $hx2 - 0.01 && $x2 > $hx1 + 0.01 && $y1 < $hy2 - 0.01 && $y2 > $hy1 + 0.01} {
            return 1
        }
    }
    return 0
}

# Release 2.1 puts its clk_smp root into the pin channel on purpose: one
# row named CLOCK_ROOT_ROW, its two taps and the root buffer alone
# (clock_root.tcl). Any other row or cell in a halo, or another cell in
# that row, still fails.
set root_rows {}
if {$release eq "2.1"} {
    foreach row [$block getRows] {
        if {[$row getName] eq "CLOCK_ROOT_ROW"} {
            lappend root_rows [box_um [$row getBBox]]
        }
    }
}
proc in_root_row {box} {
    lassign $box x1 y1 x2 y2
    foreach row $::root_rows {
        lassign $row rx1 ry1 rx2 ry2
        if {$x1 >= $rx1 - 0.01 && $x2 <= $rx2 + 0.01 && $y1 >= $ry1 - 0.01 && $y2 <= $ry2 + 0.01} {
            return 1
        }
    }
    return 0
}
proc is_root_cell {inst} {
    return [expr {[regexp {^clock_root_tap_(west|east)$} [$inst getName]] || [regexp {^clk_smp_root[0-9]*$} [$inst getName]]}]
}

set bad_rows 0
set root_cells 0
foreach row [$block getRows] {
    if {[$row getName] eq "CLOCK_ROOT_ROW" && $root_rows ne {}} {
        continue
    }
    if {[overlaps_halo {*}[box_um [$row getBBox]]]} {
        incr bad_rows
    }
}
set bad_cells 0
set root_boxes {}
foreach inst $cells {
    set box [box_um [$inst getBBox]]
    if {$root_rows ne {} && [in_root_row $box]} {
        if {[is_root_cell $inst]} {
            incr root_cells
            lappend root_boxes $box
        } else {
            incr bad_cells
        }
        continue
    }
    if {[overlaps_halo {*}$box]} {
        incr bad_cells
    }
}
if {$root_rows ne {} && $root_cells != 3} {
    incr bad_cells
}

# The root's n-well is tied only through the taps, so the three cells
# must abut.
set root_gaps 0
set root_boxes [lsort -real -index 0 $root_boxes]
for {set index 1} {$index < [llength $root_boxes]} {incr index} {
    if {abs([lindex $root_boxes $index 0] - [lindex $root_boxes [expr {$index - 1}] 2]) > 0.005} {
        incr root_gaps
    }
}
if {$root_gaps > 0} {
    incr bad_cells $root_gaps
}
verdict halo_keepout [expr {$bad_rows == 0 && $bad_cells == 0}] \
    [expr {$root_rows eq {} ? "$bad_rows rows and $bad_cells standard cells in macro halos" \
        : "$bad_rows rows and $bad_cells standard cells in macro halos or gaps, besides the clock root row with $root_cells of its 3 abutting cells"}]

# Release 2.0's macro row spans the core, so no row or cell may lie below
# the lower edge of its highest halo.
if {$outline eq "2k"} {
    set south_limit 0.0
    foreach inst $macros {
        set south_limit [expr {max($south_limit, [microns [[$inst getBBox] yMin]] - $halo_target)}]
    }
    set south_rows 0
    foreach row [$block getRows] {
        if {[microns [[$row getBBox] yMin]] < $south_limit - 0.01} {
            incr south_rows
        }
    }
    set south_cells 0
    foreach inst $cells {
        if {[microns [[$inst getBBox] yMin]] < $south_limit - 0.01} {
            incr south_cells
        }
    }
    verdict south_keepout [expr {$south_rows == 0 && $south_cells == 0}] \
        [format "%d rows and %d standard cells below y %.2f um, under the macro row's halos" $south_rows $south_cells $south_limit]
}

# --------------------------------------------------------------------------
# Outline and utilization
# --------------------------------------------------------------------------

set keepout 0.0
set halo_top 0.0
foreach halo $halos {
    lassign $halo x1 y1 x2 y2
    set keepout [expr {$keepout + ($x2 - $x1) * ($y2 - $y1)}]
    set halo_top [expr {max($halo_top, $y2)}]
}
set free_area [expr {$core_w * $core_h - $keepout}]

set cell_area 0.0
foreach inst $cells {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match *tap* [$master getName]]} {
        continue
    }
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set util [expr {$cell_area / $free_area}]
verdict utilization [expr {$util >= $util_target - $util_shortfall && $util <= $util_target + $util_growth}] \
    [format "%.1f %% of %.0f um2 free (target %.1f %%, %.1f %% to %.1f %% placed)" \
        [expr {100 * $util}] $free_area [expr {100 * $util_target}] [expr {100 * ($util_target - $util_shortfall)}] \
        [expr {100 * ($util_target + $util_growth)}]]

# The full outline keeps a north strip of a seventh of its free area clear
# of macros and halos; the narrowed one has lost it.
set strip [expr {$core_y0 + $core_h - $halo_top}]
set row 2.72
if {$outline eq "2k"} {
    lassign $die_ratio_range ratio_low ratio_high
    set die_area [expr {$die_w * $die_h}]
    set ratio [expr {$die_w / $die_h}]
    verdict outline [expr {$die_area <= $die_area_limit && $ratio >= $ratio_low && $ratio <= $ratio_high}] \
        [format "die %.2f x %.2f um, %.0f um2 (at most %.0f), ratio %.3f (%s to %s)" \
            $die_w $die_h $die_area $die_area_limit $ratio $ratio_low $ratio_high]
} elseif {$outline eq "full"} {
    set need [expr {$free_area / 7.0 / $core_w - $row}]
    verdict outline [expr {abs($core_w / $core_h - $aspect_ratio) < 0.05 && $strip >= $need}] \
        [format "core %.2f x %.2f um, ratio %.3f, north strip %.1f um clear (needs %.1f)" \
            $core_w $core_h [expr {$core_w / $core_h}] $strip $need]
} else {
    verdict outline [expr {$strip < $top_grid + $row}] \
        [format "core %.2f x %.2f um, %.1f um above the macro halos" $core_w $core_h $strip]
}

# --------------------------------------------------------------------------
# Macro orientation
# --------------------------------------------------------------------------

# Port 0 is judged by the centre of its pins against the macro's centre.
proc port0_offset {inst} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {![regexp {^(din0|dout0|addr0|wmask0|csb0|web0|clk0)} [[$iterm getMTerm] getName]]} {
            continue
        }
        foreach shape [$iterm getGeometries] {
            set geometry [lindex $shape 1]
            set sum_x [expr {$sum_x + ([$geometry xMin] + [$geometry xMax]) / 2.0}]
            set sum_y [expr {$sum_y + ([$geometry yMin] + [$geometry yMax]) / 2.0}]
            incr count
        }
    }
    set box [$inst getBBox]
    return [list [microns [expr {$sum_x / $count - ([$box xMin] + [$box xMax]) / 2.0}]] \
                 [microns [expr {$sum_y / $count - ([$box yMin] + [$box yMax]) / 2.0}]]]
}

# Release 2.0: one row along the south edge, from west to east the
# history, the channel, then the capture SRAMs in the order of their names,
# each port 0 facing north. The history's port 0 faces east to the channel
# and the capture SRAMs' west.
if {$outline eq "2k"} {
    set bad {}
    foreach inst $captures {
        lassign [port0_offset $inst] dx dy
        if {!([$inst getOrient] eq "MX" && $dx < 0 && $dy > 0)} {
            lappend bad "[$inst getName] [$inst getOrient] port 0 at dx $dx dy $dy"
        }
    }
    foreach inst $histories {
        lassign [port0_offset $inst] dx dy
        if {!([$inst getOrient] eq "R180" && $dx > 0 && $dy > 0)} {
            lappend bad "[$inst getName] [$inst getOrient] port 0 at dx $dx dy $dy"
        }
    }
    verdict orientation [expr {$bad eq {}}] [expr {$bad eq {} ? "port 0 of every SRAM faces north, the history's east and the capture SRAMs' west" : [join $bad "; "]}]

    set bad {}
    set macro_row [concat $histories [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $captures]]
    set previous {}
    foreach inst $macro_row {
        lassign [box_um [$inst getBBox]] x1 y1 x2 y2
        if {$y1 - $core_y0 > $halo_target + $top_grid} {
            lappend bad [format "%s at y %.2f to %.2f is off the south row" [$inst getName] $y1 $y2]
        }
        if {$previous ne {}} {
            set gap [expr {$x1 - [lindex [box_um [$previous getBBox]] 2]}]
            if {$gap < $spacing_target - 0.01 || $gap > $spacing_target + $site_step} {
                lappend bad [format "%s %.2f um east of %s" [$inst getName] $gap [$previous getName]]
            }
        }
        set previous $inst
    }
    set west_gap [expr {[lindex [box_um [[lindex $macro_row 0] getBBox]] 0] - $core_x0}]
    set east_gap [expr {$core_x0 + $core_w - [lindex [box_um [[lindex $macro_row end] getBBox]] 2]}]
    if {abs($west_gap - $halo_target) > 0.01 || abs($east_gap - $halo_target) > 0.01} {
        lappend bad [format "row %.2f um from the west and %.2f um from the east core edge" $west_gap $east_gap]
    }
    verdict macro_row [expr {$bad eq {}}] [expr {$bad eq {} ? [format "history, channel and %d capture SRAMs from west to east, %.2f um from each core edge" [llength $captures] $halo_target] : [join $bad "; "]}]
} else {
    set bad {}
    set ys {}
    foreach inst $captures {
        lappend ys [microns [[$inst getBBox] yMin]]
    }
    set rows [lsort -real -unique $ys]
    if {[llength $rows] == 2} {
        lassign $rows lower_y upper_y
        foreach inst $captures {
            lassign [port0_offset $inst] dx dy
            set y [microns [[$inst getBBox] yMin]]
            if {$y == $upper_y && !([$inst getOrient] eq "R0" && $dy < 0)} {
                lappend bad "[$inst getName] [$inst getOrient] port 0 at dy $dy"
            }
            if {$y == $lower_y && !([$inst getOrient] eq "MX" && $dy > 0)} {
                lappend bad "[$inst getName] [$inst getOrient] port 0 at dy $dy"
            }
        }
    } else {
        lappend bad "capture SRAMs in [llength $rows] rows"
    }
    foreach inst $histories {
        lassign [port0_offset $inst] dx dy
        if {!([$inst getOrient] eq "MY" && $dx > 0 && $dy < 0)} {
            lappend bad "[$inst getName] [$inst getOrient] port 0 at dx $dx dy $dy"
        }
    }
    verdict orientation [expr {$bad eq {}}] [expr {$bad eq {} ? "capture port 0 faces the channel, history port 0 faces south and east" : [join $bad "; "]}]
}

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

# The middle channel lies between the halos of the two capture rows.
set channel_low 0.0
set channel_high 0.0
if {$outline ne "2k" && [llength $rows] == 2} {
    foreach inst $captures {
        lassign [box_um [$inst getBBox]] x1 y1 x2 y2
        if {$y1 == $lower_y} {
            set channel_low [expr {$y2 + $halo_target}]
        } else {
            set channel_high [expr {$y1 - $halo_target}]
        }
    }
}

# Release 2.0: west pins above the history's halo, east pins above the last
# capture SRAM's halo, and south pins in the channel between the history and
# the first capture SRAM.
if {$outline eq "2k"} {
    lassign [box_um [[lindex $histories 0] getBBox]] history_x1 history_y1 history_x2 history_y2
    set east_inst [lindex $captures 0]
    set channel_east Inf
    foreach inst $captures {
        lassign [box_um [$inst getBBox]] x1 y1 x2 y2
        if {$x1 > [lindex [box_um [$east_inst getBBox]] 0]} {
            set east_inst $inst
        }
        set channel_east [expr {min($channel_east, $x1)}]
    }
    set west_low  [expr {$history_y2 + $halo_target}]
    set east_low  [expr {[lindex [box_um [$east_inst getBBox]] 3] + $halo_target}]
    set south_span [list $history_x2 $channel_east]
}

set tech [$db getTech]
set bad {}
set counts [dict create west 0 east 0 north 0 south 0]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} {
        lappend bad "$name has [llength $pins] pin shapes"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[$box xMin] == [$die xMin]} {
        set edge west
    } elseif {[$box xMax] == [$die xMax]} {
        set edge east
    } elseif {[$box yMax] == [$die yMax]} {
        set edge north
    } elseif {[$box yMin] == [$die yMin]} {
        set edge south
    } else {
        set edge none
    }
    switch -glob $name {
        smp_in_*   { set want west }
        smp_out_*  { set want east }
        reg_*      { set want north }
        default    { set want south }
    }
    if {$edge ne $want} {
        lappend bad "$name on $edge, wants $want"
        continue
    }
    dict incr counts $edge
    set routing [lsearch {met1 met2 met3 met4} $layer]
    set horizontal [expr {[[$tech findLayer $layer] getDirection] eq "HORIZONTAL"}]
    if {$routing < 0 || $horizontal != ($edge in {west east})} {
        lappend bad "$name on $layer"
    }
    set along_y [expr {$y - $core_y0}]
    set along_x [expr {$x - $core_x0}]
    if {$outline eq "2k"} {
        if {$want eq "west" && ($y < $west_low || $y > $core_y0 + $core_h)} {
            lappend bad [format "%s at y %.2f, not above the history's halo" $name $y]
        }
        if {$want eq "east" && ($y < $east_low || $y > $core_y0 + $core_h)} {
            lappend bad [format "%s at y %.2f, not above the east capture SRAM's halo" $name $y]
        }
        if {$want eq "south" && ($x < [lindex $south_span 0] || $x > [lindex $south_span 1])} {
            lappend bad [format "%s at x %.2f, outside the channel" $name $x]
        }
        continue
    }
    if {$want eq "west" && ($along_y < [lindex $west_span 0] || $along_y > [lindex $west_span 1])} {
        lappend bad [format "%s at y %.2f" $name $along_y]
    }
    if {$want eq "east" && ($y < $channel_low || $y > $channel_high)} {
        lappend bad [format "%s at y %.2f, outside the channel" $name $along_y]
    }
    if {$name in {clk_smp clk_reg} && abs($along_x - $clock_pin_x) > $clock_pin_span} {
        lappend bad [format "%s at x %.2f" $name $along_x]
    }
}
verdict pins [expr {$bad eq {}}] [expr {$bad eq {} ? "west [dict get $counts west], east [dict get $counts east], north [dict get $counts north], south [dict get $counts south] on their edges and layers" : [join [lrange $bad 0 9] "; "]}]

# --------------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------------

proc driver_of {net} {
    if {$net eq "NULL"} {
        return NULL
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc is_repeater {inst} {
    return [regexp {__(buf|inv|clkbuf|clkinv|dlygate|dlymetal|clkdlybuf)} [[$inst getMaster] getName]]
}

proc clock_domain {inst} {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
        set iterm [$inst findITerm CLK_N]
    }
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set next NULL
        foreach pin {CLK A} {
            if {[set next [[$driver getInst] findITerm $pin]] ne "NULL"} {
                break
            }
        }
        if {$next eq "NULL"} {
            return ""
        }
        set net [$next getNet]
    }
    return ""
}

# Loads reached from a net through buffers and inverters.
proc loads_through {net} {
    set found {}
    set queue [list $net]
    while {$queue ne {}} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_repeater $inst]} {
                set out [$inst findITerm X]
                if {$out eq "NULL"} {
                    set out [$inst findITerm Y]
                }
                if {[$out getNet] ne "NULL"} {
                    lappend queue [$out getNet]
                }
            } else {
                lappend found $iterm
            }
        }
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found $bterm
            }
        }
    }
    return $found
}

# Spare flip-flops are tied off and belong to no chain. One that a metal
# change has put on a clock is a register like any other.
set scan_flops {}
set plain_flops {}
set spare_flops 0
set used_spares {}
foreach inst $cells {
    set clock_driver [expr {[$inst findITerm CLK] ne "NULL" ? [driver_of [[$inst findITerm CLK] getNet]] : "NULL"}]
    set tied [expr {$clock_driver eq "NULL" || [string match *conb* [[[$clock_driver getInst] getMaster] getName]]}]
    if {[regexp $spare_pattern [$inst getName]] && $tied} {
        incr spare_flops [expr {[$inst findITerm SCD] ne "NULL"}]
    } elseif {[$inst findITerm SCD] ne "NULL"} {
        if {[regexp $spare_pattern [$inst getName]]} {
            lappend used_spares [$inst getName]
        }
        lappend scan_flops $inst
    } elseif {[regexp $flop_pattern [[$inst getMaster] getName]]} {
        lappend plain_flops $inst
    }
}

set bad {}
set on_chain [dict create]
set lengths [dict create]
foreach bterm [$block getBTerms] {
    if {![regexp "^$scan_in_port\\\[(\[0-9\]+)\\\]\$" [$bterm getName] -> index]} {
        continue
    }
    set net [$bterm getNet]
    set chain {}
    set end ""
    for {set step 0} {$step <= [llength $scan_flops]} {incr step} {
        set next {}
        foreach load [loads_through $net] {
            if {[string match *dbBTerm* $load]} {
                if {[string match "$scan_out_port*" [$load getName]]} {
                    set end [$load getName]
                }
            } elseif {[[$load getMTerm] getName] eq "SCD"} {
                lappend next [$load getInst]
            }
        }
        if {[llength $next] != 1} {
            break
        }
        set end ""
        set flop [lindex $next 0]
        if {[dict exists $on_chain $flop]} {
            lappend bad "[$flop getName] on two chains"
            break
        }
        dict set on_chain $flop $index
        lappend chain $flop
        set net [[$flop findITerm Q] getNet]
        if {$net eq "NULL"} {
            break
        }
    }
    if {$end ne "$scan_out_port\[$index\]"} {
        lappend bad "chain $index ends at '$end' after [llength $chain] flip-flops"
        continue
    }
    set domains [lsort -unique [lmap flop $chain {clock_domain $flop}]]
    if {[llength $domains] != 1} {
        lappend bad "chain $index crosses $domains"
        continue
    }

    # A synchronizer's first stage has a constant D or takes D straight from
    # a register of the other domain.
    set last [lindex $chain end]
    set source [driver_of [[$last findITerm D] getNet]]
    set first 0
    if {$source ne "NULL"} {
        set source_inst [$source getInst]
        if {[string match *conb* [[$source_inst getMaster] getName]]} {
            set first 1
        } elseif {[$source_inst findITerm SCD] ne "NULL" && [clock_domain $source_inst] ne $domains} {
            set first 1
        }
    }
    foreach pattern $sync_first_patterns {
        if {[string match $pattern [$last getName]]} {
            set first 1
        }
    }
    if {$first} {
        lappend bad "chain $index ends on synchronizer first stage [$last getName]"
    }
    dict lappend lengths $domains [llength $chain]
}

set chained_spares 0
foreach flop [dict keys $on_chain] {
    if {[regexp $spare_pattern [$flop getName]] && [$flop getName] ni $used_spares} {
        lappend bad "spare [$flop getName] on chain [dict get $on_chain $flop]"
        incr chained_spares
    }
}
set unchained [expr {[llength $scan_flops] - [dict size $on_chain] + $chained_spares}]
if {$unchained || [llength $plain_flops]} {
    lappend bad "$unchained scan flip-flops off every chain, [llength $plain_flops] without scan"
}
set summary {}
dict for {domain count} $chain_target {
    set found [expr {[dict exists $lengths $domain] ? [dict get $lengths $domain] : {}}]
    if {[llength $found] != $count} {
        lappend bad "$domain has [llength $found] chains, wants $count"
    } elseif {[tcl::mathfunc::max {*}$found] - [tcl::mathfunc::min {*}$found] > 1} {
        lappend bad "$domain chains unbalanced: $found"
    }
    lappend summary "$domain $found"
}
lappend summary "$spare_flops spare flip-flops off chains"
if {$used_spares ne {}} {
    lappend summary "spares in use on chains: [join $used_spares { }]"
}
verdict scan_chains [expr {$bad eq {}}] [expr {$bad eq {} ? [join $summary ", "] : [join [lrange $bad 0 9] "; "]}]

set enable_net [[$block findBTerm $scan_enable_port] getNet]
set enable_loads [loads_through $enable_net]
set sce 0
foreach load $enable_loads {
    if {[string match *dbITerm* $load] && [[$load getMTerm] getName] eq "SCE"} {
        incr sce
    }
}
set direct [llength [$enable_net getITerms]]
verdict scan_enable [expr {$sce >= [llength $scan_flops] && $direct <= $enable_fanout}] \
    "$sce scan enables reached, port drives $direct loads (at most $enable_fanout)"

# --------------------------------------------------------------------------
# Routing layers
# --------------------------------------------------------------------------

set bad {}
if {$signal_layers ne "met1-met4"} {
    lappend bad "signal layers $signal_layers"
}
set top_level [[[$block getTech] findLayer met4] getRoutingLevel]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
            lappend bad "[$net getName] routed on [$layer getName]"
            break
        }
    }
}

set edges [dict create]
foreach net_name [list $power_net $ground_net] {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        lappend bad "no supply net $net_name"
        continue
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [$sbox getWireShapeType] eq "DRCFILL"} {
                continue
            }
            set layer [[$sbox getTechLayer] getName]
            if {$layer ni {met1 met4 met5}} {
                lappend bad "$net_name on $layer"
                continue
            }
            if {$layer eq "met4"} {
                foreach inst $macros {
                    set box [$inst getBBox]
                    if {[$sbox xMin] < [$box xMax] && [$sbox xMax] > [$box xMin]
                        && [$sbox yMin] < [$box yMax] && [$sbox yMax] > [$box yMin]} {
                        lappend bad "$net_name met4 strap over [$inst getName]"
                    }
                }
            }
            if {$layer eq "met5" && [$sbox xMin] == [$die xMin] && [$sbox xMax] == [$die xMax]} {
                dict incr edges $net_name
            }
        }
    }
    set pin_layers {}
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend pin_layers [[$box getTechLayer] getName]
            }
        }
    }
    if {[lsort -unique $pin_layers] ne "met5"} {
        lappend bad "$net_name pins on [lsort -unique $pin_layers]"
    }
    if {![dict exists $edges $net_name]} {
        lappend bad "$net_name has no met5 strap from the west to the east edge"
    }
}
verdict layers [expr {$bad eq {}}] [expr {$bad eq {} ? "signals $signal_layers, grid on met1, met4 and met5, [dict get $edges $power_net] + [dict get $edges $ground_net] met5 straps edge to edge" : [join [lrange [lsort -unique $bad] 0 9] "; "]}]

# --------------------------------------------------------------------------
# Capture read registers
# --------------------------------------------------------------------------

# Release 2.0 reads the capture SRAMs on a half cycle, so each bit's
# read-data register must stand near its dout0 pin. The distance is taken
# along x plus along y, from the pin's centre to the register's.
if {$outline eq "2k"} {
    set bad {}
    set worst 0.0
    set worst_name ""
    set measured 0
    foreach inst $captures {
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {![string match {dout0*} $pin] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set box [$iterm getBBox]
            set pin_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            set pin_y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
            set registers {}
            foreach load [loads_through [$iterm getNet]] {
                if {[string match *dbITerm* $load] && [[$load getInst] findITerm CLK] ne "NULL"} {
                    lappend registers [$load getInst]
                }
            }
            if {[llength $registers] != 1} {
                lappend bad "[$inst getName]/$pin reaches [llength $registers] registers"
                continue
            }
            set register [lindex $registers 0]
            lassign [box_um [$register getBBox]] x1 y1 x2 y2
            set distance [expr {abs(($x1 + $x2) / 2 - $pin_x) + abs(($y1 + $y2) / 2 - $pin_y)}]
            incr measured
            if {$distance > $worst} {
                set worst $distance
                set worst_name "[$register getName] from [$inst getName]/$pin"
            }
            if {$distance > $read_distance} {
                lappend bad [format "%s %.1f um from %s/%s" [$register getName] $distance [$inst getName] $pin]
            }
        }
    }
    if {$measured == 0} {
        lappend bad "no read-data register found"
    }
    verdict read_registers [expr {$bad eq {}}] [expr {$bad eq {} ? [format "%d registers within %.0f um of their dout0 pins, the farthest %.1f um (%s)" \
        $measured $read_distance $worst $worst_name] : [join [lrange $bad 0 9] "; "]}]
}

# --------------------------------------------------------------------------
# Verdict
# --------------------------------------------------------------------------

if {$failed} {
    puts "check_floorplan: $failed checks failed on $::env(CHECK_DEF)"
    exit 1
}
puts "check_floorplan: every check passed on $::env(CHECK_DEF)"
