# ==========================================================================
# setup.tcl   Libraries, LEF views and parasitics of the kit
# ==========================================================================

set platform_dir        $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib_dir        $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_dir            $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set rc_rules            $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
set views_dir           $::env(VIEWS_DIR)
set sram_masters        [list $capture_master $history_master]

file mkdir $views_dir

# Each session writes its own copy and renames it, so that sessions of one
# outline that start together never read a half-written view.
proc write_view {path text} {
    set stream [open $path.[pid] w]
    puts -nonewline $stream $text
    close $stream
    file rename -force $path.[pid] $path
}

# --------------------------------------------------------------------------
# Run-time SRAM views
# --------------------------------------------------------------------------

# The SRAM LEFs carry no antenna data, so nets into them could break the
# antenna rule unseen. Each input pin gets a gate area in a copy.
foreach master $sram_masters {
    set stream [open $sram_dir/lef/$master.lef]
    set text [read $stream]
    close $stream
    regsub -all {(\n\s*DIRECTION INPUT ;)} $text "\\1\n      ANTENNAGATEAREA 0.06 ;" text
    write_view $views_dir/$master.lef $text
}

# The SRAMs' 0.04 ns slew limit on address and mask pins is met by no cell
# and would stop repair. The copy holds those pins to 0.5 ns, the library's
# limit on its other pins, so that the flow repairs them to it; sign-off
# holds them to the SDC's 1.5 ns, and make check-macro-slew to 0.5 ns
# (constraints/environment.sdc).
foreach master $sram_masters {
    set stream [open $sram_dir/lib/${master}_TT_1p8V_25C.lib]
    set text [read $stream]
    close $stream
    regsub -all {(\n\s*max_transition\s*:\s*)0\.04(\s*;)} $text {\10.5\2} text
    write_view $views_dir/${master}_TT_1p8V_25C.lib $text
}

# --------------------------------------------------------------------------
# LEF
# --------------------------------------------------------------------------

read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
foreach master $sram_masters {
    read_lef $views_dir/$master.lef
}

if {[info exists lef_only] && $lef_only} {
    return
}

# --------------------------------------------------------------------------
# Liberty
# --------------------------------------------------------------------------

# A stage that repairs hold sets timing_corners to {slow fast} before it
# sources this file; the others time the slow corner alone. The SRAMs have a
# typical view only, which serves at both corners.
set corner_libs {
    slow    sky130_fd_sc_hd__ss_100C_1v60.lib
    typical sky130_fd_sc_hd__tt_025C_1v80.lib
    fast    sky130_fd_sc_hd__ff_n40C_1v95.lib
}
if {![info exists timing_corners]} {
    set timing_corners {slow}
}

if {[llength $timing_corners] > 1} {
    define_corners {*}$timing_corners
    foreach corner $timing_corners {
        read_liberty -corner $corner $cell_lib_dir/[dict get $corner_libs $corner]
        foreach master $sram_masters {
            read_liberty -corner $corner $views_dir/${master}_TT_1p8V_25C.lib
        }
    }
} else {
    read_liberty $cell_lib_dir/[dict get $corner_libs $timing_corners]
    foreach master $sram_masters {
        read_liberty $views_dir/${master}_TT_1p8V_25C.lib
    }
}
foreach pattern $dont_use_cells {
    set_dont_use [get_lib_cells */$pattern]
}

# --------------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------------

# The kit's calibre rules at maximum RC. The spef_extractor rules give
# about half the capacitance.
set_extraction_rules_file $rc_rules
