# ==========================================================================
# gates.tcl   Stage gates on constraints, macros and supplies
# ==========================================================================

# Each gate stops the stage with an error that starts with "gate:", so that
# a make target can tell which one failed.
proc gate_fail {name problems} {
    set shown [lrange $problems 0 9]
    if {[llength $problems] > 10} {
        lappend shown "and [expr {[llength $problems] - 10}] more"
    }
    error "gate: $name: [join $shown {; }]"
}

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------

# The timer only warns when a query in the SDC finds nothing, and the
# constraint then covers less than it says, so any such warning stops the
# stage. Every endpoint must be timed once the file is read.
proc read_constraints {path} {
    utl::teeStringBegin
    read_sdc $path
    set sdc_log [utl::teeStringEnd]

    set missing {}
    foreach line [split $sdc_log "\n"] {
        if {[regexp -nocase {warning.*not found} $line]} {
            lappend missing [string trim $line]
        }
    }
    if {$missing ne {}} {
        gate_fail "constraint matches nothing" $missing
    }

    utl::teeStringBegin
    check_setup -unconstrained_endpoints -verbose
    set setup_log [utl::teeStringEnd]
    if {[regexp {There (?:is|are) ([0-9]+) unconstrained endpoint} $setup_log -> count] && $count > 0} {
        set endpoints {}
        foreach line [lrange [split [string trim $setup_log] "\n"] 1 end] {
            lappend endpoints [string trim $line]
        }
        gate_fail "$count unconstrained endpoints" $endpoints
    }
    puts "gate: constraints of $path match their objects and time every endpoint"
}

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

# A macro must be fixed, lie inside the core on the manufacturing grid,
# overlap no other macro, and keep the orientation that the floorplan gives
# its role: the upper capture row upright, the lower row mirrored about x,
# the transmit history mirrored about y. Release 2.0's macro row along the
# south edge has its capture SRAMs mirrored about x and its history turned
# by 180 degrees.
proc check_macros {} {
    set block [ord::get_db_block]
    set tech  [[ord::get_db] getTech]
    set grid  [$tech getManufacturingGrid]
    set core  [$block getCoreArea]

    set macros {}
    set capture_y {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
            if {[[$inst getMaster] getName] eq $::capture_master} {
                lappend capture_y [[$inst getBBox] yMin]
            }
        }
    }
    if {$capture_y eq {}} {
        gate_fail "illegal macro" [list "no $::capture_master in the design"]
    }
    set middle [expr {([tcl::mathfunc::min {*}$capture_y] + [tcl::mathfunc::max {*}$capture_y]) / 2.0}]

    set problems {}
    foreach inst $macros {
        set name   [$inst getName]
        set box    [$inst getBBox]
        set master [[$inst getMaster] getName]
        if {![$inst isFixed]} {
            lappend problems "$name is [$inst getPlacementStatus], not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend problems "$name reaches outside the core"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid != 0 || $y % $grid != 0} {
            lappend problems "$name at ($x, $y) is off the $grid unit grid"
        }
        if {$::outline eq "2k"} {
            set wanted [expr {$master eq $::capture_master ? "MX" : "R180"}]
        } elseif {$master eq $::capture_master} {
            set wanted [expr {[$box yMin] > $middle ? "R0" : "MX"}]
        } else {
            set wanted MY
        }
        if {[$inst getOrient] ne $wanted} {
            lappend problems "$name is [$inst getOrient], not $wanted"
        }
    }

    foreach first $macros {
        foreach second $macros {
            if {[$first getName] >= [$second getName]} {
                continue
            }
            set a [$first getBBox]
            set b [$second getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]
                && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                lappend problems "[$first getName] overlaps [$second getName]"
            }
        }
    }

    if {$problems ne {}} {
        gate_fail "illegal macro" $problems
    }
    puts "gate: [llength $macros] macros fixed inside the core, on the grid, apart and in their orientations"
}

# --------------------------------------------------------------------------
# Supplies
# --------------------------------------------------------------------------

# Every supply pin of every instance must be on the supply of its kind, and
# each supply net's shapes must form one grid that reaches every instance.
proc check_supplies {} {
    set block [ord::get_db_block]
    set problems {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [$iterm getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            set wanted [expr {$type eq "POWER" ? $::power_net : $::ground_net}]
            set net [$iterm getNet]
            set found [expr {$net eq "NULL" ? "no net" : [$net getName]}]
            if {$found ne $wanted} {
                lappend problems "[$inst getName]/[[$iterm getMTerm] getName] on $found, not $wanted"
            }
        }
    }
    if {$problems ne {}} {
        gate_fail "[llength $problems] supply pins unconnected" $problems
    }

    foreach net [list $::power_net $::ground_net] {
        if {[catch {check_power_grid -net $net} message] || !$message} {
            gate_fail "power grid" [list "$net fails check_power_grid"]
        }
    }
    puts "gate: every supply pin on $::power_net or $::ground_net, and both grids connected"
}
