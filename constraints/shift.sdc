# ==========================================================================
# shift.sdc       Scan shift clocks and test pins
# ==========================================================================

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------

# The tester shifts both domains at 25 MHz.
create_clock -name clk_smp -period 40.000 [get_ports clk_smp]
create_clock -name clk_reg -period 40.000 [get_ports clk_reg]

# --------------------------------------------------------------------------
# Test pins
# --------------------------------------------------------------------------

# Shift mode holds scan_en high, so every scan flop loads its chain neighbour
# and every clock gate is open, and test_mode high, so both resets come
# straight from their pins.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
