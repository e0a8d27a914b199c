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
# case analysis. Layout bounds their trees to a sample clock period instead of
# a budget, and does not repair their hold.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {scan_en test_mode}]
set_false_path -hold -from [get_ports {scan_en test_mode}]
