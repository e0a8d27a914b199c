# ==========================================================================
# stage_report.tcl   Cell count, area and slack of a stage
# ==========================================================================

# Utilization counts every standard cell but taps and fillers over the core
# less the macros and their halos.
proc write_stage_report {path stage} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set cells 0
    set cell_area 0.0
    set keepout 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set width  [expr {[$master getWidth] / double($dbu)}]
        set height [expr {[$master getHeight] / double($dbu)}]
        if {[$master isBlock]} {
            set keepout [expr {$keepout + ($width + 2 * $::macro_halo) * ($height + 2 * $::macro_halo)}]
        } elseif {[$master getName] ne $::tap_master && ![$master isFiller]} {
            incr cells
            set cell_area [expr {$cell_area + $width * $height}]
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / double($dbu) / $dbu}]

    set report [open $path w]
    puts $report [format "%-28s %s"   outline          $::outline]
    puts $report [format "%-28s %s"   stage            $stage]
    puts $report [format "%-28s %d"   placed_cells     $cells]
    puts $report [format "%-28s %.0f" cell_area_um2    $cell_area]
    puts $report [format "%-28s %.1f" utilization_pct  [expr {100.0 * $cell_area / ($core_area - $keepout)}]]
    foreach corner $::timing_corners {
        puts $report [format "%-28s %.3f" setup_wns_${corner}_ns [worst_slack -max -corner $corner]]
        puts $report [format "%-28s %.3f" setup_tns_${corner}_ns [total_negative_slack -max -corner $corner]]
        puts $report [format "%-28s %.3f" hold_wns_${corner}_ns  [worst_slack -min -corner $corner]]
        puts $report [format "%-28s %.3f" hold_tns_${corner}_ns  [total_negative_slack -min -corner $corner]]
    }
    set enable [[$block findBTerm $::scan_enable_port] getNet]
    puts $report [format "%-28s %d"   scan_enable_port_loads [llength [$enable getITerms]]]
    close $report
}

# The congestion report lists each gcell edge whose routes exceed the
# capacity left after the layer adjustments.
proc write_congestion_summary {congestion_path path} {
    set edges 0
    set overflow 0
    set stream [open $congestion_path]
    foreach line [split [read $stream] "\n"] {
        if {[regexp {congestion:([0-9]+)} $line -> tracks]} {
            incr edges
            incr overflow $tracks
        }
    }
    close $stream
    set report [open $path a]
    puts $report [format "%-28s %d" overflow_edges  $edges]
    puts $report [format "%-28s %d" overflow_tracks $overflow]
    close $report
}
