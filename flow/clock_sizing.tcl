# ==========================================================================
# clock_sizing.tcl   clk_smp delays and tree cell sizes toward a window
# ==========================================================================

# A delay buffer is as large a step as the skew target, so the registers
# left outside the window are brought in by the size of a tree cell above
# them: a smaller buffer or gate where its registers are early, a larger
# one where they are late. The window is placed where it leaves the fewest
# registers outside. Cells are tried from the root down, each only where
# all its registers outside the window lie on one side, and every size is
# measured on the parasitics in force.
source $flow_dir/clock_walk.tcl

set sizing_db [ord::get_db]
set sizing_slew_corner typical

proc sizing_window {values width} {
    set sorted [lsort -real $values]
    set count  [llength $sorted]
    set best_low [lindex $sorted 0]
    set best_out $count
    set last 0
    for {set first 0} {$first < $count} {incr first} {
        set low [lindex $sorted $first]
        if {$last < $first} {
            set last $first
        }
        while {$last < $count - 1 && [lindex $sorted [expr {$last + 1}]] <= $low + $width} {
            incr last
        }
        set outside [expr {$count - ($last - $first + 1)}]
        if {$outside < $best_out} {
            set best_out $outside
            set best_low $low
        }
    }
    return $best_low
}

proc sizing_family {master} {
    regsub {_[0-9]+$} $master {} family
    set sizes {}
    foreach cell [get_lib_cells -quiet */${family}_*] {
        set name [get_name $cell]
        if {![regexp "^${family}_\[0-9\]+\$" $name]} {
            continue
        }
        set usable 1
        foreach pattern $::dont_use_cells {
            if {[string match $pattern $name]} {
                set usable 0
            }
        }
        if {$usable} {
            lappend sizes $name
        }
    }
    return [lsort -unique $sizes]
}

proc sizing_sinks {tree node} {
    lassign [dict get $tree $node] input output cells sinks
    foreach cell $cells {
        lappend sinks {*}[sizing_sinks $tree $cell]
    }
    return $sinks
}

# Time outside the window, summed over the registers
proc sizing_error {sinks low high} {
    set error 0.0
    foreach sink $sinks {
        set value [balance_arrival $sink]
        if {$value < $low} {
            set error [expr {$error + $low - $value}]
        } elseif {$value > $high} {
            set error [expr {$error + $value - $high}]
        }
    }
    return $error
}

# A size passes when every load of the cell's input and output nets keeps
# its clock slew within the limit at the typical corner, where sign-off
# holds clock pins to 150 ps.
proc sizing_slew_ok {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        foreach load [$net getITerms] {
            if {[$load getIoType] ne "INPUT"} {
                continue
            }
            set pin [get_pins -quiet [balance_pin_name $load]]
            if {[llength $pin] != 1} {
                error "clock_sizing: pin [balance_pin_name $load] not found by the timer"
            }
            with_output_to_variable text [list report_slews -scenes $::sizing_slew_corner -digits 6 $pin]
            if {![regexp {\^ ([0-9.]+):([0-9.]+) v ([0-9.]+):([0-9.]+)} $text -> rise_low rise_high fall_low fall_high]} {
                error "clock_sizing: slew at [balance_pin_name $load] not read: [string trim $text]"
            }
            if {max($rise_high, $fall_high) > $::clock_sizing_slew} {
                return 0
            }
        }
    }
    return 1
}

proc sizing_visit {tree node low high} {
    upvar 1 ranges ranges resized resized
    lassign [dict get $ranges $node] node_low node_high
    if {$node_low >= $low && $node_high <= $high} {
        return
    }
    lassign [dict get $tree $node] input output cells sinks
    if {($node_low < $low) != ($node_high > $high)} {
        set inst     [$::balance_block findInst $node]
        set original [[$inst getMaster] getName]
        set all      [sizing_sinks $tree $node]
        set best     $original
        set best_error [sizing_error $all $low $high]
        foreach size [sizing_family $original] {
            if {$size eq $original} {
                continue
            }
            $inst swapMaster [$::sizing_db findMaster $size]
            set error [sizing_error $all $low $high]
            if {$error < $best_error - $::clock_sizing_gain * [llength $all] && [sizing_slew_ok $inst]} {
                set best $size
                set best_error $error
            }
        }
        $inst swapMaster [$::sizing_db findMaster $best]
        if {$best ne $original} {
            lappend resized $node
            puts [format "clock sizing: %s %s -> %s, %d registers" $node $original $best [llength $all]]
            return
        }
    }
    foreach cell $cells {
        sizing_visit $tree $cell $low $high
    }
}

# --------------------------------------------------------------------------
# Delays
# --------------------------------------------------------------------------

