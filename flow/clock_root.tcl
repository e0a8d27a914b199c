# ==========================================================================
# clock_root.tcl   Root driver of clk_smp at its pin (release 2.1)
# ==========================================================================

# The pin channel lies wholly in the macros' halos and has no rows, so the
# tree stage adds one short row there for the clk_smp root, right behind
# the port. Its power rail has no strap of its own in the channel and is
# joined to the next met5 power strap by a met4 piece.

proc root_fail {message} {
    error "clock_root: $message"
}

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set tech   [[ord::get_db] getTech]

set port [$block findBTerm $clock_designed_port]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    root_fail "no port or net $clock_designed_port"
}
set port_net [$port getNet]
set pin_box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]

set band_row [lindex [$block getRows] 0]
set site     [$band_row getSite]
set site_w   [$site getWidth]
set site_h   [$site getHeight]

# --------------------------------------------------------------------------
# The grid's shapes that the row joins
# --------------------------------------------------------------------------

# Special wires of a net on a layer, as {xMin yMin xMax yMax shape}
proc root_shapes {net_name layer_name} {
    set shapes {}
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
                continue
            }
            lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]]
        }
    }
    return $shapes
}

# The ground strap in the channel: the met4 strap of either net nearest the
# pin that reaches below the band. Its net is the one whose rail it joins.
set strap {}
foreach net_name [list $power_net $ground_net] {
    foreach shape [root_shapes $net_name met4] {
        lassign $shape x0 y0 x1 y1
        if {$y0 < [[$band_row getBBox] yMin] - $site_h && ($strap eq {} || abs(($x0 + $x1) / 2 - $pin_x) < abs([lindex $strap 1] - $pin_x))} {
            set strap [list $net_name [expr {($x0 + $x1) / 2}] $y0]
        }
    }
}
if {$strap eq {}} {
    root_fail "no met4 strap reaches into the pin channel"
}
lassign $strap strap_net strap_x strap_y0
set other_net [expr {$strap_net eq $power_net ? $ground_net : $power_net}]

# Row: whole sites centred on the pin, on the first row line at or above
# the strap's lower end.
set row_x0 [expr {[$core xMin] + (($pin_x - $clock_root_row_sites * $site_w / 2 - [$core xMin]) / $site_w) * $site_w}]
set row_x1 [expr {$row_x0 + $clock_root_row_sites * $site_w}]
set row_index [expr {int(ceil(double($strap_y0 - [$core yMin]) / $site_h))}]
set row_y0 [expr {[$core yMin] + $row_index * $site_h}]
set row_y1 [expr {$row_y0 + $site_h}]
set piece_x [expr {round($clock_root_strap_x * $dbu)}]
foreach x [list $strap_x $piece_x] {
    if {$x - $met4_strap_width * $dbu / 2 < $row_x0 || $x + $met4_strap_width * $dbu / 2 > $row_x1} {
        root_fail "the row [expr {$row_x0 / double($dbu)}] to [expr {$row_x1 / double($dbu)}] um misses a strap at [expr {$x / double($dbu)}] um"
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        if {[$box xMax] + $sram_side_halo * $dbu > $row_x0 && [$box xMin] - $sram_side_halo * $dbu < $row_x1} {
            root_fail "the row overlaps [$inst getName] or its side halo"
        }
    }
}

# Each row line carries the rail of one net; the band's met1 followpins
# tell which, by the parity of their line.
set rail_net {}
foreach net_name [list $power_net $ground_net] {
    foreach shape [root_shapes $net_name met1] {
        lassign $shape x0 y0 x1 y1 type
        if {$type ne "FOLLOWPIN"} {
            continue
        }
        set line [expr {round(double(($y0 + $y1) / 2 - [$core yMin]) / $site_h)}]
        dict set rail_net [expr {$line % 2}] $net_name
        break
    }
}
if {[dict size $rail_net] != 2} {
    root_fail "the band's followpins do not give a net for both row-line parities"
}
set low_net  [dict get $rail_net [expr {$row_index % 2}]]
set high_net [dict get $rail_net [expr {($row_index + 1) % 2}]]
if {$low_net ne $strap_net} {
    root_fail "the row's lower rail is $low_net, not the channel strap's $strap_net"
}

