# ==========================================================================
# clocks.sdc      Clock uncertainty of both domains
# ==========================================================================

# --------------------------------------------------------------------------
# Sample clock
# --------------------------------------------------------------------------

set_clock_uncertainty -setup 0.330 [get_clocks clk_smp]
set_clock_uncertainty -hold  0.050 [get_clocks clk_smp]

# --------------------------------------------------------------------------
# Register clock
# --------------------------------------------------------------------------

set_clock_uncertainty -setup 0.600 [get_clocks clk_reg]
set_clock_uncertainty -hold  0.050 [get_clocks clk_reg]
