# ==========================================================================
# power_final.tcl   Workload power and static IR drop, routed layout
# ==========================================================================

# Reads a final DEF with the typical extraction and the workload activity
# of a sign-off run. Each SRAM draws its Liberty power plus the assumption
# of the sign-off configuration, in the power figure and in the IR drop.
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/gates.tcl

# --------------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------------

# Every input must be there
foreach name {INPUT_DEF SDC PARASITICS_DIR ACTIVITY POWER_SETTINGS REPORT_DIR VIEWS_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "power_final: $name is not set"
    }
}
foreach name {INPUT_DEF SDC ACTIVITY POWER_SETTINGS} {
    if {![file readable $::env($name)]} {
        error "power_final: $name file $::env($name) is missing"
    }
}
source $::env(POWER_SETTINGS)

# The sign-off run's extraction at the typical corner
set spef_file $::env(PARASITICS_DIR)/$typical_corner.spef
if {![file readable $spef_file]} {
    error "power_final: no parasitics $spef_file"
}

set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# --------------------------------------------------------------------------
# Views at the typical corner
# --------------------------------------------------------------------------

# The kit's nominal technology LEF, not the platform's, because only the
# kit's gives the via resistances that the grid solver needs.
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set kit_dir      $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set views_dir    $::env(VIEWS_DIR)

read_lef $kit_dir/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
read_liberty $kit_dir/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
foreach master [list $capture_master $history_master] {
    read_lef $views_dir/$master.lef
    read_liberty $views_dir/${master}_TT_1p8V_25C.lib
}

read_def $::env(INPUT_DEF)
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $spef_file

# Outputs that drive nothing, such as spare cells and ties, have no wire
# in the extraction. Every driver with a load must have one.
utl::teeStringBegin
report_parasitic_annotation -report_unannotated
set annotation_log [utl::teeStringEnd]
if {![regexp {Found (\d+) unannotated drivers} $annotation_log -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation_log -> partial]} {
    error "power_final: no annotation count from the parasitics of $spef_file"
}
set loaded {}
set listed 0
foreach line [split $annotation_log "\n"] {
    if {[regexp {^Found} $line]} {
        set listing [regexp {Found \d+ unannotated} $line]
        continue
    }
    set name [string trim $line]
    if {$name eq "" || ![info exists listing] || !$listing} {
        continue
    }
    incr listed
    set pin [get_pins $name]
    set net [get_nets -quiet -of_objects $pin]
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
        lappend loaded $name
    }
}
if {$listed != $unannotated} {
    error "power_final: read $listed of $unannotated unannotated drivers"
}
if {$loaded ne {} || $partial > 0} {
    error "power_final: [llength $loaded] loaded drivers ([lrange $loaded 0 4]) and $partial partly extracted ones have no parasitics in $spef_file"
}
puts "power_final: $unannotated drivers without parasitics, none of them with a load"

# --------------------------------------------------------------------------
# Activity
# --------------------------------------------------------------------------

# The file keeps its figures in a namespace of its own
namespace eval ::so {}
source $::env(ACTIVITY)

# Every register clock pin must hold the workload's figure. Pins behind a
# free-running clock keep the clock as their source, so there the file's
# figure must equal the clock's.
set sources [dict create]
set missing {}
set registers 0
foreach pin [all_registers -clock_pins] {
    incr registers
    lassign [get_property $pin activity] density duty source
    dict incr sources $source
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {![info exists ::so::activity($name)]} {
        lappend missing $name
        continue
    }
    set workload [lindex $::so::activity($name) 0]
    if {$source ni {user clock} || abs($density - $workload) > 0.01 * max($workload, 1.0)} {
        lappend missing $name
    }
}
puts "power_final: activity sources of register clock pins: $sources"
if {$registers == 0 || $missing ne {}} {
    error "power_final: [llength $missing] of $registers register clock pins have no activity from $::env(ACTIVITY) ([lrange $missing 0 4])"
}

# --------------------------------------------------------------------------
# Power by class and instance
# --------------------------------------------------------------------------

# Totals come in groups of internal, switching, leakage and total: the
# design, then sequential, combinational, clock, macro and pad cells.
set scene  [sta::cmd_scene]
set groups [sta::design_power $scene]
set class_mw [dict create]
foreach class {design sequential combinational clock macro pad} index {0 1 2 3 4 5} {
    dict set class_mw $class [expr {1e3 * [lindex $groups [expr {4 * $index + 3}]]}]
}
set cells_mw [dict get $class_mw design]

# Each SRAM at its Liberty power plus the assumption
set rows {}
set macro_rows {}
set assumed_mw 0.0
foreach inst [get_cells *] {
    set name   [get_full_name $inst]
    set master [get_property $inst ref_name]
    lassign [sta::instance_power $inst $scene] internal switching leakage total
    lappend rows [list $name $master $internal $switching $leakage $total]
    if {[string match sky130_sram_* $master]} {
        if {![dict exists $macro_mw $master]} {
            error "power_final: no assumed power for $master ($name) in the configuration"
        }
        set assumption [dict get $macro_mw $master]
        set assumed_mw [expr {$assumed_mw + $assumption}]
        lappend macro_rows [list $name $master [expr {1e3 * $total}] $assumption]
        set_pdnsim_inst_power -inst [[sta::sta_to_db_inst $inst] getName] -power [expr {$total + 1e-3 * $assumption}]
    }
}
if {$macro_rows eq {}} {
    error "power_final: the layout has no SRAM"
}
set block_mw [expr {$cells_mw + $assumed_mw}]

