# ==========================================================================
# handoff_timing.tcl   Delivered netlist timed at one corner and mode
# ==========================================================================

# CONSTRAINTS=project reads the joined sign-off constraints of the mode as
# the layout flow does after the clock tree. CONSTRAINTS=handoff reads a
# delivered SDC alone, which must hold plain SDC commands only. FIGURES
# gets the worst slacks and each port's slack, and ends with a line "end".

set constraints $::env(CONSTRAINTS)
set sdc_path    $::env(SDC)

if {$constraints ni {project handoff}} {
    error "CONSTRAINTS must be project or handoff, not '$constraints'"
}

# --------------------------------------------------------------------------
# Plain SDC
# --------------------------------------------------------------------------

# Every command of a delivered file must be one of these, with only object
# queries inside brackets, and no variable, loop, procedure or second
# command on a line. A file that breaks this stops the session before any
# library is read.
set plain_commands {
    current_design create_clock create_generated_clock set_clock_uncertainty
    set_clock_latency set_clock_transition set_propagated_clock set_clock_groups
    set_case_analysis set_input_delay set_output_delay set_driving_cell set_load
    set_input_transition set_timing_derate set_max_transition set_max_capacitance
    set_max_fanout set_max_delay set_min_delay set_false_path set_multicycle_path
    set_disable_timing
}
set query_commands {
    get_ports get_pins get_cells get_nets get_clocks get_lib_cells list
    all_inputs all_outputs all_clocks current_design
}

proc plain_problems {path} {
    global plain_commands query_commands
    set stream [open $path]
    set text [read $stream]
    close $stream

    set problems {}
    set command ""
    set number 0
    set start 0
    foreach line [split $text "\n"] {
        incr number
        if {$command eq "" && [regexp {^\s*(#.*)?$} $line]} {
            continue
        }
        if {$command eq ""} {
            set start $number
        }
        append command $line "\n"
        if {![info complete $command] || [regexp {\\$} $line]} {
            continue
        }

        # Braced names may hold $, [ and ], so the checks below look at
        # what stands outside braces.
        set bare $command
        while {[regsub -all {\{[^{}]*\}} $bare {} bare]} {}
        regexp {^\s*(\S+)} $bare -> word
        if {$word ni $plain_commands} {
            lappend problems "line $start: $word is no plain SDC command"
        }
        foreach {-> query} [regexp -all -inline {\[\s*([^\s\]]+)} $bare] {
            if {$query ni $query_commands} {
                lappend problems "line $start: \[$query\] is no object query"
            }
        }
        if {[string first "\$" $bare] >= 0 || [string first ";" $bare] >= 0} {
            lappend problems "line $start: a variable or a second command"
        }
        set command ""
    }
    if {$command ne ""} {
        lappend problems "line $start: command does not end"
    }
    return $problems
}

if {$constraints eq "handoff"} {
    set problems [plain_problems $sdc_path]
    if {[llength $problems]} {
        puts "$sdc_path is not plain SDC:"
        foreach problem $problems {
            puts "  $problem"
        }
        exit 1
    }
}

# --------------------------------------------------------------------------
# Netlist, libraries and parasitics
# --------------------------------------------------------------------------

foreach liberty $::env(LIBERTY) {
    read_liberty $liberty
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_spef $::env(SPEF)

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------

# A delivered file is read with nothing else loaded, and every warning it
# raises, a name that matches nothing above all, fails the session.
if {$constraints eq "project"} {
    set ::clock_tree_built 1
    read_sdc $sdc_path
    set_propagated_clock [all_clocks]
} else {
    sta::redirect_string_begin
    set failed [catch {read_sdc $sdc_path} message]
    set output [sta::redirect_string_end]
    puts -nonewline $output
    if {$failed} {
        error "$sdc_path does not read: $message"
    }
    if {[regexp -line {^(Warning|Error).*$} $output line]} {
        error "$sdc_path does not read cleanly: $line"
    }
    if {[info commands at_mean_arrival] ne ""} {
        error "$sdc_path loads the sign-off helper"
    }
}

# --------------------------------------------------------------------------
# Resolved constraints
# --------------------------------------------------------------------------

# The project's constraints time port budgets against the clock arrival at
# a reference register. The timer takes its late arrival for -max delays and
# its early one for -min delays, so both are recorded with the mean.
if {[info exists ::env(WRITTEN_SDC)]} {
    write_sdc -digits 6 $::env(WRITTEN_SDC)

    set stream [open $::env(ARRIVALS) w]
    foreach clock [all_clocks] {
        set name  [get_name $clock]
        set words [at_mean_arrival $name]
        set index [lsearch -exact $words -reference_pin]
        if {$index < 0} {
            puts $stream "clock $name none"
            continue
        }
        set pin [lindex $words [expr {$index + 1}]]
        sta::redirect_string_begin
        report_arrival -digits 6 $pin
        set report [sta::redirect_string_end]
        if {![regexp "\\($name \\^\\) r (\\S+):(\\S+)" $report -> early late]} {
            error "no rising arrival of $name at [get_full_name $pin]:\n$report"
        }
        puts $stream [format "clock %s pin %s mean %.6f early %s late %s" \
            $name [get_full_name $pin] [mean_clock_arrival $name] $early $late]
    }
    close $stream
}

# --------------------------------------------------------------------------
# Figures
# --------------------------------------------------------------------------

set setup [format %.4f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
set hold  [format %.4f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts "worst setup slack $setup ns, worst hold slack $hold ns"

set ports {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    lappend ports [list [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]]
}

set stream [open $::env(FIGURES) w]
puts $stream "setup $setup"
puts $stream "hold $hold"
foreach entry [lsort -dictionary -index 0 $ports] {
    puts $stream "port [join $entry]"
}
puts $stream "end"
close $stream
