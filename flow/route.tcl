# ==========================================================================
# route.tcl   Detailed routing
# ==========================================================================

set flow_dir [file dirname [file normalize [info script]]]
set timing_corners {slow fast}
source $flow_dir/settings.tcl
source $flow_dir/setup.tcl
source $flow_dir/gates.tcl

set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir

read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# A global route that overflowed would not have been saved. Its setup slack
# must be near the period, since detailed routing mends no timing.
set grt_report [open $::env(GRT_REPORT)]
set grt_figures [dict create {*}[read $grt_report]]
close $grt_report
set least_slack [expr {-$route_slack_share * [get_property [get_clocks clk_smp] period]}]
if {[dict get $grt_figures setup_wns_slow_ns] < $least_slack} {
    gate_fail "timing at global route" [list [format "setup WNS %.3f ns is below %.3f ns" \
        [dict get $grt_figures setup_wns_slow_ns] $least_slack]]
}

# --------------------------------------------------------------------------
# Detailed routing
# --------------------------------------------------------------------------

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer    $top_layer \
    -output_drc           $stage_dir/drc.rpt \
    -verbose              1

set antenna_violations [check_antennas -report_file $stage_dir/antenna.rpt]
check_placement
check_supplies

# --------------------------------------------------------------------------
# Results
# --------------------------------------------------------------------------

set drc_violations 0
if {[file exists $stage_dir/drc.rpt]} {
    set stream [open $stage_dir/drc.rpt]
    set drc_violations [regexp -all -line {^violation type:} [read $stream]]
    close $stream
}
set report [open $stage_dir/route.rpt w]
puts $report [format "%-28s %s" outline            $outline]
puts $report [format "%-28s %d" drc_violations     $drc_violations]
puts $report [format "%-28s %d" antenna_violations $antenna_violations]
close $report

# The database is written before any extraction, which drops the router's
# patches.
write_db  $stage_dir/gfc.odb
write_def $stage_dir/gfc.def