# Orientation of rows of the same parity
set orient {}
foreach row [$block getRows] {
    if {(([[$row getBBox] yMin] - [$core yMin]) / $site_h) % 2 == $row_index % 2} {
        set orient [$row getOrient]
        break
    }
}

# The next met5 strap of the other net above the row
set met5_above {}
foreach shape [root_shapes $other_net met5] {
    lassign $shape x0 y0 x1 y1
    if {$y0 > $row_y1 && $x0 <= $piece_x && $x1 >= $piece_x && ($met5_above eq {} || $y0 < [lindex $met5_above 0])} {
        set met5_above [list $y0 $y1]
    }
}
if {$met5_above eq {}} {
    root_fail "no met5 strap of $other_net above the row"
}

# --------------------------------------------------------------------------
# Via stacks as pdngen draws them in the band
# --------------------------------------------------------------------------

# A rail-to-strap stack of the strap's net: every via and patch around one
# followpin line on a met4 strap, relative to the crossing.
proc root_stack {net_name} {
    set block [ord::get_db_block]
    set straps {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "met4"} {
                lappend straps [expr {([$box xMin] + [$box xMax]) / 2}]
            }
        }
    }
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] || [$box getBlockVia] eq "NULL" || ![string match via2_3_* [[$box getBlockVia] getName]]} {
                continue
            }
            set cx [expr {([$box xMin] + [$box xMax]) / 2}]
            set cy [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$cx ni $straps} {
                continue
            }
            # Collect the stack at this crossing.
            set stack {}
            foreach other [$swire getWires] {
                set ox [expr {([$other xMin] + [$other xMax]) / 2}]
                set oy [expr {([$other yMin] + [$other yMax]) / 2}]
                if {$ox != $cx || abs($oy - $cy) > 300} {
                    continue
                }
                if {[$other isVia]} {
                    if {[$other getBlockVia] eq "NULL"} {
                        continue
                    }
                    set name [[$other getBlockVia] getName]
                    if {[regexp {^via(2_3|3_4|4_5)_} $name]} {
                        lappend stack [list via $name [expr {$ox - $cx}] [expr {$oy - $cy}]]
                    }
                } elseif {[[$other getTechLayer] getName] in {met2 met3}} {
                    lappend stack [list wire [[$other getTechLayer] getName] \
                        [expr {[$other xMin] - $cx}] [expr {[$other yMin] - $cy}] \
                        [expr {[$other xMax] - $cx}] [expr {[$other yMax] - $cy}] [$other getWireShapeType]]
                }
            }
            if {[llength [lsearch -all -index 0 $stack via]] == 3} {
                return $stack
            }
        }
    }
    root_fail "no complete rail-to-strap via stack of $net_name in the band"
}

# A met4 to met5 via that pdngen drew on a core strap, as wide as the strap
proc root_strap_via {net_name} {
    set width [expr {round($::met4_strap_width * [[ord::get_db_block] getDbUnitsPerMicron])}]
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] && [$box getBlockVia] ne "NULL" && [string match via5_6_* [[$box getBlockVia] getName]] \
                    && [$box xMax] - [$box xMin] == $width} {
                return [[$box getBlockVia] getName]
            }
        }
    }
    root_fail "no met4 to met5 via of $net_name as wide as the straps"
}

proc root_draw_stack {swire stack x y} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    foreach item $stack {
        if {[lindex $item 0] eq "via"} {
            lassign $item kind name dx dy
            odb::dbSBox_create $swire [$block findVia $name] [expr {$x + $dx}] [expr {$y + $dy}] STRIPE
        } else {
            lassign $item kind layer x0 y0 x1 y1 type
            odb::dbSBox_create $swire [$tech findLayer $layer] [expr {$x + $x0}] [expr {$y + $y0}] \
                [expr {$x + $x1}] [expr {$y + $y1}] $type
        }
    }
}

# --------------------------------------------------------------------------
# Row, taps, rails and straps
# --------------------------------------------------------------------------

