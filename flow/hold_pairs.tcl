# ==========================================================================
# hold_pairs.tcl   Flow against sign-off hold slack, endpoint by endpoint
# ==========================================================================

# A read-only report for the hold margin of doc/floorplan.rst section 16.5.
# The flow's timer reads the final database with its fast-corner SPEF and
# the flow's constraints; sign-off's slacks come from the sta.tsv of its
# func run at ff_n40C_1v95. Each endpoint that both time is paired, and the
# report gives how far sign-off reads below the flow, over all pairs and
# over those whose sign-off slack is under a bound.

set flow_dir [file dirname [file normalize [info script]]]
set timing_corners {fast}
source $flow_dir/settings.tcl
source $flow_dir/setup.tcl
source $flow_dir/gates.tcl

proc pairs_fail {message} {
    error "hold_pairs: $message"
}

read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_constraints $::env(SDC)
source $flow_dir/input_hold.tcl
set_propagated_clock [all_clocks]
set spef [file dirname [file normalize $::env(INPUT_DB)]]/gfc_fast.spef
if {![file exists $spef]} {
    pairs_fail "no extracted parasitics at $spef"
}
read_spef $spef

# Sign-off's hold slack per endpoint
set tsv $::env(SIGNOFF_TSV)
if {![file exists $tsv]} {
    pairs_fail "no sign-off timing table at $tsv"
}
set signoff {}
set stream [open $tsv]
while {[gets $stream line] >= 0} {
    set fields [split $line "\t"]
    if {[lindex $fields 0] eq "slack" && [lindex $fields 1] eq "min" && [lindex $fields 2] eq "hold"} {
        set pin [lindex $fields 5]
        set value [lindex $fields 4]
        if {![dict exists $signoff $pin] || $value < [dict get $signoff $pin]} {
            dict set signoff $pin $value
        }
    }
}
close $stream
if {[dict size $signoff] == 0} {
    pairs_fail "$tsv holds no hold slacks"
}

# The flow's slack at each of those endpoints
set bound $::env(BOUND)
set pairs 0
set worst_all {}
set worst_near {}
set near 0
set missing 0
dict for {pin value} $signoff {
    set sta_pin [get_pins -quiet $pin]
    if {[llength $sta_pin] != 1} {
        incr missing
        continue
    }
    set flow [get_property $sta_pin slack_min]
    if {$flow eq "" || ![string is double $flow] || $flow > 1e10} {
        incr missing
        continue
    }
    incr pairs
    set gap [expr {$flow - $value}]
    if {$worst_all eq {} || $gap > [lindex $worst_all 0]} {
        set worst_all [list $gap $pin $flow $value]
    }
    if {$value < $bound} {
        incr near
        if {$worst_near eq {} || $gap > [lindex $worst_near 0]} {
            set worst_near [list $gap $pin $flow $value]
        }
    }
}
if {$pairs == 0 || $near == 0} {
    pairs_fail "no endpoint pairs ($pairs in all, $near under $bound ns)"
}

set report [open $::env(REPORT) w]
puts $report "# hold_pairs.tcl on $::env(INPUT_DB) and $tsv, ff_n40C_1v95"
puts $report [format "%-26s %d" pairs $pairs]
puts $report [format "%-26s %d" unmatched_endpoints $missing]
puts $report [format "%-26s %d" pairs_under_bound $near]
puts $report [format "%-26s %.3f" bound_ns $bound]
foreach {name worst} [list all $worst_all under_bound $worst_near] {
    lassign $worst gap pin flow value
    puts $report [format "%-26s %.4f ns at %s (flow %.4f, sign-off %.4f)" "largest_gap_$name" $gap $pin $flow $value]
}
close $report
puts "hold_pairs: $pairs pairs"
