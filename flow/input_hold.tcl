# ==========================================================================
# input_hold.tcl   Hold margin at the sample inputs
# ==========================================================================

# The timing views leave out the driver outside the block, so the sample
# inputs' hold must not rest on its delay. Repair sees their minimum input
# delay lowered by this margin and places hold buffers at the input
# registers, which the 4.4 ns input budget leaves room for.
set input_hold_margin 0.150

set_input_delay {*}[at_mean_arrival clk_smp] -min [expr {-$input_hold_margin}] [get_ports smp_in_*]
