# ==========================================================================
# clock_tree_report.tcl   Clock tree latency, skew and slew of a database
# ==========================================================================

set flow_dir [file dirname [file normalize [info script]]]
set timing_corners {slow typical}
source $flow_dir/settings.tcl
source $flow_dir/setup.tcl
source $flow_dir/gates.tcl

set report_path $::env(REPORT)

# A walk that goes deeper has left the clock network through logic.
set deepest_tree 40
file mkdir [file dirname $report_path]

proc tree_fail {message} {
    error "clock_tree_report: $message"
}

read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

# --------------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------------

# A routed database has its extracted SPEF beside it, one file a corner.
# Without any, the wires are estimated from the placement; with only some,
# the report stops.
set spef_dir [file dirname [file normalize $::env(INPUT_DB)]]
set spef_files {}
foreach corner $timing_corners {
    set path $spef_dir/gfc_$corner.spef
    if {[file exists $path]} {
        dict set spef_files $corner $path
    }
}
if {[dict size $spef_files] == [llength $timing_corners]} {
    dict for {corner path} $spef_files {
        read_spef -corner $corner $path
    }
    set parasitics "extracted ([join [dict values $spef_files] {, }])"
} elseif {[dict size $spef_files] == 0} {
    estimate_parasitics -placement
    set parasitics "estimated from the placement"
} else {
    tree_fail "SPEF for [dict keys $spef_files] only, none for the other corners in $spef_dir"
}

set scene_names {}
foreach scene [get_scenes] {
    lappend scene_names [get_name $scene]
}
foreach corner $timing_corners {
    if {$corner ni $scene_names} {
        tree_fail "corner $corner is not loaded (scenes: $scene_names)"
    }
}

# --------------------------------------------------------------------------
# Tree walk
# --------------------------------------------------------------------------

# The walk starts at the clock port and passes through every single-output
# cell that is no register, macro or clock gate. A clock gate is a sink of
# the tree above it and the root of a subtree behind it. Each sink keeps its
# class, the number of tree cells above it and the gate it lies behind.
proc walk_tree {clock} {
    set block [ord::get_db_block]
    set port [$block findBTerm $clock]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        tree_fail "no port or net for $clock"
    }
    set registers {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        dict set registers [get_full_name $pin] 1
    }

    set sinks {}
    set loads {}
    set tree_cells 0
    set queue [list [list [$port getNet] 0 -]]
    while {$queue ne {}} {
        set queue [lassign $queue entry]
        lassign $entry net level gate
        if {$level > $::deepest_tree} {
            tree_fail "$clock passes more than $::deepest_tree cells at net [$net getName]"
        }
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            if {[$master getName] eq $::diode_master} {
                continue
            }
            set name   [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]
            set outputs {}
            foreach other [$inst getITerms] {
                if {[$other getIoType] eq "OUTPUT" && [$other getNet] ne "NULL"} {
                    lappend outputs [$other getNet]
                }
            }
            if {[regexp $::clock_gate_pattern [$master getName]]} {
                lappend loads [list $name gates]
            } elseif {[$master isBlock] || [dict exists $registers $name]} {
                lappend loads [list $name registers]
            } else {
                lappend loads [list $name tree]
            }
            if {[regexp $::clock_gate_pattern [$master getName]]} {
                lappend sinks [list $name gate $level $gate $inst]
                foreach output $outputs {
                    lappend queue [list $output [expr {$level + 1}] [$inst getName]]
                }
            } elseif {[$master isBlock]} {
                lappend sinks [list $name macro $level $gate $inst]
            } elseif {[dict exists $registers $name]} {
                lappend sinks [list $name flop $level $gate $inst]
            } elseif {[llength $outputs] == 1} {
                incr tree_cells
                lappend queue [list [lindex $outputs 0] [expr {$level + 1}] $gate]
            } else {
                lappend sinks [list $name other $level $gate $inst]
            }
        }
    }
    return [list $sinks $loads $tree_cells]
}

# Rising-edge arrival at a pin, midway between early and late, as the port
# budgets count it. A clock inverted on the way arrives falling.
proc sink_arrival {name clock corner} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        tree_fail "pin $name not found by the timer"
    }
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    foreach edge {r f} {
        set head "($clock ^) $edge "
        set at [string first $head $text]
        if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
            return [expr {($early + $late) / 2.0}]
        }
    }
    tree_fail "no arrival of $clock at $name in corner $corner: [string trim $text]"
}

proc largest_slew {name corner} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        tree_fail "pin $name not found by the timer"
    }
    with_output_to_variable text [list report_slews -scenes $corner -digits 6 $pin]
    if {![regexp {\^ ([0-9.]+):([0-9.]+) v ([0-9.]+):([0-9.]+)} $text -> rise_low rise_high fall_low fall_high]} {
        tree_fail "slew at $name in corner $corner not read: [string trim $text]"
    }
    return [expr {max($rise_high, $fall_high)}]
}

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

