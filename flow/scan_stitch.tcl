# ==========================================================================
# scan_stitch.tcl   Scan chains by location, one clock domain each
# ==========================================================================

# A register's clock is followed back through buffers, inverters and clock
# gates to its port.
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set input NULL
        foreach pin {CLK A A_N} {
            set input [$inst findITerm $pin]
            if {$input ne "NULL"} {
                break
            }
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    return ""
}

proc clock_pin {inst} {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
        set iterm [$inst findITerm CLK_N]
    }
    return $iterm
}

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "scan_q_[incr ::scan_net_count]"]
        $iterm connect $net
    }
    return $net
}

# --------------------------------------------------------------------------
# Scan flip-flops by domain
# --------------------------------------------------------------------------

set scan_net_count 0
set domain_of [dict create]
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        dict set domain_of $inst [clock_root [clock_pin $inst]]
    }
}

# First stages of synchronizers: a constant D (reset synchronizer) or a D
# straight from a register of the other domain.
set first_stages {}
dict for {inst domain} $domain_of {
    if {![dict exists $scan_chains $domain]} {
        error "scan flip-flop [$inst getName] is clocked from '$domain', which has no chain"
    }
    set net [[$inst findITerm D] getNet]
    set source ""
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set source [$iterm getInst]
            }
        }
    }
    set first 0
    foreach pattern $sync_first_patterns {
        if {[string match $pattern [$inst getName]]} {
            set first 1
        }
    }
    if {$source ne ""} {
        if {[string match *conb* [[$source getMaster] getName]]} {
            set first 1
        } elseif {[dict exists $domain_of $source] && [dict get $domain_of $source] ne $domain} {
            set first 1
        }
    }
    if {$first} {
        lappend first_stages $inst
    }
}

# --------------------------------------------------------------------------
# Chain order
# --------------------------------------------------------------------------

# A domain is cut into strips of equal count from west to east. Each chain
# runs north through the west half of its strip and back south through the
# east half, so both of its ends lie near the south pins.
proc serpentine {insts northward} {
    set band [expr {round($::scan_band * $::dbu)}]
    set keyed {}
    foreach inst $insts {
        lassign [location $inst] x y
        set row [expr {$y / $band}]
        if {!$northward} {
            set row [expr {-$row}]
        }
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

proc cut_chains {insts count} {
    set keyed {}
    foreach inst $insts {
        lappend keyed [list [lindex [location $inst] 0] $inst]
    }
    set sorted {}
    foreach item [lsort -integer -index 0 $keyed] {
        lappend sorted [lindex $item 1]
    }

    set chains {}
    set total [llength $sorted]
    set start 0
    for {set index 0} {$index < $count} {incr index} {
        set size [expr {$total / $count + ($index < $total % $count ? 1 : 0)}]
        set strip [lrange $sorted $start [expr {$start + $size - 1}]]
        incr start $size
        set half [expr {[llength $strip] / 2}]
        set chain [concat \
            [serpentine [lrange $strip 0 [expr {$half - 1}]] 1] \
            [serpentine [lrange $strip $half end] 0]]

        # Falling-edge flip-flops shift first, or they would take the bit
        # that their rising-edge neighbour has just taken.
        set falling {}
        set rising {}
        foreach inst $chain {
            if {[$inst findITerm CLK_N] ne "NULL"} {
                lappend falling $inst
            } else {
                lappend rising $inst
            }
        }
        set chain [concat $falling $rising]

        # No chain ends on a synchronizer's first stage.
        set last [expr {[llength $chain] - 1}]
        for {set index_end $last} {$index_end >= 0} {incr index_end -1} {
            if {[lindex $chain $index_end] ni $::first_stages} {
                break
            }
        }
        if {$index_end < 0} {
            error "a scan chain holds only synchronizer first stages"
        }
        if {$index_end != $last} {
            set swap [lindex $chain $index_end]
            lset chain $index_end [lindex $chain $last]
            lset chain $last $swap
        }
        lappend chains $chain
    }
    return $chains
}

# --------------------------------------------------------------------------
# Stitching
# --------------------------------------------------------------------------

proc port_x {name} {
    set bterm [$::block findBTerm $name]
    set box [$bterm getBBox]
    return [$box xMin]
}

proc stitch {chain index} {
    set previous [[$::block findBTerm "$::scan_in_port\[$index\]"] getNet]
    foreach inst $chain {
        set scd [$inst findITerm SCD]
        if {[$scd getNet] ne "NULL"} {
            $scd disconnect
        }
        $scd connect $previous
        set previous [output_net $inst]
    }

    # The RTL ties the scan output low; the tie goes once it drives nothing.
    set port [$::block findBTerm "$::scan_out_port\[$index\]"]
    set tie_net [$port getNet]
    $port disconnect
    $port connect $previous
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
        set drivers {}
        set loads 0
        foreach iterm [$tie_net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads == 0} {
            odb::dbNet_destroy $tie_net
            foreach inst $drivers {
                set used 0
                foreach iterm [$inst getITerms] {
                    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                        set used 1
                    }
                }
                if {!$used} {
                    odb::dbInst_destroy $inst
                }
            }
        }
    }
}

set scan_report {}
dict for {domain indices} $scan_chains {
    set members {}
    dict for {inst owner} $domain_of {
        if {$owner eq $domain} {
            lappend members $inst
        }
    }
    set ports {}
    foreach index $indices {
        lappend ports [list [port_x "$scan_in_port\[$index\]"] $index]
    }
    set ports [lsort -integer -index 0 $ports]
    set chains [cut_chains $members [llength $indices]]
    foreach chain $chains port $ports {
        set index [lindex $port 1]
        stitch $chain $index
        lappend scan_report [list $index $domain [llength $chain]]
    }
}

foreach line [lsort -integer -index 0 $scan_report] {
    lassign $line index domain length
    puts [format "scan: chain %d  %-8s %6d flip-flops" $index $domain $length]
}
puts "scan: [llength $first_stages] synchronizer first stages kept off chain ends"
