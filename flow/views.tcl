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
# Pin definitions
# --------------------------------------------------------------------------

# Die area and pins only, each pin with its shapes relative to the centre of
# its first shape, as the layout's own DEF writes them.
set def_status {PLACED PLACED SUGGESTED PLACED FIRM FIXED LOCKED FIXED FIXED FIXED COVER COVER}

if {$view eq "pins"} {
    read_db $::env(INPUT_DB)
    set block [ord::get_db_block]
    set die   [$block getDieArea]
    set bterms [$block getBTerms]

    set stream [open $output w]
    puts $stream "VERSION 5.8 ;"
    puts $stream "DIVIDERCHAR \"/\" ;"
    puts $stream "BUSBITCHARS \"\[\]\" ;"
    puts $stream "DESIGN [$block getName] ;"
    puts $stream "UNITS DISTANCE MICRONS [$block getDefUnits] ;"
    puts $stream "DIEAREA ( [$die xMin] [$die yMin] ) ( [$die xMax] [$die yMax] ) ;"
    puts $stream ""
    puts $stream "PINS [llength $bterms] ;"
    foreach bterm $bterms {
        set net     [$bterm getNet]
        set special [expr {[$net isSpecial] ? " + SPECIAL" : ""}]
        puts $stream "    - [$bterm getName] + NET [$net getName]$special + DIRECTION [$bterm getIoType] + USE [$bterm getSigType]"
        foreach bpin [$bterm getBPins] {
            set boxes [$bpin getBoxes]
            set status [$bpin getPlacementStatus]
            if {![dict exists $def_status $status] || ![llength $boxes]} {
                error "pin [$bterm getName] is $status with [llength $boxes] shapes"
            }
            set first [lindex $boxes 0]
            set x [expr {([$first xMin] + [$first xMax]) / 2}]
            set y [expr {([$first yMin] + [$first yMax]) / 2}]
            puts $stream "      + PORT"
            foreach box $boxes {
                puts $stream [format "        + LAYER %s ( %d %d ) ( %d %d )" [[$box getTechLayer] getName] \
                    [expr {[$box xMin] - $x}] [expr {[$box yMin] - $y}] [expr {[$box xMax] - $x}] [expr {[$box yMax] - $y}]]
            }
            puts -nonewline $stream "        + [dict get $def_status $status] ( $x $y ) N"
        }
        puts $stream " ;"
    }
    puts $stream "END PINS"
    puts $stream ""
    puts $stream "END DESIGN"
    close $stream
    puts "wrote $output with [llength $bterms] pins"
    exit
}

# --------------------------------------------------------------------------
# Netlist with supplies
# --------------------------------------------------------------------------

# For the top level's LVS. Tap cells stay in, since they tie the wells to
# the supplies in the layout; fill cells hold no devices and are left out.
if {$view eq "supplies"} {
    read_db $::env(INPUT_DB)
    set fillers {}
    foreach instance [[ord::get_db_block] getInsts] {
        set master [$instance getMaster]
        if {[$master isFiller]} {
            lappend fillers [$master getName]
        }
    }
    set fillers [lsort -unique $fillers]
    write_verilog -include_pwr_gnd -remove_cells $fillers $output.body

    set stream [open $output w]
    puts $stream "// [file tail $output] written by flow/views.tcl from the final layout."
    puts $stream "// Every supply pin is connected. Tap cells are in, fill cells are left out:"
    puts $stream "// [join $fillers {, }]"
    set body [open $output.body]
    fcopy $body $stream
    close $body
    close $stream
    file delete $output.body
    puts "wrote $output without the fill cells [join $fillers {, }]"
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
foreach side {max min} {
    set worst [lindex [find_timing_paths -path_delay $side -sort_by_slack] 0]
    puts [format "worst %s path from %s to %s, %.3f ns" $side [get_full_name [get_property $worst startpoint]] \
        [get_full_name [get_property $worst endpoint]] [get_property $worst slack]]
}

# --------------------------------------------------------------------------
# Timing model
# --------------------------------------------------------------------------

set design [$block getName]
write_timing_model -library_name ${design}_$view -cell_name $design $output
