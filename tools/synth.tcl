# ==========================================================================
# synth.tcl       Synthesis of the block to sky130hd cells
# ==========================================================================

# Words from the make include, as name and value pairs: out, top, lanes,
# threads, resets, sdc, cell_lib, macro_libs, tech_lef, includes, files.
set words   [dict create {*}$argv]
set out_dir [dict get $words out]

# --------------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------------

set_thread_count [dict get $words threads]

# The first library sets the units, so the macros come last.
read_liberty [dict get $words cell_lib]
read_liberty {*}[dict get $words macro_libs]
read_lef -tech [dict get $words tech_lef]

# --------------------------------------------------------------------------
# Cells
# --------------------------------------------------------------------------

# Probe cells carry metal on every layer, and the low-power cells belong to
# power domains that the block does not have.
set_dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}

# Scan flops are swapped in after the floorplan. The enable flops are left
# out because their scan twin costs twice the setup of a mux in front of a
# plain flop, and flops with two outputs to keep the swap to three pairs.
set_dont_use {sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*}
set_dont_use {sky130_fd_sc_hd__dfxbp_* sky130_fd_sc_hd__dfrbp_* sky130_fd_sc_hd__dfsbp_* sky130_fd_sc_hd__dfbb*}

# The design holds no latches, and every clock gate needs a test enable.
set_dont_use {sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr* sky130_fd_sc_hd__dlclkp_*}

# Delay cells stay for hold repair in layout.
set_dont_use {sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal* sky130_fd_sc_hd__clkdlybuf*}

# --------------------------------------------------------------------------
# Design
# --------------------------------------------------------------------------

set sources {}
foreach folder [dict get $words includes] {
    lappend sources -include $folder
}
read_rtl -top [dict get $words top] -parameter LANES=[dict get $words lanes] {*}$sources {*}[dict get $words files]
set_reset_inputs [dict get $words resets]

# Registers keep their names, places and polarity, so that equivalence and
# sign-off pair them one to one with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------

read_sdc -read_dir /opt/signoff [dict get $words sdc]

# Paths between registers get 10% more than the SDC's derate. The first
# placement found paths to the estimator and the output stage up to 1.6 ns
# longer than the estimate; with this margin the worst came to 0.42 ns, for
# 0.5% more cell area.
set_layout_estimate -figures {derate 0.10}

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------

# No clock gates are inferred. The RTL places its own, each with a test
# enable, because inferred gates found only 24 bits to gate under the kept
# register names and left their test enables open.
synthesize -stages $out_dir/stages

# --------------------------------------------------------------------------
# Results
# --------------------------------------------------------------------------

write_netlist -flat $out_dir/[dict get $words top].v
write_register_record        $out_dir/registers.tsv
report_results             > $out_dir/results.txt
report_cell_usage          > $out_dir/cells.txt
report_estimate            > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
