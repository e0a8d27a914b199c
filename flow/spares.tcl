# ==========================================================================
# spares.tcl   Spare cell groups for metal-only changes
# ==========================================================================

# A frozen netlist brings its groups along, and they only move to the
# places of the new outline.

set core      [$block getCoreArea]
set core_x0   [expr {[$core xMin] / double($dbu)}]
set core_y0   [expr {[$core yMin] / double($dbu)}]
set core_x1   [expr {[$core xMax] / double($dbu)}]
set core_y1   [expr {[$core yMax] / double($dbu)}]

# --------------------------------------------------------------------------
# Cell area by bin
# --------------------------------------------------------------------------

set keepouts {}
array unset bin_area
array unset unit_sum
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box    [$inst getBBox]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set y0 [expr {[$box yMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    if {[$master isBlock]} {
        lappend keepouts [list [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] \
            [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}]]
        continue
    }
    if {[$master getName] eq $tap_master || [regexp $spare_pattern [$inst getName]]} {
        continue
    }
    set x [expr {($x0 + $x1) / 2.0}]
    set y [expr {($y0 + $y1) / 2.0}]
    set key [expr {int(($x - $core_x0) / $spare_bin)}],[expr {int(($y - $core_y0) / $spare_bin)}]
    set area [expr {($x1 - $x0) * ($y1 - $y0)}]
    if {[info exists bin_area($key)]} {
        set bin_area($key) [expr {$bin_area($key) + $area}]
    } else {
        set bin_area($key) $area
    }
    if {[regexp {^(u_[a-z0-9_]+)\.} [$inst getName] -> unit] && $unit in $spare_units} {
        if {![info exists unit_sum($unit)]} {
            set unit_sum($unit) {0.0 0.0 0}
        }
        lassign $unit_sum($unit) sum_x sum_y count
        set unit_sum($unit) [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [incr count]]
    }
}

# A logic bin is well filled, and its centre lies in the core outside every
# macro halo: {x y cell_area}.
set logic_bins {}
foreach key [lsort [array names bin_area]] {
    lassign [split $key ,] column row
    set x [expr {$core_x0 + ($column + 0.5) * $spare_bin}]
    set y [expr {$core_y0 + ($row + 0.5) * $spare_bin}]
    if {$bin_area($key) < $spare_min_density * $spare_bin * $spare_bin || $x > $core_x1 || $y > $core_y1} {
        continue
    }
    set free 1
    foreach keepout $keepouts {
        lassign $keepout x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            set free 0
        }
    }
    if {$free} {
        lappend logic_bins [list $x $y $bin_area($key)]
    }
}
if {$logic_bins eq {}} {
    error "spares: no bin reaches a cell density of $spare_min_density"
}

