# ==========================================================================
# clock_balance.tcl   Delay cells in front of early clk_smp branches
# ==========================================================================

# The tree builder brings the tap bank's gated branches in later than the
# free registers and the datapath gate's, and ignores -max_skew while it
# builds without timing. So each branch whose registers all arrive more
# than the window before the latest register, and that has room for one
# delay below it, gets a delay buffer in front of its leaf cell. Arrivals
# come from the timer on the parasitics in force.
source $flow_dir/clock_walk.tcl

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
