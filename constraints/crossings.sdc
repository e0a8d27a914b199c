# ==========================================================================
# crossings.sdc   Bounds between clk_smp and clk_reg, and on resets
# ==========================================================================

# Every crossing settles within one sample clock period, so it is seen by the
# first synchronizer stage, or is stable before the synchronized control that
# qualifies it, on either clock.
set crossing_delay 10.0

proc crossing_objects {query pattern} {
    set found [$query -quiet $pattern]
    if {![llength $found]} {
        error "crossings.sdc: nothing matches $pattern"
    }
    return $found
}

# --------------------------------------------------------------------------
# Synchronizers
# --------------------------------------------------------------------------

set first_stages [crossing_objects get_pins {u_bridge.u_*_sync.first_stage*/D}]

# Request into clk_smp and acknowledge, interrupt and mute into clk_reg all
# land on the first stage of a two-flop synchronizer, so only a bound applies.
set_max_delay $crossing_delay -ignore_clock_latency -from [get_clocks clk_reg] -to $first_stages
set_max_delay $crossing_delay -ignore_clock_latency -from [get_clocks clk_smp] -to $first_stages
set_false_path -hold -from [get_clocks clk_reg] -to $first_stages
set_false_path -hold -from [get_clocks clk_smp] -to $first_stages

# --------------------------------------------------------------------------
# Held transfer data
# --------------------------------------------------------------------------

set request_data  [crossing_objects get_cells {u_bridge.transfer_write* u_bridge.transfer_address* u_bridge.transfer_data*}]
set response_data [crossing_objects get_cells {u_bridge.read_hold*}]

# Address, write data and write flag are loaded before the request rises and
# stay until the synchronized acknowledge falls, and read data is loaded
# before the acknowledge rises. The synchronized controls qualify every load,
# so only a bound applies.
set_max_delay $crossing_delay -ignore_clock_latency -from $request_data  -to [get_clocks clk_smp]
set_max_delay $crossing_delay -ignore_clock_latency -from $response_data -to [get_clocks clk_reg]
set_false_path -hold -from $request_data  -to [get_clocks clk_smp]
set_false_path -hold -from $response_data -to [get_clocks clk_reg]

# --------------------------------------------------------------------------
# Resets
# --------------------------------------------------------------------------

# Both resets assert at any time and release through their synchronizers, or
# in test mode straight from the pins, so only a bound applies.
set_max_delay $crossing_delay -ignore_clock_latency -from [get_ports {rst_smp_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_smp_n rst_reg_n}]
