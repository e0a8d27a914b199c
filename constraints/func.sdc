# ==========================================================================
# func.sdc        Functional mode clocks and test pins
# ==========================================================================

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------

create_clock -name clk_smp -period 11.022 [get_ports clk_smp]
create_clock -name clk_reg -period 20.000 [get_ports clk_reg]

# --------------------------------------------------------------------------
# Test pins
# --------------------------------------------------------------------------

# Scan shift and the reset bypass are off in functional operation, so the scan
# muxes select functional data and the reset synchronizers drive every reset.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
