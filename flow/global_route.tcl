# ==========================================================================
# global_route.tcl   Global routes, timing repair on them, antennas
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
source $flow_dir/input_hold.tcl
set_propagated_clock [all_clocks]

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers share} $layer_adjustments {
    set_global_routing_layer_adjustment $layers $share
}

# The SRAMs' signal pins need more room on met1 and met2 for detailed
# routing than the logic does, so the region of each macro's pins, widened
# by the halo, keeps a larger reserve on those layers.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set pin_regions {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin_box {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        set box [$iterm getBBox]
        if {$pin_box eq {}} {
            set pin_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } else {
            lassign $pin_box x0 y0 x1 y1
            set pin_box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
        }
    }
    if {$pin_box eq {}} {
        error "[$inst getName] has no signal pins"
    }
    lassign $pin_box x0 y0 x1 y1
    set halo [expr {round($macro_halo * $dbu)}]
    lappend pin_regions [list \
        [expr {max([$die xMin], $x0 - $halo) / double($dbu)}] [expr {max([$die yMin], $y0 - $halo) / double($dbu)}] \
        [expr {min([$die xMax], $x1 + $halo) / double($dbu)}] [expr {min([$die yMax], $y1 + $halo) / double($dbu)}]]
}

# Release 2.0: the router cuts a gcell once for each region that reaches
# into it, and a gcell that a region covers in part loses about as much as
# a whole one. Where the two capture SRAMs' regions met in the middle of the
# macro channel, that gcell column kept 2 met1 tracks of the channel's 8,
# and the gcell row in which the band starts, with the read-data registers
# in it, kept 5 of the band's 11; both overflowed (R23). Regions of one
# height less than a halo apart are therefore joined, and each region's top
# edge moves down to the gcell grid line below it, off the band.
if {$outline eq "2k"} {
    set joined {}
    foreach region [lsort -real -index 0 $pin_regions] {
        lassign [lindex $joined end] x0 y0 x1 y1
        lassign $region next_x0 next_y0 next_x1 next_y1
        if {$joined ne {} && $next_x0 - $x1 < $macro_halo && $next_y0 == $y0 && $next_y1 == $y1} {
            lset joined end [list $x0 $y0 [expr {max($x1, $next_x1)}] $y1]
        } else {
            lappend joined $region
        }
    }

    # The router's gcells are 15 met2 pitches square from the die origin;
    # the grid is checked after the first route.
    set gcell [expr {15 * [[[[ord::get_db] getTech] findRoutingLayer 3] getPitch]}]
    set pin_regions {}
    foreach region $joined {
        lassign $region x0 y0 x1 y1
        set top [expr {round($y1 * $dbu) / $gcell * $gcell / double($dbu)}]
        lappend pin_regions [list $x0 $y0 $x1 $top]
    }
}
foreach region $pin_regions {
    foreach {layer share} $pin_region_adjustments {
        set_global_routing_region_adjustment $region -layer $layer -adjustment $share
    }
}
set_placement_padding -masters $padded_masters -left 1 -right 1

# --------------------------------------------------------------------------
# Routes and repair
# --------------------------------------------------------------------------

global_route -congestion_report_file $stage_dir/congestion_first.rpt
estimate_parasitics -global_routing

if {$outline eq "2k"} {
    set grid_x [[$block getGCellGrid] getGridX]
    if {[lindex $grid_x 0] != 0 || [lindex $grid_x 1] - [lindex $grid_x 0] != $gcell} {
        error "the router's gcells start at [lindex $grid_x 0] and step [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}], not at 0 and $gcell: the pin regions are off its grid"
    }
}

# Repair moves and adds cells, so their routes are redone in one go.
global_route -start_incremental

# Release 2.0 balances the clk_smp branches on the global routes, ahead of
# the repair, which then mends hold around the delays.
if {$clock_balance_window ne {}} {
    source $flow_dir/clock_balance.tcl
}

# Extraction of the routed wires read up to 16% more slew at the slow corner
# than these estimates (the transmit history's data pins at 1.74 ns against
# the 1.5 ns limit), so repair keeps a margin.
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -hold -setup_margin $repair_setup_margin -hold_margin $hold_margin {*}$repair_timing_options
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/congestion_repair.rpt

# The incremental route keeps the first route's congestion markers in its
# report, so the routes are made once more afresh, and that report counts.
# The router writes no report where no edge is over, so an empty one
# stands for that.
file delete -force $stage_dir/congestion_final.rpt
global_route -congestion_report_file $stage_dir/congestion_final.rpt
if {![file exists $stage_dir/congestion_final.rpt]} {
    close [open $stage_dir/congestion_final.rpt w]
}

# --------------------------------------------------------------------------
# Antennas
# --------------------------------------------------------------------------

# The SRAM LEF copies carry gate areas, so nets into the macros count too.
repair_antennas $diode_master -iterations $antenna_iterations -ratio_margin $antenna_margin
check_antennas -report_file $stage_dir/antenna.rpt
check_placement
check_macros
check_supplies

# --------------------------------------------------------------------------
# Results
# --------------------------------------------------------------------------

estimate_parasitics -global_routing

source $flow_dir/clock_report.tcl
source $flow_dir/stage_report.tcl
write_clock_report $stage_dir/clocks.rpt
write_stage_report $stage_dir/grt.rpt grt
write_congestion_summary $stage_dir/congestion_final.rpt $stage_dir/grt.rpt

utl::redirectFileBegin $stage_dir/timing.rpt
report_checks -path_delay max -group_path_count 10 -format end -scene slow
report_checks -path_delay min -group_path_count 10 -format end -scene fast
report_checks -path_delay max -fields {slew cap fanout} -digits 3 -scene slow
report_checks -path_delay min -fields {slew cap fanout} -digits 3 -scene fast
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::redirectFileEnd

write_guides $stage_dir/gfc.guide
write_db  $stage_dir/gfc.odb
write_def $stage_dir/gfc.def