# A branch whose registers are all early, and stay below the latest one
# after the least delay that a buffer adds, takes a delay buffer in front
# of its cell. The buffer's size is chosen as for a tree cell, and it is
# taken out again where no size brings the branch nearer the window.
set delay_count 0

proc delay_remove {buffer_name load_pin} {
    set buffer [$::balance_block findInst $buffer_name]
    set input  [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm X] getNet]
    $load_pin disconnect
    $load_pin connect $input
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
}

proc delay_visit {tree node low high} {
    upvar 1 ranges ranges inserted inserted
    lassign [dict get $ranges $node] node_low node_high
    if {$node_low >= $low} {
        return
    }
    lassign [dict get $tree $node] input output cells sinks
    if {$node_high + $::clock_delay_least <= $high} {
        set all    [sizing_sinks $tree $node]
        set before [sizing_error $all $low $high]
        set name   clkdelay_eco_[incr ::delay_count]
        insert_buffer -buffer_cell [get_lib_cells */$::clock_delay_buffer] -load_pins [get_pins $input] \
            -buffer_name $name -net_name $name

        # The buffer's name gets a number appended, so it is found as the
        # new driver of the branch's input.
        set node_inst [$::balance_block findInst $node]
        set load_pin  [$node_inst findITerm [lindex [split $input /] end]]
        set buffer    {}
        foreach iterm [[$load_pin getNet] getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set buffer [$iterm getInst]
            }
        }
        if {$buffer eq {} || ![string match ${name}* [$buffer getName]]} {
            error "clock_sizing: no delay buffer found in front of $input"
        }
        set best   {}
        set best_error [expr {$before - $::clock_sizing_gain * [llength $all]}]
        foreach size [sizing_family $::clock_delay_buffer] {
            $buffer swapMaster [$::sizing_db findMaster $size]
            set error [sizing_error $all $low $high]
            if {$error < $best_error && [sizing_slew_ok $buffer]} {
                set best $size
                set best_error $error
            }
        }
        if {$best ne {}} {
            $buffer swapMaster [$::sizing_db findMaster $best]
            lappend inserted [$buffer getName]
            puts [format "clock delay: %s in front of %s, %d registers, error %.3f -> %.3f ns" \
                $best $node [llength $all] $before $best_error]
            return
        }
        delay_remove [$buffer getName] $load_pin
    }
    foreach cell $cells {
        delay_visit $tree $cell $low $high
    }
}

# One sweep from the root down, with the window ending at the latest
# register. The buffers inserted are returned.
proc delay_sweep {} {
    lassign [balance_walk] tree roots
    set arrivals [balance_measure $tree]
    set values   [dict values $arrivals]
    set high     [tcl::mathfunc::max {*}$values]
    set low      [expr {$high - $::clock_sizing_window}]
    puts [format "clock delay: registers %.3f to %.3f ns, window %.3f to %.3f ns" \
        [tcl::mathfunc::min {*}$values] $high $low $high]
    set ranges   {}
    set inserted {}
    foreach root $roots {
        lassign $root node
        if {$node ne "sink"} {
            balance_ranges $tree $arrivals $node
            delay_visit $tree $node $low $high
        }
    }
    puts "clock delay: [llength $inserted] delay buffers"
    return $inserted
}

# --------------------------------------------------------------------------
# Rounds
# --------------------------------------------------------------------------

proc sizing_skew {} {
    lassign [balance_walk] tree roots
    set values [dict values [balance_measure $tree]]
    return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

# Each round measures every register, places the window and resizes from
# the root down. The cells resized are returned.
proc sizing_rounds {} {
    set all_resized {}
    for {set round 1} {$round <= $::clock_sizing_rounds} {incr round} {
        lassign [balance_walk] tree roots
        set arrivals [balance_measure $tree]
        set values   [dict values $arrivals]
        set low      [sizing_window $values $::clock_sizing_window]
        set high     [expr {$low + $::clock_sizing_window}]
        set outside  0
        foreach value $values {
            incr outside [expr {$value < $low || $value > $high}]
        }
        puts [format "clock sizing: round %d, registers %.3f to %.3f ns, window %.3f to %.3f ns, %d outside" \
            $round [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $low $high $outside]
        if {$outside == 0} {
            break
        }

        set ranges  {}
        set resized {}
        foreach root $roots {
            lassign $root node
            if {$node ne "sink"} {
                balance_ranges $tree $arrivals $node
                sizing_visit $tree $node $low $high
            }
        }
        puts "clock sizing: round $round, [llength $resized] cells resized"
        lappend all_resized {*}$resized
        if {$resized eq {}} {
            break
        }
    }
    return [lsort -unique $all_resized]
}
