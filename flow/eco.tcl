# ==========================================================================
# eco.tcl   Metal-only RES_MUTE change on release 1.2
# ==========================================================================

set flow_dir [file dirname [file normalize [info script]]]
set timing_corners {slow fast}
source $flow_dir/settings.tcl
source $flow_dir/setup.tcl
source $flow_dir/gates.tcl

set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir

read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# --------------------------------------------------------------------------
# Queries
# --------------------------------------------------------------------------

proc eco_fail {message} {
    error "eco: $message"
}

proc escaped {name} {
    string map {[ \\[ ] \\]} $name
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet [escaped $name]]
    if {$net eq "NULL"} {
        eco_fail "no net $name"
    }
    return $net
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        eco_fail "no instance $name"
    }
    return $inst
}

proc driver {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend found $iterm
        }
    }
    if {[llength $found] != 1} {
        eco_fail "net [$net getName] has [llength $found] drivers"
    }
    return [lindex $found 0]
}

proc input_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

# A register by the name of its Q net, which synthesis keeps
proc register {name} {
    set iterm [driver [find_net $name]]
    if {[[$iterm getMTerm] getName] ne "Q"} {
        eco_fail "$name is not driven by a register's Q"
    }
    return [$iterm getInst]
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        eco_fail "[$inst getName]/$pin is not connected"
    }
    return [$iterm getNet]
}

proc d_driver {name} {
    [driver [pin_net [register $name] D]] getInst
}

# Whether a net carries a register's Q, directly or through buffers
proc carries {net register_inst} {
    for {set depth 0} {$depth < 4} {incr depth} {
        set iterm [driver $net]
        set inst [$iterm getInst]
        if {$inst eq $register_inst} {
            return 1
        }
        if {![regexp {__(buf|clkbuf)_} [[$inst getMaster] getName]]} {
            return 0
        }
        set net [pin_net $inst A]
    }
    return 0
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# --------------------------------------------------------------------------
# Netlist points
# --------------------------------------------------------------------------

# CTRL register, its gated clock, reset and scan enable
set control {}
for {set bit 0} {$bit < 7} {incr bit} {
    lappend control [register "u_regfile.control\[$bit\]"]
}
set ctrl_clock [pin_net [lindex $control 0] CLK]
foreach inst $control {
    if {[pin_net $inst CLK] ne $ctrl_clock} {
        eco_fail "the CTRL flops are on more than one clock net"
    }
}
set reset_pin [expr {[[lindex $control 0] findITerm SET_B] ne "NULL" ? "SET_B" : "RESET_B"}]
set reset_n     [pin_net [lindex $control 0] $reset_pin]
set scan_enable [pin_net [lindex $control 1] SCE]
set write_bit   [find_net "u_bridge.transfer_data\[7\]"]
register "u_bridge.transfer_data\[7\]"

# The read select of CTRL pairs with control[k] in an AND term of the read
# multiplexer, for nearly every bit k.
set partner_pins {A1 A2 A2 A1 B1 B2 B2 B1}
array unset partner_count
foreach inst $control {
    set q_net [pin_net $inst Q]
    set partners {}
    foreach iterm [$q_net getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![$iterm isInputSignal] || ![dict exists $partner_pins $pin]} {
            continue
        }
        set other [[$iterm getInst] findITerm [dict get $partner_pins $pin]]
        if {[$other getNet] ne "NULL"} {
            lappend partners [[$other getNet] getName]
        }
    }
    foreach name [lsort -unique $partners] {
        incr partner_count($name)
    }
}
set ctrl_select {}
foreach name [array names partner_count] {
    if {$partner_count($name) >= 5} {
        lappend ctrl_select $name
    }
}
if {[llength $ctrl_select] != 1} {
    eco_fail "no single read select pairs with the CTRL bits: $ctrl_select"
}
set ctrl_select [[ord::get_db_block] findNet [lindex $ctrl_select 0]]
set select_driver [[driver $ctrl_select] getInst]
if {![regexp {__inv_} [[$select_driver getMaster] getName]]} {
    eco_fail "the CTRL read select is not driven by an inverter"
}
set ctrl_select_n [pin_net $select_driver A]

