# ==========================================================================
# power_estimate.tcl   Workload power of an unrouted stage
# ==========================================================================

# Judges a placed or clock-tree database before routing: wires estimated
# from the placement, activity from the sign-off's workload run of the
# same netlist, the typical corner, and each SRAM at the specification's
# 4 mW on top of its Liberty power.
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/gates.tcl

# --------------------------------------------------------------------------
# Views at the typical corner
# --------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set views_dir    $::env(VIEWS_DIR)
set sram_masters {sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_1kbyte_1rw1r_32x256_8}

read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
foreach master $sram_masters {
    read_lef $views_dir/$master.lef
    read_liberty $views_dir/${master}_TT_1p8V_25C.lib
}

set activity_file $::env(ACTIVITY)
set report_path   $::env(REPORT)
set macro_mw      4.0

read_def $::env(INPUT_DEF)
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

# Wires by the technology LEF's own resistance and capacitance of the
# layers that carry most of them.
set_wire_rc -signal -layer met2
set_wire_rc -clock -layer met3
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Activity
# --------------------------------------------------------------------------

if {![file exists $activity_file]} {
    error "power_estimate: no activity file $activity_file"
}
# The file keeps its figures in a namespace of its own
namespace eval ::so {}
source $activity_file

# Every clock pin of a register must take the workload's activity or the
# clock's, or the gates' effect is not seen.
set sources [dict create]
set missing 0
set registers 0
foreach pin [all_registers -clock_pins] {
    incr registers
    set source [lindex [get_property $pin activity] 2]
    dict incr sources $source
    if {$source ni {user clock propagated}} {
        incr missing
    }
}
puts "power_estimate: activity sources of register clock pins: $sources"
if {$registers == 0 || $missing > $registers / 100} {
    error "power_estimate: $missing of $registers register clock pins have no activity from $activity_file"
}

# --------------------------------------------------------------------------
# Power by class
# --------------------------------------------------------------------------

set totals [dict create]
set macros 0
foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    if {[string match sky130_sram_* $master]} {
        set kind macro
        incr macros
    } elseif {[string match *dlclkp* $master]} {
        set kind gate
    } elseif {[regexp {__(s|e|se)?df} $master]} {
        set kind flop
    } elseif {[regexp {__clk(buf|inv)} $master] && [string match clk* [get_full_name $inst]]} {
        set kind tree
    } else {
        set kind other
    }
    lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
    if {![dict exists $totals $kind]} {
        dict set totals $kind 0.0
    }
    dict set totals $kind [expr {[dict get $totals $kind] + $total}]
}

set cells_mw [expr {1e3 * [tcl::mathop::+ {*}[dict values $totals]]}]
set block_mw [expr {$cells_mw + $macros * $macro_mw}]

set report [open $report_path w]
puts $report [format "%-28s %s" database [file normalize $::env(INPUT_DEF)]]
puts $report [format "%-28s %s" activity [file normalize $activity_file]]
puts $report [format "%-28s %d of %d" clock_pins_without_activity $missing $registers]
foreach kind {flop gate tree macro other} {
    set value [expr {[dict exists $totals $kind] ? 1e3 * [dict get $totals $kind] : 0.0}]
    puts $report [format "%-28s %.2f" ${kind}_mw $value]
}
puts $report [format "%-28s %.2f" cells_mw $cells_mw]
puts $report [format "%-28s %.2f" block_mw $block_mw]
close $report