# Same columns as the sign-off's instance table
set table [open $report_dir/instances.tsv w]
puts $table [join {instance cell internal_w switching_w leakage_w total_w} "\t"]
foreach row [lsort -index 0 $rows] {
    puts $table [join $row "\t"]
}
close $table

# --------------------------------------------------------------------------
# Static IR drop
# --------------------------------------------------------------------------

# Each feed point is an ideal source on the top layer of the grid: x and y
# in um, a size, and the rail's voltage. The size is the strap width, and
# the drops of release 1.2 were the same with sizes of 0, 1 and 1.6 um.
set feed_size 1.6
set block [ord::get_db_block]
set drops [dict create]
dict for {net_name points} $feed_points {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "power_final: the layout has no net $net_name"
    }
    set voltage [dict get {POWER 1 GROUND 0} [$net getSigType]]
    set voltage [expr {$voltage * $supply_voltage}]
    set source_file $report_dir/$net_name.sources.csv
    set source_handle [open $source_file w]
    foreach point $points {
        puts $source_handle [join [list {*}$point $feed_size $voltage] ,]
    }
    close $source_handle

    # Solve one rail
    set voltage_file $report_dir/$net_name.voltage.csv
    file delete $voltage_file
    set_pdnsim_net_voltage -net $net_name -voltage $voltage
    utl::teeStringBegin
    set failed [catch {analyze_power_grid -net $net_name -vsrc $source_file -voltage_file $voltage_file} message]
    set grid_log [utl::teeStringEnd]
    if {$failed} {
        error "power_final: the IR drop of $net_name did not finish: $message"
    }
    if {![regexp {Worstcase IR drop: *([-+0-9.eE]+) V} $grid_log -> drop]
        || ![regexp {Total power *: *([-+0-9.eE]+) W} $grid_log -> grid_power]} {
        error "power_final: no IR report for $net_name"
    }
    if {[regexp -nocase {unconnected} $grid_log]} {
        error "power_final: $net_name has unconnected instances or shapes"
    }

    # The grid must carry the block's whole power, SRAM assumptions included.
    if {abs(1e3 * $grid_power - $block_mw) > 0.01 * $block_mw} {
        error "power_final: the grid of $net_name carries [format %.2f [expr {1e3 * $grid_power}]] mW, not the block's [format %.2f $block_mw] mW"
    }

    # Worst terminal, for its place only
    set worst_name ""
    set worst_drop -1.0
    set voltages [open $voltage_file]
    gets $voltages
    while {[gets $voltages line] >= 0} {
        lassign [split $line ,] name terminal layer x y terminal_voltage
        set terminal_drop [expr {abs($voltage - $terminal_voltage)}]
        if {$terminal_drop > $worst_drop} {
            set worst_drop $terminal_drop
            set worst_name "[string map {\\ {}} $name] ($x, $y)"
        }
    }
    close $voltages
    if {$worst_name eq ""} {
        error "power_final: $voltage_file holds no terminal"
    }
    dict set drops $net_name [list $drop $worst_name]
}

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

set report [open $report_dir/power.rpt w]
puts $report [format "%-28s %s" database [file normalize $::env(INPUT_DEF)]]
puts $report [format "%-28s %s" activity [file normalize $::env(ACTIVITY)]]
puts $report [format "%-28s %s" parasitics [file normalize $spef_file]]
puts $report [format "%-28s %s" corner $typical_corner]
puts $report [format "%-28s %d of %d" clock_pins_without_activity [llength $missing] $registers]
foreach class {sequential combinational clock macro pad} {
    puts $report [format "%-28s %.3f" ${class}_mw [dict get $class_mw $class]]
}
puts $report [format "%-28s %.3f" cells_mw $cells_mw]
foreach row $macro_rows {
    lassign $row name master liberty assumption
    puts $report [format "%-28s %.3f + %.1f  %s %s" sram_mw $liberty $assumption $master $name]
}
puts $report [format "%-28s %.3f" assumed_mw $assumed_mw]
set used [lsort -unique [lmap row $macro_rows {lindex $row 1}]]
foreach master [lsort [dict keys $macro_mw]] {
    if {$master ni $used} {
        puts $report [format "%-28s %s" unused_assumption $master]
    }
}
puts $report [format "%-28s %.3f" block_mw $block_mw]
dict for {net_name figures} $drops {
    lassign $figures drop worst_name
    puts $report [format "%-28s %.3f" ir_${net_name}_mv [expr {1e3 * $drop}]]
    puts $report [format "%-28s %.4f" ir_${net_name}_pct [expr {100.0 * $drop / $supply_voltage}]]
    puts $report [format "%-28s %s" ir_${net_name}_at $worst_name]
}
close $report
