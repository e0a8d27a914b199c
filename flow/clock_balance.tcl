# ==========================================================================
# clock_balance.tcl   Delay cells in front of early clk_smp branches
# ==========================================================================

# The tree builder brings the tap bank's gated branches in later than the
# free registers and the datapath gate's, and ignores -max_skew while it
# builds without timing. So each branch whose registers all arrive more
# than the window before the latest register, and that has room for one
# delay below it, gets a delay buffer in front of its leaf cell. Arrivals
# come from the timer on the parasitics in force.
set balance_clock    clk_smp
set balance_block    [ord::get_db_block]
set balance_corner   slow

# Sinks and tree cells
set balance_registers {}
foreach pin [all_registers -clock [get_clocks $balance_clock] -clock_pins] {
    dict set balance_registers [get_full_name $pin] 1
}

proc balance_pin_name {iterm} {
    return [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
}

# Each tree cell (buffer or clock gate) maps to its input pin, its output
# net and the cells and sinks it drives.
proc balance_walk {} {
    set port [$::balance_block findBTerm $::balance_clock]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "clock_balance: no port or net for $::balance_clock"
    }
    set tree {}
    set roots {}
    set queue [list [list [$port getNet] {}]]
    while {$queue ne {}} {
        set queue [lassign $queue entry]
        lassign $entry net parent
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            if {[$master getName] eq $::diode_master} {
                continue
            }
            set name [balance_pin_name $iterm]
            if {[$master isBlock] || [dict exists $::balance_registers $name]} {
                set node sink
            } else {
                set outputs {}
                foreach other [$inst getITerms] {
                    if {[$other getIoType] eq "OUTPUT" && [$other getNet] ne "NULL"} {
                        lappend outputs [$other getNet]
                    }
                }
                if {[llength $outputs] != 1} {
                    error "clock_balance: $name is no register, macro or single-output tree cell"
                }
                set node [$inst getName]
                dict set tree $node [list $name [lindex $outputs 0] {} {}]
                lappend queue [list [lindex $outputs 0] $node]
            }
            if {$parent eq {}} {
                lappend roots [list $node $name]
                continue
            }
            lassign [dict get $tree $parent] input output cells sinks
            if {$node eq "sink"} {
                lappend sinks $name
            } else {
                lappend cells $node
            }
            dict set tree $parent [list $input $output $cells $sinks]
        }
    }
    return [list $tree $roots]
}

proc balance_arrival {name} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        error "clock_balance: pin $name not found by the timer"
    }
    with_output_to_variable text [list report_arrival -scene $::balance_corner -digits 6 $pin]
    foreach edge {r f} {
        set head "($::balance_clock ^) $edge "
        set at [string first $head $text]
        if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
            return [expr {($early + $late) / 2.0}]
        }
    }
    error "clock_balance: no arrival of $::balance_clock at $name: [string trim $text]"
}

# Earliest and latest register arrival below each tree cell, children first
proc balance_ranges {tree arrivals node} {
    upvar 1 ranges ranges
    lassign [dict get $tree $node] input output cells sinks
    set low  Inf
    set high -Inf
    foreach sink $sinks {
        set value [dict get $arrivals $sink]
        set low  [expr {min($low, $value)}]
        set high [expr {max($high, $value)}]
    }
    foreach cell $cells {
        lassign [balance_ranges $tree $arrivals $cell] cell_low cell_high
        set low  [expr {min($low, $cell_low)}]
        set high [expr {max($high, $cell_high)}]
    }
    dict set ranges $node [list $low $high]
    return [list $low $high]
}

# From the top down, a leaf cell whose registers are early and have room
# below the latest register takes one delay.
proc balance_choose {tree node shift low_bound high_bound delay} {
    upvar 1 ranges ranges chosen chosen
    lassign [dict get $ranges $node] low high
    set low  [expr {$low + $shift}]
    set high [expr {$high + $shift}]
    if {$low >= $low_bound} {
        return
    }
    lassign [dict get $tree $node] input output cells sinks
    if {$cells eq {} && $high + $delay <= $high_bound} {
        lappend chosen $node
        set shift [expr {$shift + $delay}]
        if {$low + $delay >= $low_bound} {
            return
        }
    }
    foreach cell $cells {
        balance_choose $tree $cell $shift $low_bound $high_bound $delay
    }
}

proc balance_measure {tree} {
    set arrivals {}
    dict for {node entry} $tree {
        foreach sink [lindex $entry 3] {
            dict set arrivals $sink [balance_arrival $sink]
        }
    }
    return $arrivals
}

# --------------------------------------------------------------------------
# Rounds
# --------------------------------------------------------------------------

# Each round measures and puts one delay in front of every chosen branch.
# A buffer in front of a tree cell adds 0.15 to 0.23 ns at the slow corner,
# so the delay assumed is near the top of that range, to avoid overshooting
# the latest register.
set balance_inserted 0
for {set round 1} {$round <= $clock_balance_rounds} {incr round} {
    lassign [balance_walk] tree roots
    set arrivals [balance_measure $tree]
    set values   [dict values $arrivals]
    set latest   [tcl::mathfunc::max {*}$values]
    set earliest [tcl::mathfunc::min {*}$values]
    set low_bound [expr {$latest - $clock_balance_window}]
    puts [format "clock balance: round %d, registers %.3f to %.3f ns, skew %.3f ns" \
        $round $earliest $latest [expr {$latest - $earliest}]]
    if {$earliest >= $low_bound} {
        break
    }

    set ranges {}
    set chosen {}
    foreach root $roots {
        lassign $root node
        if {$node ne "sink"} {
            balance_ranges $tree $arrivals $node
            balance_choose $tree $node 0.0 $low_bound $latest $clock_balance_delay
        }
    }
    if {$chosen eq {}} {
        break
    }

    foreach node $chosen {
        lassign [dict get $tree $node] input
        incr balance_inserted
        insert_buffer -buffer_cell [get_lib_cells */$clock_delay_buffer] -load_pins [get_pins $input] \
            -buffer_name clkdelay_$balance_inserted -net_name clkdelay_$balance_inserted
    }
    puts "clock balance: round $round, [llength $chosen] delay buffers"
}
puts "clock balance: $balance_inserted delay buffers"
