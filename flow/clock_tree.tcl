# ==========================================================================
# clock_tree.tcl   Designed top of the clk_smp tree (release 2.1)
# ==========================================================================

# Trial structures of release 2.1, chosen by clock_plan: "designed" puts a
# root, a trunk and an H-tree to the region taps and copies the gates per
# region, "clone" only copies the gates. Release 2.1 uses neither
# (doc/floorplan.rst section 16.3).

proc ct_um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc ct_dbu {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc ct_fail {message} {
    error "clock_tree: $message"
}

# Centre of an instance, in microns
proc ct_centre {inst} {
    set box [$inst getBBox]
    return [list [ct_um [expr {([$box xMin] + [$box xMax]) / 2.0}]] [ct_um [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
}

# The band is the bounding box of the core rows: release 2.0 has rows only
# above the macro row's halos.
proc ct_band {} {
    set x0 {}; set y0 {}; set x1 {}; set y1 {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        foreach {var value fn} [list x0 [$box xMin] min y0 [$box yMin] min x1 [$box xMax] max y1 [$box yMax] max] {
            if {[set $var] eq {}} {
                set $var $value
            } else {
                set $var [expr "${fn}([set $var], $value)"]
            }
        }
    }
    if {$x0 eq {}} {
        ct_fail "the design has no rows"
    }
    return [list [ct_um $x0] [ct_um $y0] [ct_um $x1] [ct_um $y1]]
}

# Region index {column row} of a point
proc ct_region_of {x y {columns {}} {rows {}}} {
    if {$columns eq {}} {
        set columns $::clock_region_columns
        set rows    $::clock_region_rows
    }
    lassign $::ct_band x0 y0 x1 y1
    set column [expr {int(($x - $x0) / (($x1 - $x0) / double($columns)))}]
    set row    [expr {int(($y - $y0) / (($y1 - $y0) / double($rows)))}]
    set column [expr {max(0, min($columns - 1, $column))}]
    set row    [expr {max(0, min($rows - 1, $row))}]
    return [list $column $row]
}

# Cluster of a point for gate copies: a region's share of the clone grid
proc ct_cluster_of {x y} {
    return [concat [ct_region_of $x $y] [ct_region_of $x $y $::clock_clone_columns $::clock_clone_rows]]
}

# A new buffer of the top, placed at a point, between two nets
proc ct_buffer {name master_name x y input_net output_net} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        ct_fail "no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    [$inst findITerm A] connect $input_net
    [$inst findITerm X] connect $output_net
    set width [$master getWidth]
    set height [$master getHeight]
    $inst setLocation [expr {[ct_dbu $x] - $width / 2}] [expr {[ct_dbu $y] - $height / 2}]
    $inst setPlacementStatus PLACED
    lappend ::ct_top_cells $inst
    return $inst
}

proc ct_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    lappend ::ct_top_nets $net
    return $net
}

# --------------------------------------------------------------------------
# Sinks of the clock port
# --------------------------------------------------------------------------

set ct_block [ord::get_db_block]
set ct_port  [$ct_block findBTerm $clock_designed_port]
if {$ct_port eq "NULL" || [$ct_port getNet] eq "NULL"} {
    ct_fail "no port or net $clock_designed_port"
}
set ct_port_net [$ct_port getNet]
set ct_sinks [$ct_port_net getITerms]
if {[llength $ct_sinks] == 0} {
    ct_fail "$clock_designed_port drives no pin"
}
foreach iterm $ct_sinks {
    set master [[$iterm getInst] getMaster]
    if {[$master getName] in $clock_buffers || [string match *clkbuf* [$master getName]]} {
        ct_fail "$clock_designed_port already drives a buffer ([[$iterm getInst] getName]): the script runs on a placement without a tree"
    }
}

set ct_band [ct_band]
lassign $ct_band band_x0 band_y0 band_x1 band_y1
set ct_top_cells {}
set ct_top_nets  {}

if {$clock_plan eq "designed"} {
    # --------------------------------------------------------------------------
    # Root and trunk
    # --------------------------------------------------------------------------

    # The root driver stands in the band's lowest row straight above the pin,
    # and the trunk runs from it to the band's middle. Each further trunk
    # buffer stands at an equal share of the way, east along the lowest row,
    # then north up the middle column.
    set pin_box [lindex [[lindex [$ct_port getBPins] 0] getBoxes] 0]
    set pin_x   [ct_um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}]]
    set root_x  $pin_x
    set row_box [[lindex [$ct_block getRows] 0] getBBox]
    set root_y  [expr {$band_y0 + [ct_um [expr {[$row_box yMax] - [$row_box yMin]}]] / 2.0}]
    set mid_x   [expr {($band_x0 + $band_x1) / 2.0}]
    set mid_y   [expr {($band_y0 + $band_y1) / 2.0}]

    set root_net [ct_net clk_smp_root]
    foreach iterm $ct_sinks {
        $iterm disconnect
    }
    ct_buffer clk_smp_root_buf $clock_top_buffer $root_x $root_y $ct_port_net $root_net

    set trunk_length [expr {abs($mid_x - $root_x) + abs($mid_y - $root_y)}]
    set trunk_stages [expr {max(1, int(ceil($trunk_length / $clock_top_reach)))}]
    set trunk_net $root_net
    for {set stage 1} {$stage < $trunk_stages} {incr stage} {
        set way [expr {$trunk_length * $stage / double($trunk_stages)}]
        set run [expr {abs($mid_x - $root_x)}]
        if {$way <= $run} {
            set x [expr {$root_x + ($mid_x > $root_x ? $way : -$way)}]
            set y $root_y
        } else {
            set x $mid_x
            set y [expr {$root_y + ($way - $run)}]
        }
        set next [ct_net clk_smp_trunk_$stage]
        ct_buffer clk_smp_trunk_buf_$stage $clock_top_buffer $x $y $trunk_net $next
        set trunk_net $next
    }

    # --------------------------------------------------------------------------
    # H-tree
    # --------------------------------------------------------------------------

    # Each level halves the regions that a branch serves, across the longer
    # side of their span, and puts one buffer at the middle of each half. The
    # last level's buffers stand at the regions' centres and drive their taps.
    proc ct_split {span} {
        lassign $span c0 r0 c1 r1
        lassign $::ct_band x0 y0 x1 y1
        set w [expr {($x1 - $x0) / double($::clock_region_columns) * ($c1 - $c0)}]
        set h [expr {($y1 - $y0) / double($::clock_region_rows) * ($r1 - $r0)}]
        if {$c1 - $c0 == 1 && $r1 - $r0 == 1} {
            return {}
        }
        if {($w >= $h && $c1 - $c0 > 1) || $r1 - $r0 == 1} {
            set cm [expr {($c0 + $c1) / 2}]
            return [list [list $c0 $r0 $cm $r1] [list $cm $r0 $c1 $r1]]
        }
        set rm [expr {($r0 + $r1) / 2}]
        return [list [list $c0 $r0 $c1 $rm] [list $c0 $rm $c1 $r1]]
    }

    proc ct_span_centre {span} {
        lassign $span c0 r0 c1 r1
        lassign $::ct_band x0 y0 x1 y1
        set cw [expr {($x1 - $x0) / double($::clock_region_columns)}]
        set rh [expr {($y1 - $y0) / double($::clock_region_rows)}]
        return [list [expr {$x0 + $cw * ($c0 + $c1) / 2.0}] [expr {$y0 + $rh * ($r0 + $r1) / 2.0}]]
    }

    # The first H buffer stands at the band's middle.
    set ct_region_nets {}
    set ct_levels 0
    set pending [list [list [list 0 0 $clock_region_columns $clock_region_rows] $trunk_net h]]
    while {$pending ne {}} {
        set next_pending {}
        foreach item $pending {
            lassign $item span input_net name
            lassign [ct_span_centre $span] x y
            set output [ct_net clk_smp_$name]
            ct_buffer clk_smp_${name}_buf $clock_top_buffer $x $y $input_net $output
            set halves [ct_split $span]
            if {$halves eq {}} {
                lassign $span c0 r0
                dict set ct_region_nets [list $c0 $r0] $output
            } else {
                set index 0
                foreach half $halves {
                    lappend next_pending [list $half $output ${name}$index]
                    incr index
                }
            }
        }
        set pending $next_pending
        incr ct_levels
    }


} else {
    # Gate copies alone: every region is the port's own net, and the tree
    # builder builds the whole tree from the port.
    set ct_region_nets {}
    for {set c 0} {$c < $clock_region_columns} {incr c} {
        for {set r 0} {$r < $clock_region_rows} {incr r} {
            dict set ct_region_nets [list $c $r] $ct_port_net
        }
    }
    set ct_levels 0
    set trunk_stages 0
    set root_x {}
    set root_y {}
}