# Read data bit 7: the one input of read_hold[7]'s D driver that is neither
# its own Q nor shared with bit 6
set read_driver [d_driver "u_bridge.read_hold\[7\]"]
set read_hold   [register "u_bridge.read_hold\[7\]"]
set shared      [input_nets [d_driver "u_bridge.read_hold\[6\]"]]
set read_bit {}
foreach net [input_nets $read_driver] {
    if {$net ni $shared && ![carries $net $read_hold]} {
        lappend read_bit $net
    }
}
if {[llength $read_bit] != 1} {
    eco_fail "read data bit 7 is not one net: [lmap net $read_bit {$net getName}]"
}
set read_bit [lindex $read_bit 0]

# The D driver is an AND-OR: perform & read_bit | hold & ~perform. Bit 7 of
# CTRL joins its hold term, since read_bit carries the read multiplexer's
# latest path.
if {![regexp {__a22o_} [[$read_driver getMaster] getName]]} {
    eco_fail "read_hold\[7\] is not loaded through an a22o"
}
set pairs {A1 A2 A2 A1 B1 B2 B2 B1}
set read_pin {}
set hold_pin {}
foreach iterm [$read_driver getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![dict exists $pairs $pin]} {
        continue
    }
    if {[$iterm getNet] eq $read_bit} {
        set read_pin $pin
    } elseif {[carries [$iterm getNet] $read_hold]} {
        set hold_pin $pin
    }
}
if {$read_pin eq {} || $hold_pin eq {} || [string index $read_pin 0] eq [string index $hold_pin 0]} {
    eco_fail "read_hold\[7\]'s D driver has no separate read and hold terms"
}
set perform       [pin_net $read_driver [dict get $pairs $read_pin]]
set perform_pin   [dict get $pairs $hold_pin]
set hold_q        [pin_net $read_driver $hold_pin]

