# ==========================================================================
# macro_slew.tcl   SRAM address and mask pin slew at one corner
# ==========================================================================

# The timers take no maximum transition on a pin, so this report holds the
# SRAM address and mask pins to their 0.5 ns (constraints/environment.sdc).
# It reads the final database with the corner's extracted wires and fails
# unless every such pin is found, timed and within the limit.

set flow_dir [file dirname [file normalize [info script]]]
set corner $::env(CORNER)
set timing_corners [list $corner]
source $flow_dir/settings.tcl
source $flow_dir/setup.tcl
source $flow_dir/gates.tcl

proc slew_fail {message} {
    error "macro_slew: $message"
}

read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set spef [file dirname [file normalize $::env(INPUT_DB)]]/gfc_$corner.spef
if {![file exists $spef]} {
    slew_fail "no extracted parasitics at $spef"
}
read_spef $spef

# Address and mask pins of every SRAM
set limit $::env(LIMIT)
set macros [get_cells -filter "ref_name =~ sky130_sram_*" *]
if {[llength $macros] == 0} {
    slew_fail "no SRAM instance"
}

set checked 0
set over 0
set worst 0.0
set worst_pin -
set lines {}
foreach pin [get_pins -of_objects $macros] {
    set port [get_property $pin lib_pin_name]
    if {![string match addr* $port] && ![string match wmask0* $port]} {
        continue
    }
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
        slew_fail "no slew at [get_full_name $pin]"
    }
    incr checked
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
    if {$slew > $limit} {
        incr over
        lappend lines [format "over   %-10s %.3f  %s" $corner $slew [get_full_name $pin]]
    }
}
if {$checked == 0} {
    slew_fail "no address or mask pin on [llength $macros] SRAMs"
}

set report [open $::env(REPORT) w]
puts $report [format "%-12s %s"   corner      $corner]
puts $report [format "%-12s %d"   macros      [llength $macros]]
puts $report [format "%-12s %d"   pins        $checked]
puts $report [format "%-12s %.3f" limit_ns    $limit]
puts $report [format "%-12s %.3f" worst_ns    $worst]
puts $report [format "%-12s %s"   worst_pin   $worst_pin]
puts $report [format "%-12s %d"   over_limit  $over]
foreach line $lines {
    puts $report $line
}
close $report

if {$over > 0} {
    slew_fail "$over of $checked pins over $limit ns at $corner, worst [format %.3f $worst] ns at $worst_pin"
}
