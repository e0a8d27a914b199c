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

proc slow_clock_slew {pin} {
    with_output_to_variable text [list report_slews -scenes slow -digits 6 $pin]
    if {![regexp {\^ [0-9.]+:([0-9.]+) v [0-9.]+:([0-9.]+)} $text -> rise fall]} {
        error "cts: slew at [get_full_name $pin] not read: [string trim $text]"
    }
    return [expr {max($rise, $fall)}]
}

# The builder hangs early clock gates on long nets high in the tree, which
# the leaves' slew aim does not cover. Such a gate gets a clock buffer
# beside it, kept from repair, and the trees are built again, so that they
# are balanced with the buffer in place. Gates are judged one by one, after
# the buffers before them have taken their pins off the long nets.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
for {set build 1} {1} {incr build} {
    clock_tree_synthesis \
        -buf_list   $clock_buffers \
        -root_buf   $clock_root_buffer \
        -max_skew   $clock_max_skew \
        -apply_ndr  none \
        {*}$clock_tree_options
    estimate_parasitics -placement

    set slow_gates 0
    foreach inst [$block getInsts] {
        if {![regexp $clock_gate_pattern [[$inst getMaster] getName]]} {
            continue
        }
        set pin [get_pins [string map {\\ {}} [$inst getName]]/CLK]
        set slew [slow_clock_slew $pin]
        if {$slew <= $clock_gate_max_slew} {
            continue
        }
        if {$build == $clock_tree_builds} {
            error "cts: after $build builds, [get_full_name $pin] still sees a slow edge ([format %.3f $slew] ns)"
        }
        lassign [$inst getLocation] x y
        set buffer [insert_buffer -buffer_cell $clock_gate_buffer -load_pins $pin \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name clkbuf_gate -net_name clknet_gate]
        set_dont_touch $buffer
        puts "cts: build $build, [get_full_name $pin] at [format %.3f $slew] ns gets a buffer"
        incr slow_gates
    }
    if {$slow_gates == 0} {
        puts "cts: build $build leaves no clock gate above $clock_gate_max_slew ns"
        break
    }
    detailed_placement
    estimate_parasitics -placement
}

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
repair_timing -setup -hold -hold_margin $hold_margin {*}$repair_timing_options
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