# The inverted oscillation trip: the input of status[0]'s D driver that does
# not read status[0], whose other load is the restart gate
set status_mute   [register "u_regfile.status\[0\]"]
set status_driver [d_driver "u_regfile.status\[0\]"]
set mute_event_n {}
foreach net [input_nets $status_driver] {
    set reads_status 0
    foreach upstream [input_nets [[driver $net] getInst]] {
        if {[carries $upstream $status_mute]} {
            set reads_status 1
        }
    }
    if {!$reads_status} {
        lappend mute_event_n $net
    }
}
if {[llength $mute_event_n] != 1} {
    eco_fail "the oscillation trip is not one net"
}
set mute_event_n [lindex $mute_event_n 0]
set trip_loads [lmap iterm [$mute_event_n getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
if {[llength $trip_loads] != 2} {
    eco_fail "the oscillation trip has [llength $trip_loads] loads, not two"
}

# The inverted alarm: the input of status[6]'s D driver whose driver reads
# power_loaded
set power_loaded [register u_monitor.power_loaded]
set alarm_n {}
foreach net [input_nets [d_driver "u_regfile.status\[6\]"]] {
    foreach upstream [input_nets [[driver $net] getInst]] {
        if {[carries $upstream $power_loaded]} {
            lappend alarm_n $net
        }
    }
}
if {[llength [lsort -unique $alarm_n]] != 1} {
    eco_fail "the alarm condition is not one net"
}
set alarm_n [lindex $alarm_n 0]

puts "eco: points ctrl_clock [$ctrl_clock getName], reset_n [$reset_n getName],\
    scan_enable [$scan_enable getName], ctrl_select_n [$ctrl_select_n getName],\
    perform [$perform getName], hold [$hold_q getName], mute_event_n [$mute_event_n getName],\
    alarm_n [$alarm_n getName]"

# --------------------------------------------------------------------------
# Spare group
# --------------------------------------------------------------------------

# Each role has its own master in the group and the places that it must
# reach. A group's score is the Manhattan distance from its centre to those
# places, summed over the roles.
set roles [list \
    flop      sdfxtp_1 [list [[driver $ctrl_clock] getInst] [lindex $control 0] [lindex $control 1]] \
    write_mux mux2_1   [list [register "u_bridge.transfer_data\[7\]"] [[driver $reset_n] getInst]] \
    read_mux  mux2_2   [list $read_hold [[driver $perform] getInst] $read_driver] \
    read_term nand2_1  [list [[driver $perform] getInst] [[driver $ctrl_select_n] getInst] $read_driver] \
    trip      inv_2    [list [[driver $mute_event_n] getInst]] \
    alarm     inv_4    [list [[driver $alarm_n] getInst]] \
    mute_gate a21oi_1  [lmap iterm $trip_loads {$iterm getInst}]]

array unset group_cells
foreach inst [$block getInsts] {
    if {[regexp $spare_pattern [$inst getName] -> group]} {
        lappend group_cells($group) $inst
    }
}

set scores {}
foreach group [lsort [array names group_cells]] {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $group_cells($group) {
        lassign [center $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $group_cells($group)]
    set group_x [expr {$sum_x / $count}]
    set group_y [expr {$sum_y / $count}]
    set score 0.0
    foreach {role kind places} $roles {
        foreach inst $places {
            lassign [center $inst] x y
            set score [expr {$score + (abs($x - $group_x) + abs($y - $group_y)) / double($dbu)}]
        }
    }
    lappend scores [list $group $score]
}
set scores [lsort -real -index 1 $scores]
lassign [lindex $scores 0] best_group best_score

# The narrowed outline keeps the full outline's group within 20% of its best
set choice_note "own best"
set group $best_group
if {[info exists ::env(SPARE_CHOICE)] && $::env(SPARE_CHOICE) ne ""} {
    source $::env(SPARE_CHOICE)
    set full_score [lindex [lsearch -inline -index 0 $scores $spare_group] 1]
    if {$full_score eq ""} {
        eco_fail "the full outline's group $spare_group is not in this layout"
    }
    if {$full_score <= 1.2 * $best_score} {
        set group $spare_group
        set choice_note "full outline's group"
    } else {
        set choice_note "own best, the full outline's group $spare_group scores [format %.0f $full_score] um"
    }
}
set group_score [lindex [lsearch -inline -index 0 $scores $group] 1]
puts [format "eco: spare group %s, score %.0f um (%s); best three %s" $group $group_score $choice_note \
    [lmap entry [lrange $scores 0 2] {format "%s:%.0f" {*}$entry}]]

set stream [open $stage_dir/spare_choice.tcl w]
puts $stream "# Generated by flow/eco.tcl: the spare group of the change on the $outline outline"
puts $stream "set spare_group $group"
close $stream

set prefix [format "%s%s" $spare_prefix $group]
set low_net [find_net ${prefix}_low]
foreach {role kind places} $roles {
    set spare_cell($role) [find_inst ${prefix}_${kind}_0]
}

# The two inverters take over nets of weak release 1.2 drivers (an o21ai_1
# and a nand2_1), which reach 47.6 fF at about 180 um of wire. Each stays
# in the group within 150 um of its driver, and otherwise is the nearest
# spare inverter of its size in any group.
set driver_reach [expr {150.0 * $dbu}]
foreach {role net} [list trip $mute_event_n alarm $alarm_n] {
    lassign [center [[driver $net] getInst]] x y
    lassign [center $spare_cell($role)] spare_x spare_y
    if {abs($spare_x - $x) + abs($spare_y - $y) <= $driver_reach} {
        continue
    }
    set kind [dict get [concat {*}[lmap {name kind places} $roles {list $name $kind}]] $role]
    set best {}
    set best_distance {}
    foreach other [array names group_cells] {
        set candidate [$block findInst [format "%s%s_%s_0" $spare_prefix $other $kind]]
        if {$candidate eq "NULL" || $candidate eq $spare_cell($role)} {
            continue
        }
        lassign [center $candidate] spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$best_distance eq {} || $distance < $best_distance} {
            set best $candidate
            set best_distance $distance
        }
    }
    set spare_cell($role) $best
    puts [format "eco: %s takes %s, %.0f um from its driver" $role [$best getName] [expr {$best_distance / double($dbu)}]]
}

# --------------------------------------------------------------------------
# Start state
# --------------------------------------------------------------------------

# Every instance of release 1.2, fill included, keeps its place, orientation
# and master.
set start_state [dict create]
foreach inst [$block getInsts] {
    dict set start_state [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] \
        [[$inst getMaster] getName] [$inst getPlacementStatus]]
}
puts "eco: [dict size $start_state] instances of release 1.2"

global_route -start_incremental

# --------------------------------------------------------------------------
# Connections
# --------------------------------------------------------------------------

set touched_nets [list $low_net]

proc reconnect {inst pin net} {
    global touched_nets
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        lappend touched_nets [$iterm getNet]
        $iterm disconnect
    }
    $iterm connect $net
    lappend touched_nets $net
}

