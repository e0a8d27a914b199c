# ==========================================================================
# antenna_route.tcl   Listed antenna nets routed again
# ==========================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/setup.tcl
source $flow_dir/gates.tcl

set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir

read_db $::env(INPUT_DB)
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

set nets {}
set stream [open $::env(NETS)]
foreach line [split [read $stream] "\n"] {
    set name [string trim $line]
    if {$name eq {} || [string match #* $name]} {
        continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "antenna_route: net $name is not in the database"
    }
    lappend nets $net
}
close $stream

# The router counts the gate area of every load on a net, and cured these
# nets with diodes and unread load gates, while the open tool holds each
# pin on its own. Each listed net therefore loses those cells and its wires,
# and is routed again with metal bridges alone.
set stripped {}
foreach net $nets {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || [$iterm getIoType] ne "INPUT"} {
            continue
        }
        set read 0
        foreach other [$inst getITerms] {
            if {[$other getIoType] eq "OUTPUT" && [$other getNet] ne "NULL"} {
                set read 1
            }
        }
        if {[[$inst getMaster] getName] eq $diode_master || !$read} {
            lappend stripped [$inst getName]
        }
    }
}
if {$nets ne {}} {
    global_route -start_incremental
    foreach name $stripped {
        set inst [$block findInst $name]
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                $iterm disconnect
            }
        }
        odb::dbInst_destroy $inst
    }
    foreach net $nets {
        odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    lassign [split $signal_layers -] bottom_layer top_layer
    detailed_route \
        -bottom_routing_layer $bottom_layer \
        -top_routing_layer    $top_layer \
        -output_drc           $stage_dir/drc.rpt \
        -verbose              1 \
        -bridge_antennas
}
check_placement
check_supplies

set drc_violations 0
if {[file exists $stage_dir/drc.rpt]} {
    set stream [open $stage_dir/drc.rpt]
    set drc_violations [regexp -all -line {^violation type:} [read $stream]]
    close $stream
}
set report [open $stage_dir/antenna.rpt w]
puts $report [format "%-28s %s" outline          $outline]
puts $report [format "%-28s %d" nets_rerouted    [llength $nets]]
puts $report [format "%-28s %d" cells_removed    [llength $stripped]]
puts $report [format "%-28s %d" drc_violations   $drc_violations]
close $report

write_db  $stage_dir/gfc.odb
write_def $stage_dir/gfc.def
