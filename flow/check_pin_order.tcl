# ==========================================================================
# check_pin_order.tcl   Pin edges, layers and order against a reference
# ==========================================================================

# Usage: tclsh flow/check_pin_order.tcl REFERENCE.def CHECKED.def
# Every port of the reference must be a pin of the checked layout on the
# same edge and layer, and the pins of each edge must come in the same
# order along it. Positions may differ.

proc read_pins {path} {
    if {[catch {open $path} stream]} {
        error "$path: cannot be read"
    }
    set text [read $stream]
    close $stream
    if {![regexp {DIEAREA \( 0 0 \) \( ([0-9]+) ([0-9]+) \)} $text -> width height]} {
        error "$path: no die area"
    }
    set first [string first "\nPINS " $text]
    set last  [string first "\nEND PINS" $text]
    if {$first < 0 || $last < $first} {
        error "$path: no PINS section"
    }
    set entries {}
    foreach line [split [string range $text $first $last] "\n"] {
        if {[regexp {^\s+- } $line]} {
            lappend entries $line
        } elseif {$entries ne {}} {
            lset entries end "[lindex $entries end] $line"
        }
    }

    set pins [dict create]
    foreach entry $entries {
        if {![regexp {^\s+- (\S+) \+ NET} $entry -> name]} {
            error "$path: pin entry without a name: [string range [string trim $entry] 0 60]"
        }
        if {[regexp {\+ USE (POWER|GROUND)} $entry]} {
            continue
        }
        if {![regexp {\+ LAYER (\S+) \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \)} $entry -> layer x1 y1 x2 y2]} {
            error "$path: pin $name has no shape"
        }
        if {![regexp {\+ (FIXED|PLACED) \( (-?[0-9]+) (-?[0-9]+) \) (\S+)} $entry -> status x y orient]} {
            error "$path: pin $name is not placed"
        }
        if {$orient ne "N"} {
            error "$path: pin $name has orientation $orient, which this check does not read"
        }
        if {$x + $x1 == 0} {
            set edge west
            set along $y
        } elseif {$x + $x2 == $width} {
            set edge east
            set along $y
        } elseif {$y + $y1 == 0} {
            set edge south
            set along $x
        } elseif {$y + $y2 == $height} {
            set edge north
            set along $x
        } else {
            set edge none
            set along 0
        }
        dict set pins $name [list $edge $layer $along]
    }
    if {[dict size $pins] == 0} {
        error "$path: no signal pins"
    }
    return $pins
}

if {[llength $argv] != 2} {
    puts "usage: tclsh check_pin_order.tcl REFERENCE.def CHECKED.def"
    exit 2
}
lassign $argv reference_def checked_def
if {[catch {
    set reference [read_pins $reference_def]
    set checked   [read_pins $checked_def]
} message]} {
    puts "FAIL  $message"
    exit 1
}

set failed 0
proc fail {text} {
    puts "FAIL  $text"
    incr ::failed
}

# --------------------------------------------------------------------------
# Ports, edges and layers
# --------------------------------------------------------------------------

dict for {name pin} $reference {
    if {![dict exists $checked $name]} {
        fail "$name is missing"
        continue
    }
    lassign $pin edge layer
    lassign [dict get $checked $name] checked_edge checked_layer
    if {$edge eq "none"} {
        fail "$name lies on no edge of the reference"
    } elseif {$checked_edge ne $edge} {
        fail "$name on the $checked_edge edge, the reference has it on the $edge edge"
    }
    if {$checked_layer ne $layer} {
        fail "$name on $checked_layer, the reference has it on $layer"
    }
}
dict for {name pin} $checked {
    if {![dict exists $reference $name]} {
        fail "$name is not a port of the reference"
    }
}

# --------------------------------------------------------------------------
# Order along each edge
# --------------------------------------------------------------------------

proc edge_order {pins edge} {
    set keyed {}
    dict for {name pin} $pins {
        if {[lindex $pin 0] eq $edge} {
            lappend keyed [list [lindex $pin 2] $name]
        }
    }
    return [lmap item [lsort -integer -index 0 [lsort -dictionary -index 1 $keyed]] {lindex $item 1}]
}

set counts {}
foreach edge {west east north south} {
    set expected [edge_order $reference $edge]
    set found    [edge_order $checked $edge]
    if {$found ne $expected} {
        set index 0
        while {[lindex $found $index] eq [lindex $expected $index]} {
            incr index
        }
        fail [format "%s pins changed order: position %d holds %s, the reference has %s" \
            $edge $index [lindex $found $index] [lindex $expected $index]]
    }
    lappend counts "$edge [llength $found]"
}

if {$failed} {
    puts "check_pin_order: $failed differences from $reference_def"
    exit 1
}
puts "check_pin_order: [join $counts {, }] pins on the edges and layers of $reference_def, in its order"
