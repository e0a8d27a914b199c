# ==========================================================================
# check_views.tcl   Hand-off views against the abstract and the DEF
# ==========================================================================

# Holds the abstract VIEW_LEF to a DEF (VIEW_DEF) or to a timing view
# (VIEW_LIBERTY). With VIEW_PINS_FROM, VIEW_DEF is the pin view, which must
# hold only the die area and the pins of that final DEF. Prints one PASS or
# FAIL line for each check and exits with 1 if any fails. A view that cannot
# be read fails too.

set lef_path     $::env(VIEW_LEF)
set def_path     [expr {[info exists ::env(VIEW_DEF)] ? $::env(VIEW_DEF) : ""}]
set liberty_path [expr {[info exists ::env(VIEW_LIBERTY)] ? $::env(VIEW_LIBERTY) : ""}]
set pins_from    [expr {[info exists ::env(VIEW_PINS_FROM)] ? $::env(VIEW_PINS_FROM) : ""}]
set view_name    [file tail [expr {$liberty_path ne "" ? $liberty_path : $def_path}]]
set failures     0

if {($def_path eq "") == ($liberty_path eq "")} {
    error "give one of VIEW_DEF and VIEW_LIBERTY"
}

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

# Returns {units die sections pins}. The die is {width height} in DEF units,
# sections lists the DEF's sections in order, and pins maps each pin to
# {layers shapes}, with every shape as {layer x1 y1 x2 y2} in die
# coordinates.
proc read_def {path} {
    set units    0
    set die      {}
    set sections {}
    set pins     [dict create]
    set in_pins  0
    set pin      ""
    set pending  {}
    set stream [open $path]
    while {[gets $stream line] >= 0} {
        if {[regexp {^UNITS DISTANCE MICRONS ([0-9]+)} $line -> units]} {
            continue
        }
        if {[regexp {^DIEAREA \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \)} $line -> x1 y1 x2 y2]} {
            set die [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
            lappend sections DIEAREA
            continue
        }
        if {[regexp {^(VERSION|DIVIDERCHAR|BUSBITCHARS|DESIGN|UNITS|END DESIGN)} $line]} {
            continue
        }
        if {[regexp {^([A-Z]+)} $line -> section] && $section ne "END"} {
            lappend sections $section
        }
        if {[regexp {^PINS } $line]} {
            set in_pins 1
            continue
        }
        if {!$in_pins} {
            continue
        }
        if {[regexp {^END PINS} $line]} {
            set in_pins 0
            continue
        }
        if {[regexp {^\s+- (\S+) \+ NET} $line -> pin]} {
            dict set pins $pin {{} {}}
        }
        if {$pin eq ""} {
            continue
        }
        if {[regexp {\+ LAYER (\S+) \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \)} $line -> layer x1 y1 x2 y2]} {
            lappend pending [list $layer $x1 $y1 $x2 $y2]
        }
        if {[regexp {\+ (?:FIXED|PLACED|COVER) \( (-?[0-9]+) (-?[0-9]+) \) (\S+)} $line -> x y orient]} {
            lassign [dict get $pins $pin] layers shapes
            foreach shape $pending {
                lassign $shape layer x1 y1 x2 y2
                lappend layers $layer
                if {$orient ne "N"} {
                    lappend shapes [list $layer orientation $orient]
                } else {
                    lappend shapes [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
                }
            }
            dict set pins $pin [list [lsort -unique $layers] [lsort $shapes]]
            set pending {}
        }
    }
    close $stream
    return [list $units $die $sections $pins]
}

if {$def_path ne ""} {
    lassign [read_def $def_path] def_units def_die def_sections def_shapes
    set def_pins [dict map {name entry} $def_shapes { lindex $entry 0 }]

    # ----------------------------------------------------------------------
    # Size
    # ----------------------------------------------------------------------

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

    # ----------------------------------------------------------------------
    # Pin layers
    # ----------------------------------------------------------------------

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
    if {![dict size $def_pins]} {
        lappend problems "$def_path has no pins"
    }
    report layers $problems "[dict size $lef_pins] LEF pins on the DEF's layers"
}

# --------------------------------------------------------------------------
# Pin view against the final DEF
# --------------------------------------------------------------------------

# The pin view carries the die area and the pins alone, and every pin keeps
# the layers, shapes and place that it has in the final DEF.
if {$pins_from ne ""} {
    set problems {}
    set extra [lsearch -all -inline -not -regexp $def_sections {^(DIEAREA|PINS)$}]
    if {[llength $extra]} {
        lappend problems "sections [join [lsort -unique $extra] {, }] beside the die area and pins"
    }
    report contents $problems "die area and [dict size $def_pins] pins only"

    lassign [read_def $pins_from] final_units final_die -> final_pins
    set problems {}
    if {$final_units != $def_units || $final_die ne $def_die} {
        lappend problems "die $def_die at $def_units a micron, the final DEF's $final_die at $final_units"
    }
    dict for {name entry} $final_pins {
        if {![dict exists $def_shapes $name]} {
            lappend problems "$name is missing"
        } elseif {[lindex [dict get $def_shapes $name] 1] ne [lindex $entry 1]} {
            lappend problems "$name has other shapes than in the final DEF"
        }
    }
    foreach name [dict keys $def_shapes] {
        if {![dict exists $final_pins $name]} {
            lappend problems "$name is not a pin of the final DEF"
        }
    }
    set shapes 0
    dict for {name entry} $final_pins {
        incr shapes [llength [lindex $entry 1]]
    }
    report places $problems "[dict size $final_pins] pins with their $shapes shapes as in [file tail $pins_from]"
}

if {$liberty_path eq ""} {
    exit [expr {$failures > 0}]
}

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