proc new_net {name} {
    if {[[ord::get_db_block] findNet [escaped $name]] ne "NULL"} {
        eco_fail "net $name is already in the layout"
    }
    odb::dbNet_create [ord::get_db_block] [escaped $name]
}

# Each used spare leaves its group's low net, which is routed again too
foreach role [array names spare_cell] {
    $spare_cell($role) setDoNotTouch 0
    regexp $spare_pattern [$spare_cell($role) getName] -> used_group
    set group_low [find_net ${spare_prefix}${used_group}_low]
    $group_low setDoNotTouch 0
    lappend touched_nets $group_low
}

set res_mute   [new_net u_regfile.res_mute]
set write_next [new_net eco_res_mute_next]
set read_next  [new_net eco_read_hold_7]
set read_select [new_net eco_read_select_7]
set trip       [new_net eco_osc_trip]
set alarm      [new_net eco_alarm]
set mute_n     [new_net eco_mute_event_n]

# Flop, its D from the write mux
reconnect $spare_cell(flop) CLK $ctrl_clock
reconnect $spare_cell(flop) SCE $scan_enable
reconnect $spare_cell(flop) D   $write_next
reconnect $spare_cell(flop) Q   $res_mute
reconnect $spare_cell(write_mux) A0 $low_net
reconnect $spare_cell(write_mux) A1 $write_bit
reconnect $spare_cell(write_mux) S  $reset_n
reconnect $spare_cell(write_mux) X  $write_next

# Read path: the hold term becomes
#   (perform ? RES_MUTE : hold) & (~perform | ctrl_select)
reconnect $spare_cell(read_mux)  A0 $hold_q
reconnect $spare_cell(read_mux)  A1 $res_mute
reconnect $spare_cell(read_mux)  S  $perform
reconnect $spare_cell(read_mux)  X  $read_next
reconnect $spare_cell(read_term) A  $perform
reconnect $spare_cell(read_term) B  $ctrl_select_n
reconnect $spare_cell(read_term) Y  $read_select
reconnect $read_driver $hold_pin    $read_next
reconnect $read_driver $perform_pin $read_select

# Mute event: ~(osc_trip | (RES_MUTE & alarm)) on both loads of the trip
reconnect $spare_cell(trip)  A $mute_event_n
reconnect $spare_cell(trip)  Y $trip
reconnect $spare_cell(alarm) A $alarm_n
reconnect $spare_cell(alarm) Y $alarm
reconnect $spare_cell(mute_gate) A1 $res_mute
reconnect $spare_cell(mute_gate) A2 $alarm
reconnect $spare_cell(mute_gate) B1 $trip
reconnect $spare_cell(mute_gate) Y  $mute_n
foreach iterm $trip_loads {
    reconnect [$iterm getInst] [[$iterm getMTerm] getName] $mute_n
}

# Scan: the flop goes between control[0] and control[1], which share its
# clock net
set scan_from [lindex $control 0]
set scan_to   [lindex $control 1]
if {[pin_net $scan_to SCD] ne [pin_net $scan_from Q]} {
    eco_fail "control\[1\] does not take its scan input from control\[0\]"
}
reconnect $spare_cell(flop) SCD [pin_net $scan_from Q]
reconnect $scan_to SCD $res_mute

