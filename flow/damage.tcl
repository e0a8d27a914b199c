# ==========================================================================
# damage.tcl   Damaged floorplan copies that the gates must stop
# ==========================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set lef_only 1
source $flow_dir/setup.tcl

read_db $::env(INPUT_DB)
set block  [ord::get_db_block]
set damage $::env(DAMAGE)

set captures {}
set history  NULL
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] \
        $capture_master { lappend captures $inst } \
        $history_master { set history $inst }
}
set captures [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $captures]
set first  [lindex $captures 0]
set second [lindex $captures 1]

proc move_to {inst x y} {
    $inst setPlacementStatus PLACED
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
}

switch $damage {
    macro_overlap {
        lassign [$first getLocation] x y
        move_to $second [expr {$x + [[$first getMaster] getWidth] / 2}] $y
    }
    macro_orientation {
        $first setPlacementStatus PLACED
        $first setOrient R180
        $first setPlacementStatus FIRM
    }
    macro_grid {
        lassign [$history getLocation] x y
        move_to $history [expr {$x + 1}] $y
    }
    macro_outside {
        lassign [$first getLocation] x y
        set core [$block getCoreArea]
        move_to $first [expr {[$core xMax] - [[$first getMaster] getWidth] / 2}] $y
    }
    supply_pin {
        foreach inst [$block getInsts] {
            set iterm [$inst findITerm VPWR]
            if {$iterm ne "NULL" && [$inst findITerm SCD] ne "NULL"} {
                break
            }
        }
        $iterm disconnect
        $iterm connect [$block findNet $ground_net]
        puts "damage: [$inst getName]/VPWR moved to $ground_net"
    }
    supply_grid {
        # The vias of the first met4 strap of the ground net are removed, so
        # that the strap floats.
        set met4 [[[ord::get_db] getTech] findLayer met4]
        set strap NULL
        foreach swire [[$block findNet $ground_net] getSWires] {
            foreach shape [$swire getWires] {
                if {![$shape isVia] && [$shape getTechLayer] eq $met4} {
                    set strap $shape
                    break
                }
            }
            if {$strap ne "NULL"} {
                break
            }
        }
        set removed 0
        foreach swire [[$block findNet $ground_net] getSWires] {
            foreach shape [$swire getWires] {
                if {[$shape isVia]} {
                    set middle [expr {([$shape xMin] + [$shape xMax]) / 2}]
                    if {$middle >= [$strap xMin] && $middle <= [$strap xMax]} {
                        odb::dbSBox_destroy $shape
                        incr removed
                    }
                }
            }
        }
        puts "damage: $removed vias removed from a met4 strap of $ground_net"
    }
    default {
        error "unknown damage '$damage'"
    }
}

write_db $::env(DAMAGED_DB)
