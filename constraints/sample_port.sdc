# ==========================================================================
# sample_port.sdc West sample input and east sample output budgets
# ==========================================================================

source /opt/signoff/sdc.tcl

# Budgets count from the mean clock arrival at the registers once the tree is
# built, and from the clock edge before that.
set sample_clock [at_mean_arrival clk_smp]

# --------------------------------------------------------------------------
# West input, receive front end
# --------------------------------------------------------------------------

set_input_delay  {*}$sample_clock -max 4.4 [get_ports smp_in_*]
set_input_delay  {*}$sample_clock -min 0.0 [get_ports smp_in_*]

# --------------------------------------------------------------------------
# East output, transmit chain
# --------------------------------------------------------------------------

set_output_delay {*}$sample_clock -max 5.0 [get_ports smp_out_*]
set_output_delay {*}$sample_clock -min 0.0 [get_ports smp_out_*]
