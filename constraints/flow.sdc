# ==========================================================================
# flow.sdc        Constraints for synthesis, placement and routing
# ==========================================================================

# Synthesis and placement see ideal clocks. The layout flow sets this after
# clock tree synthesis and reads the file again, so that the port budgets
# then count from the mean clock arrival.
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

set here [file dirname [file normalize [info script]]]

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------

source $here/func.sdc
source $here/clocks.sdc

# Layout times scan shift together with the functional paths, so that the
# chain links get hold repair and the enable tree gets buffered.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# --------------------------------------------------------------------------
# Environment and budgets
# --------------------------------------------------------------------------

source $here/environment.sdc
source $here/sample_port.sdc
source $here/register_port.sdc
source $here/scan_port.sdc
source $here/crossings.sdc

# --------------------------------------------------------------------------
# Test pins
# --------------------------------------------------------------------------

# The test pins are static while the clocks run, and sign-off holds them by
# case analysis. Layout times scan_en against the sample clock with the scan
# port budget, so that every scan flop's enable is constrained and its tree is
# built, and bounds its paths into the register clock. test_mode only selects
# the reset source, so its paths are bounded like the resets'.
set scan_enable_clock  [at_mean_arrival clk_smp]
set scan_enable_budget [expr {0.25 * [get_property [get_clocks clk_smp] period]}]
set_input_delay {*}$scan_enable_clock -max $scan_enable_budget [get_ports scan_en]
set_input_delay {*}$scan_enable_clock -min 0.0                 [get_ports scan_en]
set_max_delay 10.0 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks clk_reg]
set_false_path -hold -from [get_ports scan_en] -to [get_clocks clk_reg]
set_max_delay 10.0 -ignore_clock_latency -from [get_ports test_mode]
set_false_path -hold -from [get_ports test_mode]
