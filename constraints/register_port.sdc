# ==========================================================================
# register_port.sdc Register port, interrupt and mute budgets
# ==========================================================================

source /opt/signoff/sdc.tcl

# Budgets count from the mean clock arrival at the registers once the tree is
# built, and from the clock edge before that.
set register_clock [at_mean_arrival clk_reg]

# --------------------------------------------------------------------------
# Requests
# --------------------------------------------------------------------------

set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay  {*}$register_clock -max 10.0 $register_inputs
set_input_delay  {*}$register_clock -min  0.0 $register_inputs

# --------------------------------------------------------------------------
# Responses and status
# --------------------------------------------------------------------------

set register_outputs [get_ports {reg_ack reg_rdata* reg_irq reg_mute}]
set_output_delay {*}$register_clock -max 10.0 $register_outputs
set_output_delay {*}$register_clock -min  0.0 $register_outputs
