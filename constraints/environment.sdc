# ==========================================================================
# environment.sdc Port drivers and loads, derates, transition limit
# ==========================================================================

# --------------------------------------------------------------------------
# Drivers
# --------------------------------------------------------------------------

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]

# --------------------------------------------------------------------------
# Loads
# --------------------------------------------------------------------------

set_load 0.020 [get_ports smp_out_*]
set_load 0.010 [get_ports {reg_ack reg_rdata* reg_irq reg_mute}]
set_load 0.010 [get_ports scan_out*]

# --------------------------------------------------------------------------
# On-chip variation
# --------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# --------------------------------------------------------------------------
# SRAM macros
# --------------------------------------------------------------------------

# The macros have a typical view only, so their delays and checks carry twice
# the derate of the cells. The pattern takes whichever SRAM masters the
# release loads.
set sram_cells [get_lib_cells */sky130_sram_*]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells
set_timing_derate -early 1.10 -cell_check $sram_cells
set_timing_derate -late  1.10 -cell_check $sram_cells

# The macro address and mask pins carry a 0.04 ns limit, the last point of
# their slew tables, which no cell meets. They are meant to stay within
# 0.5 ns, the macro library's limit on its other pins. A design-wide 0.5 ns
# buffered a third of the nets, and the timers take a limit only on the
# design, a port or a clock, not on a pin. So the layout flow repairs these
# pins to 0.5 ns in its run-time copy of the macro library, sign-off holds
# them to the 1.5 ns below ([[timing.macro_pin]]), and make check-macro-slew
# holds them to 0.5 ns at every corner of the final layout.
set_max_transition 1.5 [current_design]
