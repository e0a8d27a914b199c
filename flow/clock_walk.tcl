# ==========================================================================
# clock_walk.tcl   clk_smp tree walk and register arrivals
# ==========================================================================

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

proc balance_measure {tree} {
    set arrivals {}
    dict for {node entry} $tree {
        foreach sink [lindex $entry 3] {
            dict set arrivals $sink [balance_arrival $sink]
        }
    }
    return $arrivals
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
