# ==========================================================================
# clock_report.tcl   Insertion delay and skew at the port registers
# ==========================================================================

# The port budgets count from the mean clock arrival over a clock's rising-
# edge registers, so every register on a port path must stay close to that
# mean. With macros in the block the limit is 3% of the period or 500 ps,
# whichever is larger. A scan port counts for the clock of its chain.
set port_skew_share     0.03
set port_skew_limit     0.500

set port_groups {
    smp_in      clk_smp  input   {smp_in_*}
    smp_out     clk_smp  output  {smp_out_*}
    scan_in     clk_smp  input   {scan_in*}
    scan_out    clk_smp  output  {scan_out*}
    reg_in      clk_reg  input   {reg_req reg_write reg_addr* reg_wdata*}
    reg_out     clk_reg  output  {reg_ack reg_rdata* reg_irq reg_mute}
    scan_in     clk_reg  input   {scan_in*}
    scan_out    clk_reg  output  {scan_out*}
}

# Latency of the clock's rising edge at a register clock pin, midway
# between its early and late arrival.
proc clock_latency {pin clock corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}

# Rising-edge registers of a clock, macros and clock gates left out.
proc tree_sinks {clock} {
    set pins {}
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set inst [$pin instance]
        if {[get_property $inst is_macro] || [string match *dlclkp* [get_property $inst ref_name]]} {
            continue
        }
        lappend pins $pin
    }
    return $pins
}

proc port_registers {direction patterns} {
    set ports [get_ports $patterns]
    if {$direction eq "input"} {
        set ends [get_fanout -from $ports -endpoints_only -flat]
    } else {
        set ends [get_fanin -to $ports -startpoints_only -flat]
    }
    set names {}
    foreach pin $ends {
        set inst [$pin instance]
        if {$inst ne "NULL" && [get_full_name $inst] ne ""} {
            dict set names [get_full_name $inst] 1
        }
    }
    set pins {}
    foreach name [dict keys $names] {
        set pin [get_pins -quiet "$name/CLK"]
        if {$pin ne ""} {
            lappend pins $pin
        }
    }
    return $pins
}

proc write_clock_report {path} {
    set report [open $path w]
    puts $report [format "%-8s %-6s %-8s %6s %9s %9s %9s %9s %9s %7s" \
        clock corner group count mean_ns min_ns max_ns worst_ns limit_ns result]
    set failed 0
    foreach clock {clk_smp clk_reg} {
        set period [get_property [get_clocks $clock] period]
        set limit  [expr {max($::port_skew_share * $period, $::port_skew_limit)}]
        set sinks  [tree_sinks $clock]
        foreach corner $::timing_corners {
            set latencies {}
            foreach pin $sinks {
                set latency [clock_latency $pin $clock $corner]
                if {$latency ne ""} {
                    lappend latencies $latency
                }
            }
            set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
            puts $report [format "%-8s %-6s %-8s %6d %9.3f %9.3f %9.3f %9s %9s %7s" \
                $clock $corner all [llength $latencies] $mean \
                [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] - - -]

            foreach {group group_clock direction patterns} $::port_groups {
                if {$group_clock ne $clock} {
                    continue
                }
                set values {}
                foreach pin [port_registers $direction $patterns] {
                    set latency [clock_latency $pin $clock $corner]
                    if {$latency ne ""} {
                        lappend values $latency
                    }
                }
                if {$values eq {}} {
                    puts $report [format "%-8s %-6s %-8s %6d %9s %9s %9s %9s %9.3f %7s" \
                        $clock $corner $group 0 - - - - $limit FAIL]
                    incr failed
                    continue
                }
                set low  [tcl::mathfunc::min {*}$values]
                set high [tcl::mathfunc::max {*}$values]
                set worst [expr {max($high - $mean, $mean - $low)}]
                set result [expr {$worst <= $limit ? "PASS" : "FAIL"}]
                if {$result eq "FAIL"} {
                    incr failed
                }
                puts $report [format "%-8s %-6s %-8s %6d %9.3f %9.3f %9.3f %9.3f %9.3f %7s" \
                    $clock $corner $group [llength $values] \
                    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $low $high $worst $limit $result]
            }
        }
    }
    close $report
    return $failed
}
