# ==========================================================================
# place_timing.tcl   Setup timing of the placed design, slow corner
# ==========================================================================

# Timing is read in a session of its own: the placement session's estimates
# follow its own congestion map, which differs from run to run, while the
# saved placement does not.
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/setup.tcl

set stage_dir $::env(STAGE_DIR)
read_db $::env(INPUT_DB)
read_sdc $::env(SDC)
set_routing_layers -signal $signal_layers
estimate_parasitics -placement

set report [open $stage_dir/place.rpt a]
puts $report [format "%-28s %.3f"  wns_ns  [worst_slack -max]]
puts $report [format "%-28s %.3f"  tns_ns  [total_negative_slack -max]]
close $report

utl::redirectFileBegin $stage_dir/timing.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout
utl::redirectFileEnd
