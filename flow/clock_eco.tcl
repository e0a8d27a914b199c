# ==========================================================================
# clock_eco.tcl   clk_smp tree balancing on the routed layout
# ==========================================================================

set flow_dir [file dirname [file normalize [info script]]]
set timing_corners {slow typical fast}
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

set block [ord::get_db_block]
set original_masters [dict create]
foreach inst [$block getInsts] {
    dict set original_masters [$inst getName] [[$inst getMaster] getName]
}
lassign [split $signal_layers -] bottom_layer top_layer

proc extract_layout {stage_dir} {
    foreach {corner model} {slow max typical nom fast min} {
        extract_parasitics -ext_model_file [string map [list .max. .$model.] $::rc_rules]
        write_spef $stage_dir/routed_$corner.spef
    }
    foreach corner $::timing_corners {
        read_spef -corner $corner $stage_dir/routed_$corner.spef
    }
}

proc layout_state {} {
    set state [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName] \
            [$inst getPlacementStatus]]
    }
    return $state
}

# Only the cells added or changed since the start state move: every other
# cell is locked while the placement is made legal. The antenna diodes of
# the routed layout may abut tie cells, so the padding holds for this
# legalization alone. Then every net of a cell that was added, resized or
# moved is routed again. The nets are returned.
proc legalize_and_route {start_state} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start_state $name] && [$inst getPlacementStatus] eq "PLACED" &&
            [[$inst getMaster] getName] eq [lindex [dict get $start_state $name] 2]} {
            $inst setPlacementStatus LOCKED
        }
    }
    set_placement_padding -masters $::padded_masters -left 1 -right 1
    detailed_placement
    set_placement_padding -masters $::padded_masters -left 0 -right 0
    dict for {name state} $start_state {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [lindex $state 3] eq "PLACED"} {
            $inst setPlacementStatus PLACED
        }
    }
    check_placement

    set nets {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start_state $name]} {
            lassign [dict get $start_state $name] x y master
            if {[list {*}[$inst getLocation] [[$inst getMaster] getName]] eq [list $x $y $master]} {
                continue
            }
        }
        lappend ::moved $name
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend nets $net
            }
        }
    }
    set nets [lsort -unique $nets]
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route \
        -bottom_routing_layer $::bottom_layer \
        -top_routing_layer    $::top_layer \
        -output_drc           $::stage_dir/drc.rpt \
        -verbose              1
    return $nets
}

# --------------------------------------------------------------------------
# Passes
# --------------------------------------------------------------------------

# The placement and global-route estimates read the datapath gate's
# registers up to 0.06 ns later than the extracted wires do, so the tree is
# balanced on the routed wires. A changed cell may move and take new
# wires, so each pass extracts the layout again and measures it. The first
# passes put delay buffers in front of early branches, every pass resizes
# tree cells, and the stage ends at the first pass that meets the skew or
# after the last.
source $flow_dir/clock_sizing.tcl

set resized_cells {}
set inserted_cells {}
set moved {}
set touched_nets {}
set pass_skews {}
for {set pass 1} {1} {incr pass} {
    extract_layout $stage_dir
    set skew [sizing_skew]
    lappend pass_skews $skew
    puts [format "clock eco: pass %d, extracted skew %.3f ns" $pass $skew]
    if {$skew <= $clock_eco_skew || $pass > $clock_eco_passes} {
        break
    }

    set start_state [layout_state]
    global_route -start_incremental
    set pass_inserted {}
    if {$pass <= $clock_delay_passes} {
        set pass_inserted [delay_sweep]
    }
    lappend inserted_cells {*}$pass_inserted
    lappend resized_cells {*}$pass_inserted {*}[sizing_rounds]
    lappend touched_nets {*}[legalize_and_route $start_state]
}

# --------------------------------------------------------------------------
# Hold
# --------------------------------------------------------------------------

# The later branches take hold margin from the paths into them, so hold is
# repaired once more on the extracted layout.
set hold_before [worst_slack -min -corner fast]
set start_state [layout_state]
global_route -start_incremental
repair_timing -hold -hold_margin $clock_eco_hold_margin -skip_pin_swap -skip_gate_cloning
lappend touched_nets {*}[legalize_and_route $start_state]
extract_layout $stage_dir
set hold_after [worst_slack -min -corner fast]
set hold_cells 0
foreach inst [$block getInsts] {
    if {![dict exists $start_state [$inst getName]]} {
        incr hold_cells
    }
}
puts [format "clock eco: hold at fast %.3f -> %.3f ns, %d cells added" $hold_before $hold_after $hold_cells]

set resized_cells [lsort -unique $resized_cells]
set moved [lsort -unique $moved]
set touched_nets [lsort -unique $touched_nets]

set antenna_violations [check_antennas -report_file $stage_dir/antenna.rpt]
check_placement
check_macros
check_supplies

set drc_violations 0
if {[file exists $stage_dir/drc.rpt]} {
    set stream [open $stage_dir/drc.rpt]
    set drc_violations [regexp -all -line {^violation type:} [read $stream]]
    close $stream
}

# --------------------------------------------------------------------------
# Results
# --------------------------------------------------------------------------

set stream [open $stage_dir/resized.tsv w]
puts $stream "# Generated by flow/clock_eco.tcl: clk_smp tree cells resized or inserted on the routed layout"
puts $stream "instance\tfrom\tto"
set changed_cells {}
foreach name $resized_cells {
    set from -
    if {[dict exists $original_masters $name]} {
        set from [dict get $original_masters $name]
    }
    set to [[[$block findInst $name] getMaster] getName]
    if {$from ne $to} {
        puts $stream "$name\t$from\t$to"
        lappend changed_cells $name
    }
}
close $stream

set report [open $stage_dir/clock_eco.rpt w]
puts $report [format "%-28s %s"   outline               $outline]
puts $report [format "%-28s %s"   skew_by_pass_ns       [join [lmap value $pass_skews {format %.3f $value}] {, }]]
puts $report [format "%-28s %d"   passes                [expr {[llength $pass_skews] - 1}]]
puts $report [format "%-28s %d"   delay_cells_inserted  [llength [lsort -unique $inserted_cells]]]
puts $report [format "%-28s %d"   tree_cells_resized    [expr {[llength $changed_cells] - [llength [lsort -unique $inserted_cells]]}]]
puts $report [format "%-28s %.3f" hold_fast_before_ns   $hold_before]
puts $report [format "%-28s %.3f" hold_fast_after_ns    $hold_after]
puts $report [format "%-28s %d"   hold_cells_added      $hold_cells]
puts $report [format "%-28s %d"   cells_moved           [llength $moved]]
puts $report [format "%-28s %d"   nets_rerouted         [llength $touched_nets]]
puts $report [format "%-28s %d"   drc_violations        $drc_violations]
puts $report [format "%-28s %d"   antenna_violations    $antenna_violations]
close $report

write_db  $stage_dir/gfc.odb
write_def $stage_dir/gfc.def