odb::dbRow_create $block CLOCK_ROOT_ROW $site $row_x0 $row_y0 $orient HORIZONTAL $clock_root_row_sites $site_w

set tap [[ord::get_db] findMaster $tap_master]
set tap_w [$tap getWidth]

set rail_half [expr {round($rail_width * $dbu / 2)}]
set strap_half [expr {round($met4_strap_width * $dbu / 2)}]
set met1 [$tech findLayer met1]
set met4 [$tech findLayer met4]
foreach {net_name y} [list $low_net $row_y0 $high_net $row_y1] {
    set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
    odb::dbSBox_create $swire $met1 $row_x0 [expr {$y - $rail_half}] $row_x1 [expr {$y + $rail_half}] FOLLOWPIN
    if {$net_name eq $strap_net} {
        root_draw_stack $swire [root_stack $net_name] $strap_x $y
    } else {
        root_draw_stack $swire [root_stack $net_name] $piece_x $y
        lassign $met5_above m5_y0 m5_y1
        odb::dbSBox_create $swire $met4 [expr {$piece_x - $strap_half}] [expr {$y - $rail_half}] \
            [expr {$piece_x + $strap_half}] $m5_y1 STRIPE
        odb::dbSBox_create $swire [$block findVia [root_strap_via $net_name]] $piece_x [expr {($m5_y0 + $m5_y1) / 2}] STRIPE
    }
}

# --------------------------------------------------------------------------
# Root
# --------------------------------------------------------------------------

set root_master [[ord::get_db] findMaster $clock_top_buffer]
set root_w [$root_master getWidth]
set root_x [expr {[$core xMin] + (($pin_x - $root_w / 2 - [$core xMin]) / $site_w) * $site_w}]
if {$root_x - $tap_w < $row_x0 || $root_x + $root_w + $tap_w > $row_x1} {
    root_fail "the root and its taps do not fit in the row"
}
set root [insert_buffer -buffer_cell [get_lib_cells */$clock_top_buffer] -net [get_nets [$port_net getName]] \
    -location [list [expr {$root_x / double($dbu)}] [expr {$row_y0 / double($dbu)}]] \
    -buffer_name clk_smp_root -net_name clk_smp_root]
set root_inst [$block findInst [get_full_name $root]]
if {$root_inst eq "NULL"} {
    root_fail "the inserted root is not in the database"
}
$root_inst setOrient $orient
$root_inst setLocation $root_x $row_y0
$root_inst setPlacementStatus FIRM

# The taps abut the root on both sides, so that its n-well is one with
# theirs; standard cells carry no well ties of their own.
foreach {name x} [list clock_root_tap_west [expr {$root_x - $tap_w}] clock_root_tap_east [expr {$root_x + $root_w}]] {
    set inst [odb::dbInst_create $block $tap $name]
    $inst setOrient $orient
    $inst setLocation $x $row_y0
    $inst setPlacementStatus FIRM
}
if {$root_w / 2.0 > $tap_distance * $dbu} {
    root_fail "the root's middle lies over $tap_distance um from its taps"
}
global_connect

# The row's other sites stay empty of everything else.
odb::dbBlockage_create $block $row_x0 $row_y0 [expr {$root_x - $tap_w}] $row_y1
odb::dbBlockage_create $block [expr {$root_x + $root_w + $tap_w}] $row_y0 $row_x1 $row_y1

set_dont_touch [get_cells [$root_inst getName]]
set_cts_config -skip_nets [get_nets [$port_net getName]]

puts [format "clock_root: row %.2f to %.2f um at y %.2f um; %s rail on the strap at %.2f um, %s rail on a piece at %.2f um up to met5 at %.2f um; root %s at %.2f um drives %d pins" \
    [expr {$row_x0 / double($dbu)}] [expr {$row_x1 / double($dbu)}] [expr {$row_y0 / double($dbu)}] \
    $strap_net [expr {$strap_x / double($dbu)}] $other_net [expr {$piece_x / double($dbu)}] \
    [expr {[lindex $met5_above 0] / double($dbu)}] [$root_inst getName] [expr {$root_x / double($dbu)}] \
    [expr {[llength [[[$root_inst findITerm X] getNet] getITerms]] - 1}]]
