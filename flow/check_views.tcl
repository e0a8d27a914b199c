# ==========================================================================
# check_views.tcl   Timing view against the abstract and the DEF
# ==========================================================================

# Prints one PASS or FAIL line for each check and exits with 1 if any
# fails. A view that cannot be read fails too.

set lef_path     $::env(VIEW_LEF)
set def_path     $::env(VIEW_DEF)
set liberty_path $::env(VIEW_LIBERTY)
set view_name    [file tail $liberty_path]
set failures     0

proc report {name problems summary} {
    global view_name failures
    if {$problems eq {}} {
        puts [format "PASS  %-10s %s: %s" $name $view_name $summary]
        return
    }
    incr failures
    set shown [lrange $problems 0 9]
    if {[llength $problems] > 10} {
        lappend shown "and [expr {[llength $problems] - 10}] more"
    }
    puts [format "FAIL  %-10s %s: %s" $name $view_name [join $shown {; }]]
}

proc read_text {path} {
    set stream [open $path]
    set text [read $stream]
    close $stream
    return $text
}

# --------------------------------------------------------------------------
# Abstract
# --------------------------------------------------------------------------

# Pins as {name {direction use layers}}, taken from the PORT sections only.
set lef_macro {}
set lef_size  {}
set lef_pins  [dict create]
set pin       ""
set in_port   0
foreach line [split [read_text $lef_path] "\n"] {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        MACRO     { set lef_macro [lindex $words 1] }
        SIZE      { set lef_size [list [lindex $words 1] [lindex $words 3]] }
        PIN       { set pin [lindex $words 1]; dict set lef_pins $pin {"" "" {}} }
        DIRECTION { if {$pin ne ""} { dict set lef_pins $pin [lreplace [dict get $lef_pins $pin] 0 0 [lindex $words 1]] } }
        USE       { if {$pin ne ""} { dict set lef_pins $pin [lreplace [dict get $lef_pins $pin] 1 1 [lindex $words 1]] } }
        PORT      { set in_port 1 }
        LAYER {
            if {$in_port} {
                set entry  [dict get $lef_pins $pin]
                set layers [lsort -unique [concat [lindex $entry 2] [lindex $words 1]]]
                dict set lef_pins $pin [lreplace $entry 2 2 $layers]
            }
        }
        END {
            if {$in_port && [llength $words] == 1} {
                set in_port 0
            } elseif {$pin ne "" && [lindex $words 1] eq $pin} {
                set pin ""
            }
        }
    }
}

# --------------------------------------------------------------------------
# DEF die and pins
# --------------------------------------------------------------------------

set def_units 0
set def_die   {}
set def_pins  [dict create]
set in_pins   0
set pin       ""
set stream [open $def_path]
while {[gets $stream line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS ([0-9]+)} $line -> def_units]} {
        continue
    }
    if {[regexp {^DIEAREA \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \)} $line -> x1 y1 x2 y2]} {
        set def_die [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
        continue
    }
    if {[regexp {^PINS } $line]} {
        set in_pins 1
        continue
    }
    if {!$in_pins} {
        continue
    }
    if {[regexp {^END PINS} $line]} {
        break
    }
    if {[regexp {^\s+- (\S+) \+ NET} $line -> pin]} {
        dict set def_pins $pin {}
    }
    if {$pin ne "" && [regexp {\+ LAYER (\S+)} $line -> layer]} {
        dict set def_pins $pin [lsort -unique [concat [dict get $def_pins $pin] $layer]]
    }
}
close $stream

# --------------------------------------------------------------------------
# Size
# --------------------------------------------------------------------------

set problems {}
if {$def_units == 0 || $def_die eq {}} {
    lappend problems "$def_path has no units or die area"
} elseif {[llength $lef_size] != 2} {
    lappend problems "$lef_path has no SIZE"
} else {
    set die_um [lmap value $def_die { expr {double($value) / $def_units} }]
    foreach axis {x y} lef_value $lef_size die_value $die_um {
        if {abs($lef_value - $die_value) > 0.5 / $def_units} {
            lappend problems "LEF $axis $lef_value um, DEF die $die_value um"
        }
    }
}
report size $problems "LEF $lef_macro is [join $lef_size { by }] um, as the DEF die"

# --------------------------------------------------------------------------
# Pin layers
# --------------------------------------------------------------------------

set problems {}
dict for {name layers} $def_pins {
    if {![dict exists $lef_pins $name]} {
        lappend problems "$name is missing from the LEF"
    } elseif {[lindex [dict get $lef_pins $name] 2] ne $layers} {
        lappend problems "$name on [lindex [dict get $lef_pins $name] 2] in the LEF, on $layers in the DEF"
    }
}
foreach name [dict keys $lef_pins] {
    if {![dict exists $def_pins $name]} {
        lappend problems "$name is not a pin of the DEF"
    }
}
report layers $problems "[dict size $lef_pins] LEF pins on the DEF's layers"

# --------------------------------------------------------------------------
# Liberty read back
# --------------------------------------------------------------------------

if {[catch {read_liberty $liberty_path} message]} {
    report liberty [list "read_liberty failed: $message"] ""
    exit 1
}
set cells [get_lib_cells -quiet */$lef_macro]
if {[llength $cells] != 1} {
    report liberty [list "no single cell $lef_macro"] ""
    exit 1
}
set cell [lindex $cells 0]
report liberty {} "reads back with cell [get_full_name $cell]"

# --------------------------------------------------------------------------
# Ports
# --------------------------------------------------------------------------

# Signal pins are compared bit by bit with their direction; supply pins
# must be the cell's power and ground pins.
set direction_of {INPUT input OUTPUT output INOUT bidirect}
set liberty_ports [dict create]
foreach port [get_lib_pins -of_objects $cell] {
    if {![$port is_bus]} {
        dict set liberty_ports [get_name $port] [get_property $port direction]
    }
}
set supply_ports {}
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_pwr_gnd]} {
        lappend supply_ports [$port bus_name]
    }
}
$ports finish

set problems {}
set signals  0
dict for {name entry} $lef_pins {
    lassign $entry direction use
    if {$use in {POWER GROUND}} {
        if {$name ni $supply_ports} {
            lappend problems "supply $name is no power or ground pin"
        }
        continue
    }
    incr signals
    set expected [dict get $direction_of $direction]
    if {![dict exists $liberty_ports $name]} {
        lappend problems "$name is missing"
    } elseif {[dict get $liberty_ports $name] ne $expected} {
        lappend problems "$name is [dict get $liberty_ports $name], the LEF says $expected"
    }
}
dict for {name direction} $liberty_ports {
    if {![dict exists $lef_pins $name]} {
        lappend problems "$name is not a pin of the LEF"
    }
}
foreach name $supply_ports {
    if {![dict exists $lef_pins $name]} {
        lappend problems "supply $name is not a pin of the LEF"
    }
}
report ports $problems "$signals signal pins and [llength $supply_ports] supplies as in the LEF"

exit [expr {$failures > 0}]
