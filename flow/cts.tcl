# ==========================================================================
# cts.tcl   Clock trees, timing repair at both corners
# ==========================================================================

set flow_dir [file dirname [file normalize [info script]]]
set timing_corners {slow fast}
source $flow_dir/settings.tcl
source $flow_dir/setup.tcl
source $flow_dir/gates.tcl

set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir

read_db $::env(INPUT_DB)
read_constraints $::env(SDC)

set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $padded_masters -left 1 -right 1
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Clock trees
# --------------------------------------------------------------------------

# Release 2.1 designs the top of the clk_smp tree (clock_tree.tcl), and the
# tree builder builds each region's tap net and the gated nets below it.
set tree_net_options {}
if {$clock_root_at_pin} {
    source $flow_dir/clock_root.tcl
}
if {$clock_plan in {designed clone}} {
    source $flow_dir/clock_tree.tcl
}
if {$clock_plan eq "designed"} {
    set tree_net_options [list -clk_nets [lmap net $clock_tree_nets {$net getName}]]
}

clock_tree_synthesis \
    {*}$tree_net_options \
    -buf_list   $clock_buffers \
    -root_buf   $clock_root_buffer \
    -max_skew   $clock_max_skew \
    -apply_ndr  $clock_tree_ndr \
    {*}$clock_tree_options

# Port budgets now count from the mean clock arrival, so the constraints
# are read again on the built tree.
set ::clock_tree_built 1
read_constraints $::env(SDC)
source $flow_dir/input_hold.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

utl::redirectFileBegin $stage_dir/tree.rpt
report_cts
report_clock_latency
report_clock_skew
report_clock_skew -hold
utl::redirectFileEnd

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------

repair_design
repair_timing -setup -hold -setup_margin $repair_setup_margin -hold_margin $hold_margin {*}$repair_timing_options
detailed_placement
check_placement
check_macros
check_supplies
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Results
# --------------------------------------------------------------------------

source $flow_dir/clock_report.tcl
source $flow_dir/stage_report.tcl
write_clock_report $stage_dir/clocks.rpt
write_stage_report $stage_dir/cts.rpt cts

write_db  $stage_dir/gfc.odb
write_def $stage_dir/gfc.def