# --------------------------------------------------------------------------
# Sinks to their region's tap, clock gates copied per region
# --------------------------------------------------------------------------

proc ct_is_gate {inst} {
    return [regexp $::clock_gate_pattern [[$inst getMaster] getName]]
}

set ct_gate_copies 0
set ct_gated_nets {}
set ct_moved 0
foreach iterm $ct_sinks {
    set inst [$iterm getInst]
    if {![ct_is_gate $inst]} {
        if {$clock_plan ne "designed"} {
            continue
        }
        lassign [ct_centre $inst] x y
        $iterm connect [dict get $ct_region_nets [ct_region_of $x $y]]
        incr ct_moved
        continue
    }

    # A gate: its loads by region. A gate that drives other than single
    # clock pins of registers and macros, or only one region, stays whole.
    set gclk [$inst findITerm GCLK]
    set gated [$gclk getNet]
    if {$gated eq "NULL"} {
        ct_fail "clock gate [$inst getName] drives no net"
    }
    set by_region {}
    foreach load [$gated getITerms] {
        if {[$load getInst] eq $inst} {
            continue
        }
        lassign [ct_centre [$load getInst]] x y
        dict lappend by_region [ct_cluster_of $x $y] $load
    }
    if {[dict size $by_region] == 0} {
        ct_fail "clock gate [$inst getName] has no loads"
    }

    # The original keeps the region with the most loads.
    set regions [lsort -command {apply {{a b} {
        upvar 1 by_region by_region
        expr {[llength [dict get $by_region $b]] - [llength [dict get $by_region $a]]}
    }}} [dict keys $by_region]]
    set home [lindex $regions 0]
    lappend ct_gated_nets $gated
    set gate_place [dict create $home [list $inst [dict get $by_region $home]]]
    if {$clock_plan eq "designed"} {
        $iterm connect [dict get $ct_region_nets [lrange $home 0 1]]
        incr ct_moved
    }

    foreach region [lrange $regions 1 end] {
        lassign $region rc rr c r
        set copy [odb::dbInst_create $ct_block [$inst getMaster] "[$inst getName]_g${rc}${rr}c${c}r${r}"]
        foreach pin [$inst getITerms] {
            set mterm [$pin getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            set name [$mterm getName]
            if {$name eq "GCLK"} {
                set copy_net [odb::dbNet_create $ct_block "[$gated getName]_g${rc}${rr}c${c}r${r}"]
                $copy_net setSigType CLOCK
                [$copy findITerm GCLK] connect $copy_net
                foreach load [dict get $by_region $region] {
                    $load disconnect
                    $load connect $copy_net
                }
                lappend ct_gated_nets $copy_net
            } elseif {$name eq "CLK"} {
                [$copy findITerm CLK] connect [dict get $ct_region_nets [list $rc $rr]]
            } elseif {[$pin getNet] ne "NULL"} {
                [$copy findITerm $name] connect [$pin getNet]
            }
        }
        dict set gate_place $region [list $copy [dict get $by_region $region]]
        incr ct_gate_copies
    }

    # Each gate, the original too, moves to the centre of its loads.
    dict for {region entry} $gate_place {
        lassign $entry gate loads
        set sx 0.0; set sy 0.0
        foreach load $loads {
            lassign [ct_centre [$load getInst]] x y
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
        }
        set n [llength $loads]
        set master [$gate getMaster]
        $gate setLocation [expr {[ct_dbu [expr {$sx / $n}]] - [$master getWidth] / 2}] \
            [expr {[ct_dbu [expr {$sy / $n}]] - [$master getHeight] / 2}]
        $gate setPlacementStatus PLACED
    }
}

global_connect

# --------------------------------------------------------------------------
# Legal places, routing rule and protection of the top
# --------------------------------------------------------------------------

# The top's cells and the gates are legalized with the rest; the top's
# cells are then fixed, so that later placement keeps the H-tree's shape.
detailed_placement
foreach inst $ct_top_cells {
    $inst setPlacementStatus FIRM
}

if {$ct_top_cells ne {}} {
    create_ndr -name clock_top -width $clock_top_ndr_width -spacing $clock_top_ndr_spacing
    foreach net $ct_top_nets {
        assign_ndr -ndr clock_top -net [$net getName]
        set_net_routing -layers $clock_top_layers [get_nets [$net getName]]
    }
    set_dont_touch [get_cells [lmap inst $ct_top_cells {$inst getName}]]
}

set clock_tree_nets [concat [dict values $ct_region_nets] $ct_gated_nets]

# The other clocks' trees are built by the tree builder from their ports.
foreach clock $clock_ports {
    if {$clock ne $clock_designed_port} {
        lappend clock_tree_nets [[$ct_block findBTerm $clock] getNet]
    }
}

puts [format "clock_tree: band %.1f %.1f %.1f %.1f um, %d x %d regions, root at %s %s um, %d trunk stages, %d H levels, %d top cells, %d sinks moved, %d gate copies, %d nets for the builder" \
    $band_x0 $band_y0 $band_x1 $band_y1 $clock_region_columns $clock_region_rows $root_x $root_y \
    $trunk_stages $ct_levels [llength $ct_top_cells] $ct_moved $ct_gate_copies [llength $clock_tree_nets]]
