# ==========================================================================
# check_pins.tcl   Pin identity between the full and narrowed outlines
# ==========================================================================

# West, east and south pins must keep position, shape and layer. North pins
# keep x, shape, layer and order, and move down with the edge.

proc read_pins {path} {
    set stream [open $path]
    set text [read $stream]
    close $stream
    if {![regexp {DIEAREA \( 0 0 \) \( ([0-9]+) ([0-9]+) \)} $text -> width height]} {
        error "$path: no die area"
    }
    set pins [dict create]
    set section [string range $text [string first "\nPINS " $text] [string first "\nEND PINS" $text]]
    set entries {}
    foreach line [split $section "\n"] {
        if {[regexp {^\s+- } $line]} {
            lappend entries $line
        } elseif {$entries ne {}} {
            lset entries end "[lindex $entries end] $line"
        }
    }
    foreach entry $entries {
        if {![regexp {^\s+- (\S+) \+ NET} $entry -> name]} {
            continue
        }
        if {[regexp {\+ USE (POWER|GROUND)} $entry]} {
            continue
        }
        if {![regexp {\+ LAYER (\S+) \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \)} $entry -> layer x1 y1 x2 y2]} {
            error "$path: pin $name has no shape"
        }
        if {![regexp {\+ (FIXED|PLACED) \( ([0-9]+) ([0-9]+) \) (\S+)} $entry -> status x y orient]} {
            error "$path: pin $name is not placed"
        }
        dict set pins $name [list $layer $x1 $y1 $x2 $y2 $x $y $orient]
    }
    return [list $width $height $pins]
}

lassign $argv full_def narrow_def
lassign [read_pins $full_def] full_width full_height full_pins
lassign [read_pins $narrow_def] narrow_width narrow_height narrow_pins

set failed 0
set counts [dict create west 0 east 0 south 0 north 0]
set shift [expr {$full_height - $narrow_height}]
if {$full_width != $narrow_width} {
    puts "FAIL  die widths differ: $full_width and $narrow_width"
    incr failed
}

set north_full {}
set north_narrow {}
dict for {name full} $full_pins {
    if {![dict exists $narrow_pins $name]} {
        puts "FAIL  $name is missing from the narrowed outline"
        incr failed
        continue
    }
    set narrow [dict get $narrow_pins $name]
    lassign $full layer x1 y1 x2 y2 x y orient
    if {$y == $full_height || $y + $y2 == $full_height} {
        dict incr counts north
        set expected [lreplace $full 6 6 [expr {$y - $shift}]]
        lappend north_full [list $x $name]
        lappend north_narrow [list [lindex $narrow 5] $name]
    } else {
        dict incr counts [expr {$x == 0 || $x + $x1 == 0 ? "west" : ($y + $y1 <= 0 ? "south" : "east")}]
        set expected $full
    }
    if {$narrow ne $expected} {
        puts "FAIL  $name: full {$full}, narrowed {$narrow}"
        incr failed
    }
}
if {[dict size $narrow_pins] != [dict size $full_pins]} {
    puts "FAIL  the narrowed outline has [dict size $narrow_pins] pins, the full one [dict size $full_pins]"
    incr failed
}
set order_full [lmap item [lsort -integer -index 0 $north_full] {lindex $item 1}]
set order_narrow [lmap item [lsort -integer -index 0 $north_narrow] {lindex $item 1}]
if {$order_full ne $order_narrow} {
    puts "FAIL  north pins changed order"
    incr failed
}

if {$failed} {
    puts "check_pins: $failed differences"
    exit 1
}
puts [format "check_pins: west %d, east %d and south %d pins identical, north %d moved %.2f um in order" \
    [dict get $counts west] [dict get $counts east] [dict get $counts south] [dict get $counts north] \
    [expr {$shift / 1000.0}]]