set latency_corner slow
set slew_corner    typical
set shown_sinks    5
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set report [open $report_path w]
puts $report "database      [file normalize $::env(INPUT_DB)]"
puts $report "parasitics    $parasitics"
puts $report "latency       corner $latency_corner, rising edge, mean of early and late arrival"
puts $report "slew          corner $slew_corner, largest at the loads of the tree, registers and gates apart"
puts $report ""
puts $report [format "%-8s %-9s %6s %8s %8s %8s %8s %7s" \
    clock set count min_ns mean_ns max_ns skew_ns levels]

set extremes {}
set slews {}
foreach clock {clk_smp clk_reg} {
    lassign [walk_tree $clock] sinks loads tree_cells
    if {$tree_cells == 0} {
        tree_fail "$clock has no tree: its port drives the sinks directly"
    }

    set arrivals {}
    foreach sink $sinks {
        lassign $sink name class level gate inst
        if {$class eq "other"} {
            tree_fail "$clock reaches $name, which is no register, macro, clock gate or tree cell"
        }
        set arrival [sink_arrival $name $clock $latency_corner]
        lassign [$inst getLocation] x y
        dict lappend arrivals $class [list $arrival $level $name $gate [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    if {![dict exists $arrivals flop]} {
        tree_fail "$clock has no flip-flop sinks"
    }

    # Every sink's arrival, on request
    if {[info exists ::env(ARRIVALS)]} {
        set stream [open $::env(ARRIVALS).$clock w]
        dict for {class entries} $arrivals {
            foreach entry $entries {
                puts $stream [join [concat $class $entry] \t]
            }
        }
        close $stream
    }

    set groups [list flops [dict get $arrivals flop]]
    if {[dict exists $arrivals macro]} {
        lappend groups macros [dict get $arrivals macro]
        lappend groups registers [concat [dict get $arrivals flop] [dict get $arrivals macro]]
    }
    if {[dict exists $arrivals gate]} {
        lappend groups gates [dict get $arrivals gate]
    }
    foreach {group entries} $groups {
        set values [lmap entry $entries {lindex $entry 0}]
        set levels [lmap entry $entries {lindex $entry 1}]
        set low  [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        puts $report [format "%-8s %-9s %6d %8.3f %8.3f %8.3f %8.3f %3d-%-3d" \
            $clock $group [llength $values] $low \
            [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $high [expr {$high - $low}] \
            [tcl::mathfunc::min {*}$levels] [tcl::mathfunc::max {*}$levels]]
        if {$group eq "registers" || ($group eq "flops" && ![dict exists $arrivals macro])} {
            set ordered [lsort -real -index 0 $entries]
            dict set extremes $clock earliest [lrange $ordered 0 [expr {$shown_sinks - 1}]]
            dict set extremes $clock latest [lreverse [lrange $ordered end-[expr {$shown_sinks - 1}] end]]
        }
    }

    # Worst slew at the registers, at the gates, and over every load
    set worst {registers {0.0 {} 0} gates {0.0 {} 0} all {0.0 {} 0}}
    foreach load $loads {
        lassign $load name kind
        set slew [largest_slew $name $slew_corner]
        foreach part [lsort -unique [list $kind all]] {
            if {$part eq "tree"} {
                continue
            }
            lassign [dict get $worst $part] high pin count
            if {$slew > $high} {
                set high $slew
                set pin $name
            }
            dict set worst $part [list $high $pin [incr count]]
        }
    }
    dict set slews $clock $worst
    dict set cell_counts $clock $tree_cells
}

puts $report ""
puts $report [format "%-8s %-7s %-9s %8s %6s %6s  %s" clock corner loads slew_ps pins cells pin]
dict for {clock worst} $slews {
    dict for {part entry} $worst {
        lassign $entry high pin count
        if {$count == 0} {
            continue
        }
        puts $report [format "%-8s %-7s %-9s %8.1f %6d %6d  %s" $clock $slew_corner $part \
            [expr {1000.0 * $high}] $count [dict get $cell_counts $clock] $pin]
    }
}

puts $report ""
puts $report [format "%-8s %-8s %8s %6s %9s %9s  %-48s %s" clock end arrival levels x_um y_um pin gate]
dict for {clock ends} $extremes {
    foreach side {earliest latest} {
        foreach entry [dict get $ends $side] {
            lassign $entry arrival level name gate x y
            puts $report [format "%-8s %-8s %8.3f %6d %9.1f %9.1f  %-48s %s" $clock $side $arrival $level $x $y $name $gate]
        }
    }
}
close $report

set stream [open $report_path]
puts [read $stream]
close $stream
