# ==========================================================================
# clock_parts.tcl   Parts of the mean clk_smp arrival at the registers
# ==========================================================================

# A read-only report on a final database with its extracted parasitics at
# the slow corner. From each register clock pin (flip-flops and SRAM clock
# pins) the walk goes up the clock path to the port. Each stage, from the
# input of a tree cell to the input pins that its output net drives, is
# given to the class of that cell: the root (the first cell behind the
# port), a buffer above the clock gates, a clock gate, or a buffer below a
# gate. The port's own stage, from the ideal edge at the pin to the root's
# input, is a class of its own. Each class's time is summed along every
# register's path and averaged over the registers, so the classes add up
# to the mean rising arrival, midway between early and late. The report also gives the mean number of
# cells of each class above a register.

set flow_dir [file dirname [file normalize [info script]]]
set parts_corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set timing_corners [list $parts_corner]
source $flow_dir/settings.tcl
source $flow_dir/setup.tcl
source $flow_dir/gates.tcl

proc parts_fail {message} {
    error "clock_parts: $message"
}

read_db $::env(INPUT_DB)
set ::clock_tree_built 1
# With IDEAL_PIN=1 the ports see ideal edges in place of the
# specification's driver, as the timing views count: the constraints are
# read without their set_driving_cell lines.
set sdc_path $::env(SDC)
if {[info exists ::env(IDEAL_PIN)] && $::env(IDEAL_PIN)} {
    set stream [open $sdc_path]
    set text [read $stream]
    close $stream
    set kept [lsearch -all -inline -not -regexp [split $text "\n"] {^\s*set_driving_cell\s}]
    if {[llength $kept] == [llength [split $text "\n"]]} {
        parts_fail "$sdc_path has no set_driving_cell line to leave out"
    }
    set sdc_path [file rootname $::env(REPORT)]_ideal.sdc
    set stream [open $sdc_path w]
    puts -nonewline $stream [join $kept "\n"]
    close $stream
}
read_constraints $sdc_path
set_propagated_clock [all_clocks]
set spef [file dirname [file normalize $::env(INPUT_DB)]]/gfc_$parts_corner.spef
if {![file exists $spef]} {
    parts_fail "no extracted parasitics at $spef"
}
read_spef $spef

set block [ord::get_db_block]
set clock $clock_designed_port

# Rising-edge arrival at a pin, midway between early and late, as the
# project's clock-tree report and the port budgets count it.
proc arrival {pin_name} {
    if {[info exists ::arrival_cache($pin_name)]} {
        return $::arrival_cache($pin_name)
    }
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] != 1} {
        parts_fail "pin $pin_name not found by the timer"
    }
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    set head "($::clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        parts_fail "no rising arrival of $::clock at $pin_name: [string trim $text]"
    }
    set ::arrival_cache($pin_name) [expr {($early + $late) / 2.0}]
    return $::arrival_cache($pin_name)
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The clock input of a tree cell: its one input signal pin that lies on
# the clock network (a gate's CLK).
proc clock_input {inst} {
    if {[regexp $::clock_gate_pattern [[$inst getMaster] getName]]} {
        return [$inst findITerm CLK]
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    parts_fail "[$inst getName] has no input"
}

set port [$block findBTerm $clock]
set port_net [$port getNet]
set classes {port root above gate below}
foreach class $classes {
    set time($class) 0.0
    set cells($class) 0
}

# An SRAM's unused second port has its clock pin tied off; it is no sink.
set registers 0
set tied 0
set total 0.0
foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set here [get_full_name $pin]
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match *__conb_* [[[$driver getInst] getMaster] getName]]} {
        incr tied
        continue
    }
    set reg_arrival [arrival $here]
    set total [expr {$total + $reg_arrival}]
    incr registers

    # Up the path: collect the tree cells from the register to the port.
    set path {}
    set net [$iterm getNet]
    set depth 0
    while {$net ne $port_net} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [incr depth] > 40} {
            parts_fail "the clock path of $here leaves the tree"
        }
        set inst [$driver getInst]
        set path [linsert $path 0 $inst]
        set net [[clock_input $inst] getNet]
    }

    # Down the path: each cell's stage runs from its input to the next
    # cell's input, or to the register pin.
    set gated 0
    set index 0
    set first_input [pin_name [clock_input [lindex $path 0]]]
    set time(port) [expr {$time(port) + [arrival $first_input]}]
    foreach inst $path {
        set input [pin_name [clock_input $inst]]
        if {$index + 1 < [llength $path]} {
            set next [pin_name [clock_input [lindex $path [expr {$index + 1}]]]]
        } else {
            set next $here
        }
        if {$index == 0} {
            set class root
        } elseif {[regexp $::clock_gate_pattern [[$inst getMaster] getName]]} {
            set class gate
            set gated 1
        } elseif {$gated} {
            set class below
        } else {
            set class above
        }
        set time($class) [expr {$time($class) + [arrival $next] - [arrival $input]}]
        incr cells($class)
        incr index
    }
}
if {$registers == 0} {
    parts_fail "no registers on $clock"
}

set stream [open $::env(REPORT) w]
puts $stream "# clock_parts.tcl on $::env(INPUT_DB), $parts_corner corner, $spef[expr {[info exists ::env(IDEAL_PIN)] && $::env(IDEAL_PIN) ? {, ideal edge at the pin} : {}}]"
puts $stream [format "%-8s %9s %9s" class mean_ns cells]
foreach class $classes {
    puts $stream [format "%-8s %9.3f %9.2f" $class [expr {$time($class) / $registers}] [expr {double($cells($class)) / $registers}]]
}
set sum 0.0
foreach class $classes {
    set sum [expr {$sum + $time($class)}]
}
puts $stream [format "%-8s %9.3f" sum [expr {$sum / $registers}]]
puts $stream [format "%-8s %9.3f %9d" mean [expr {$total / $registers}] $registers]
puts $stream "tied     $tied"
close $stream
if {abs($sum - $total) / $registers > 0.0005} {
    parts_fail [format "the parts add up to %.4f ns, not the mean %.4f ns" [expr {$sum / $registers}] [expr {$total / $registers}]]
}
puts "clock_parts: $registers registers, $tied tied clock pins left out"