proc nearest_place {x y places} {
    set best 0
    set best_distance Inf
    set index 0
    foreach place $places {
        set distance [expr {hypot([lindex $place 0] - $x, [lindex $place 1] - $y)}]
        if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    return [list $best $best_distance]
}

# --------------------------------------------------------------------------
# Existing groups
# --------------------------------------------------------------------------

array unset group_cells
foreach inst [$block getInsts] {
    if {[regexp $spare_pattern [$inst getName] -> group]} {
        lappend group_cells([scan $group %d]) $inst
    }
}
set existing [array size group_cells]
if {$existing == 0 && $start_netlist ne "synthesized"} {
    puts "spares: the frozen netlist holds no spare cells"
    return
}
set group_count [expr {$existing ? $existing : $spare_groups}]

# --------------------------------------------------------------------------
# Group places
# --------------------------------------------------------------------------

# Every group ends on a logic bin that is not crowded. In the register
# file's densest bin a group pushed the read multiplexer apart, and global
# routing ran over beside it. Where too few bins are that open, as in the
# denser narrowed outline, the cap rises in steps of 5% until every group
# has a bin of its own.
set bin_cap $spare_max_density
while {1} {
    set open_bins {}
    foreach bin $logic_bins {
        if {[lindex $bin 2] <= $bin_cap * $spare_bin * $spare_bin} {
            lappend open_bins $bin
        }
    }
    if {[llength $open_bins] >= $group_count} {
        break
    }
    if {$bin_cap >= 1.0} {
        error "spares: [llength $logic_bins] logic bins for $group_count groups"
    }
    set bin_cap [expr {$bin_cap + 0.05}]
}
puts [format "spares: %d open bins at a cell density of at most %.0f%%" [llength $open_bins] [expr {100 * $bin_cap}]]

# Unit groups take the open bin nearest the centre of the unit's named
# cells, which are mostly its registers.
# Each group takes an open bin of its own, so that no two groups pile up
# where the open bins are few.
proc take_bin {x y} {
    global open_bins
    if {$open_bins eq {}} {
        error "spares: fewer open bins than groups"
    }
    set index [lindex [nearest_place $x $y $open_bins] 0]
    set bin [lindex $open_bins $index]
    set open_bins [lreplace $open_bins $index $index]
    return [lrange $bin 0 1]
}

set places {}
foreach unit $spare_units {
    if {![info exists unit_sum($unit)]} {
        error "spares: no placed cell of $unit"
    }
    lassign $unit_sum($unit) sum_x sum_y count
    lappend places [take_bin [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
set fixed [llength $places]

# The other groups start on the logic bins farthest from every group so far,
# then go through weighted k-means rounds, so that each group serves about
# the same cell area. The unit groups stay where they are.
while {[llength $places] < $group_count} {
    set far {}
    set far_distance -1
    foreach bin $logic_bins {
        set distance [lindex [nearest_place {*}[lrange $bin 0 1] $places] 1]
        if {$distance > $far_distance} {
            set far [lrange $bin 0 1]
            set far_distance $distance
        }
    }
    lappend places $far
}

for {set round 0} {$round < 20} {incr round} {
    array unset sum
    foreach bin $logic_bins {
        lassign $bin x y weight
        set index [lindex [nearest_place $x $y $places] 0]
        if {$index < $fixed} {
            continue
        }
        if {![info exists sum($index)]} {
            set sum($index) {0.0 0.0 0.0}
        }
        lassign $sum($index) sum_x sum_y sum_weight
        set sum($index) [list [expr {$sum_x + $weight * $x}] [expr {$sum_y + $weight * $y}] \
            [expr {$sum_weight + $weight}]]
    }
    foreach index [array names sum] {
        lassign $sum($index) sum_x sum_y sum_weight
        lset places $index [list [expr {$sum_x / $sum_weight}] [expr {$sum_y / $sum_weight}]]
    }
}

# A centre between two regions can fall into a halo, so each goes to its
# nearest open bin that no group holds yet. Spread groups are numbered from
# west to east.
set spread {}
foreach place [lrange $places $fixed end] {
    lappend spread [take_bin {*}$place]
}
set places [concat [lrange $places 0 [expr {$fixed - 1}]] \
    [lsort -real -index 0 [lsort -real -index 1 $spread]]]

# --------------------------------------------------------------------------
# New groups
# --------------------------------------------------------------------------

# Each group has one tie cell, whose low output holds every input of the
# group, the flip-flops' clock, scan enable and scan input included.
if {$existing == 0} {
    set tie_master [$db findMaster $spare_tie_master]
    for {set group 0} {$group < $group_count} {incr group} {
        set name [format "%s%02d" $spare_prefix $group]
        set tie [odb::dbInst_create $block $tie_master ${name}_tie]
        set low [odb::dbNet_create $block ${name}_low]
        [$tie findITerm LO] connect $low
        set group_cells($group) [list $tie]
        foreach {kind count} $spare_cells {
            set master [$db findMaster sky130_fd_sc_hd__$kind]
            for {set index 0} {$index < $count} {incr index} {
                set inst [odb::dbInst_create $block $master ${name}_${kind}_$index]
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        $iterm connect $low
                    }
                }
                lappend group_cells($group) $inst
            }
        }
    }
    global_connect
}

# --------------------------------------------------------------------------
# Places and protection
# --------------------------------------------------------------------------

foreach lib [$db getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# Cells go in short rows centred on the group place, two sites apart for the
# tie cell's padding, so that legalization only nudges them and their
# neighbours.
set report [open $stage_dir/spares.rpt w]
puts $report [format "%-9s %-16s %10s %10s %6s" group near x_um y_um cells]
for {set group 0} {$group < $group_count} {incr group} {
    lassign [lindex $places $group] place_x place_y
    set left   [expr {$place_x - $spare_row_width / 2.0}]
    set x      $left
    set y      [expr {$place_y - $row_height}]
    foreach inst $group_cells($group) {
        set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
        if {$x + $width > $left + $spare_row_width} {
            set x $left
            set y [expr {$y + $row_height}]
        }
        set site_x [expr {$core_x0 + round(($x - $core_x0) / $site_width) * $site_width}]
        set row_y  [expr {$core_y0 + round(($y - $core_y0) / $row_height) * $row_height}]
        $inst setLocation [expr {round($site_x * $dbu)}] [expr {round($row_y * $dbu)}]
        $inst setPlacementStatus PLACED
        set x [expr {$x + $width + 2 * $site_width}]

        # Repair must neither size nor remove a spare cell. A marked
        # flip-flop would stop the tree builder as a sink, but the tied
        # clock keeps every spare flip-flop off the trees.
        $inst setDoNotTouch 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                [$iterm getNet] setDoNotTouch 1
            }
        }
    }
    set where [expr {$group < $fixed ? [lindex $spare_units $group] : "spread"}]
    puts $report [format "%s%02d %-16s %10.1f %10.1f %6d" $spare_prefix $group $where $place_x $place_y \
        [llength $group_cells($group)]]
}
close $report

set spare_count 0
foreach group [array names group_cells] {
    incr spare_count [llength $group_cells($group)]
}
puts "spares: [expr {$existing ? "moved" : "added"}] $spare_count cells in $group_count groups"
