# ==========================================================================
# scan_port.sdc   Scan chain input and output budgets
# ==========================================================================

source /opt/signoff/sdc.tcl

# --------------------------------------------------------------------------
# Chain domains
# --------------------------------------------------------------------------

# Every chain stays inside one domain, and layout stitches chain 7 in
# clk_reg. A stitched chain is timed against the clock of the register at
# its end, so that a change of order shows here too. A port that reaches no
# register yet keeps the clock of its chain number.
set register_chain 7
set clocked_by     {}
foreach clock {clk_smp clk_reg} {
    foreach cell [all_registers -clock $clock -cells] {
        dict set clocked_by [get_full_name $cell] $clock
    }
}

proc scan_chain_clock {port pins register_chain clocked_by} {
    foreach pin $pins {
        set cell [get_full_name [$pin instance]]
        if {[dict exists $clocked_by $cell]} {
            return [dict get $clocked_by $cell]
        }
    }
    regexp {\[([0-9]+)\]} [get_full_name $port] -> index
    return [expr {$index == $register_chain ? "clk_reg" : "clk_smp"}]
}

set chain_inputs  {}
set chain_outputs {}
foreach port [get_ports scan_in*] {
    set ends [get_fanout -from $port -endpoints_only -flat]
    dict lappend chain_inputs [scan_chain_clock $port $ends $register_chain $clocked_by] $port
}
foreach port [get_ports scan_out*] {
    set starts [get_fanin -to $port -startpoints_only -flat]
    dict lappend chain_outputs [scan_chain_clock $port $starts $register_chain $clocked_by] $port
}

# --------------------------------------------------------------------------
# Budgets
# --------------------------------------------------------------------------

# The tester takes a quarter of the clock period at each side: 10 ns of the
# 40 ns shift clock.
foreach clock {clk_smp clk_reg} {
    set outside [at_mean_arrival $clock]
    set budget  [expr {0.25 * [get_property [get_clocks $clock] period]}]
    if {[dict exists $chain_inputs $clock]} {
        set_input_delay  {*}$outside -max $budget [dict get $chain_inputs $clock]
        set_input_delay  {*}$outside -min 0.0     [dict get $chain_inputs $clock]
    }
    if {[dict exists $chain_outputs $clock]} {
        set_output_delay {*}$outside -max $budget [dict get $chain_outputs $clock]
        set_output_delay {*}$outside -min 0.0     [dict get $chain_outputs $clock]
    }
}