global_connect

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------

# Every net whose pins changed is routed again, and no other. The fill stays
# in place, since it is part of the base layers.
set touched_nets [lsort -unique $touched_nets]
foreach net $touched_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer    $top_layer \
    -output_drc           $stage_dir/drc.rpt \
    -verbose              1

set antenna_violations [check_antennas -report_file $stage_dir/antenna.rpt]
check_placement
check_supplies

# --------------------------------------------------------------------------
# Checks against release 1.2
# --------------------------------------------------------------------------

set moved {}
set resized {}
set removed {}
dict for {name state} $start_state {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend removed $name
        continue
    }
    lassign $state x y orient master
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
        lappend moved $name
    }
    if {[[$inst getMaster] getName] ne $master} {
        lappend resized $name
    }
}
set added [expr {[llength [$block getInsts]] - [dict size $start_state] + [llength $removed]}]
if {$moved ne {} || $resized ne {} || $removed ne {} || $added != 0} {
    gate_fail "release 1.2 cells changed" [concat $moved $resized $removed "$added added"]
}

set drc_violations 0
if {[file exists $stage_dir/drc.rpt]} {
    set stream [open $stage_dir/drc.rpt]
    set drc_violations [regexp -all -line {^violation type:} [read $stream]]
    close $stream
}

# --------------------------------------------------------------------------
# Results
# --------------------------------------------------------------------------

set stream [open $stage_dir/eco_cells.tsv w]
puts $stream "# Generated by flow/eco.tcl: spare cells used on the $outline outline, lower left corner in um"
puts $stream "instance\tmaster\trole\tx_um\ty_um\torientation"
foreach role [lsort [array names spare_cell]] {
    set inst $spare_cell($role)
    lassign [$inst getLocation] x y
    puts $stream [format "%s\t%s\t%s\t%.2f\t%.2f\t%s" [$inst getName] [[$inst getMaster] getName] $role \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient]]
}
close $stream

set stream [open $stage_dir/eco_nets.txt w]
puts $stream "# Generated by flow/eco.tcl: nets routed again on the $outline outline"
foreach net $touched_nets {
    puts $stream [$net getName]
}
close $stream

set report [open $stage_dir/eco.rpt w]
puts $report [format "%-24s %s" outline            $outline]
puts $report [format "%-24s %s" spare_group        "$prefix ($choice_note)"]
puts $report [format "%-24s %.0f" group_score_um   $group_score]
puts $report [format "%-24s %d" cells_added        $added]
puts $report [format "%-24s %d" cells_removed      [llength $removed]]
puts $report [format "%-24s %d" cells_resized      [llength $resized]]
puts $report [format "%-24s %d" cells_moved        [llength $moved]]
puts $report [format "%-24s %d" spare_cells_used   [array size spare_cell]]
puts $report [format "%-24s %d" nets_rerouted      [llength $touched_nets]]
puts $report [format "%-24s %d" drc_violations     $drc_violations]
puts $report [format "%-24s %d" antenna_violations $antenna_violations]
close $report

# Estimates from the routed wires; final.tcl times the extracted layout
estimate_parasitics -global_routing
set endpoints [list [get_pins "[$spare_cell(flop) getName]/D"] [get_pins "[$spare_cell(flop) getName]/SCD"] \
    [get_pins "[$scan_to getName]/SCD"] [get_pins "[$read_hold getName]/D"] [get_pins "[$status_mute getName]/D"]]
utl::redirectFileBegin $stage_dir/eco_timing.rpt
report_checks -to $endpoints -path_delay max -scene slow -group_path_count 5 -format end
report_checks -to $endpoints -path_delay min -scene fast -group_path_count 5 -format end
report_checks -through [get_pins "[$spare_cell(mute_gate) getName]/Y"] -path_delay max -scene slow
report_checks -through [get_pins "[$spare_cell(mute_gate) getName]/Y"] -path_delay min -scene fast
utl::redirectFileEnd

write_db  $stage_dir/gfc.odb
write_def $stage_dir/gfc.def
