# ==========================================================================
# views.tcl   Abstract and timing views of the final layout
# ==========================================================================

set view   $::env(VIEW)
set output $::env(OUTPUT)
file mkdir [file dirname $output]

# --------------------------------------------------------------------------
# Abstract
# --------------------------------------------------------------------------

# Shapes within 2 um of the die edge stay in detail, so that the level above
# reaches every pin stub between the edge and the core. Every layer in use is
# closed over the rest of the die, the SRAMs and the routed core with it.
set edge_detail 2.0

if {$view eq "abstract"} {
    read_db $::env(INPUT_DB)
    write_abstract_lef -edge_detail $edge_detail $output
    exit
}

# --------------------------------------------------------------------------
# Layout and libraries of one corner
# --------------------------------------------------------------------------

read_db $::env(INPUT_DB)
set block [ord::get_db_block]

# A session holds one corner only. With several loaded, every view takes the
# slow corner's clock-to-output and hides hold misses at the level above.
# The SRAMs have a typical view only, and the constraints derate it.
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib

set macro_masters {}
foreach instance [$block getInsts] {
    if {[[$instance getMaster] isBlock]} {
        lappend macro_masters [[$instance getMaster] getName]
    }
}

read_liberty $cell_lib_dir/sky130_fd_sc_hd__$view.lib
foreach master [lsort -unique $macro_masters] {
    read_liberty $sram_lib_dir/${master}_TT_1p8V_25C.lib
}

# --------------------------------------------------------------------------
# Parasitics and constraints
# --------------------------------------------------------------------------

read_spef $::env(SPEF)

# The constraints are the functional mode's without port drivers. A driving
# cell would add its delay to every arc of the model, and the level above
# adds its own.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# --------------------------------------------------------------------------
# Timing model
# --------------------------------------------------------------------------

set design [$block getName]
write_timing_model -library_name ${design}_$view -cell_name $design $output
