# ==========================================================================
# final.tcl   Fillers, final views, extracted timing per corner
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

# --------------------------------------------------------------------------
# Fillers and views
# --------------------------------------------------------------------------

filler_placement $filler_masters
global_connect
check_placement
check_macros
check_supplies

# Views are written before extraction, which drops the router's patches.
write_db      $stage_dir/gfc.odb
write_def     $stage_dir/gfc.def
write_verilog -remove_cells [concat $tap_master $filler_masters] $stage_dir/gfc.v
write_sdc     $stage_dir/gfc.sdc

# --------------------------------------------------------------------------
# Extraction and timing
# --------------------------------------------------------------------------

# The kit's calibre rules at maximum RC for the slow corner, nominal for the
# typical one and minimum for the fast one. Only the slow and fast corners
# are timed here.
set corner_rules {
    slow        max
    typical     nom
    fast        min
}
dict for {corner model} $corner_rules {
    extract_parasitics -ext_model_file [string map [list .max. .$model.] $rc_rules]
    write_spef $stage_dir/gfc_$corner.spef
}
foreach corner $timing_corners {
    read_spef -corner $corner $stage_dir/gfc_$corner.spef
}

source $flow_dir/clock_report.tcl
source $flow_dir/stage_report.tcl
write_clock_report $stage_dir/clocks.rpt
write_stage_report $stage_dir/final.rpt final

utl::redirectFileBegin $stage_dir/timing.rpt
foreach corner $timing_corners {
    report_checks -path_delay max -group_path_count 10 -format end -scene $corner
    report_checks -path_delay min -group_path_count 10 -format end -scene $corner
}
report_checks -path_delay max -fields {slew cap fanout} -digits 3 -scene slow
report_checks -path_delay min -fields {slew cap fanout} -digits 3 -scene fast
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::redirectFileEnd
