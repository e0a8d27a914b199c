# ==========================================================================
# eco.tcl   Residual alarm ECO on a routed release 1.0 layout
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
source $::env(PATCH_TCL)

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name"
    }
    return $net
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

# The net of a register's Q output, checked against its driver
proc register_net {name} {
    set net [find_net $name]
    set drivers [lmap iterm [$net getITerms] {
        expr {[$iterm isOutputSignal] ? "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" : [continue]}
    }]
    if {[llength $drivers] != 1 || ![string match {*/Q} [lindex $drivers 0]]} {
        error "eco: net $name is driven by '$drivers', not by one register's Q"
    }
    return $net
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# --------------------------------------------------------------------------
# Start state
# --------------------------------------------------------------------------

# Every instance of release 1.0 keeps its place, orientation and master.
set start_state [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        continue
    }
    dict set start_state [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] \
        [[$inst getMaster] getName] [$inst getPlacementStatus]]
}
puts "eco: [dict size $start_state] instances of release 1.0"
set start_nets [dict create]
foreach net [$block getNets] {
    dict set start_nets [$net getName] $net
}

remove_fillers
global_route -start_incremental

# --------------------------------------------------------------------------
# New flip-flops
# --------------------------------------------------------------------------

# Names follow synthesis of the new RTL, so that the equivalence checks
# pair them. Each entry: instance, Q net, reset kind, patch port of Q and
# patch port or net of D.
set flops {}
for {set bit 0} {$bit < 16} {incr bit} {
    lappend flops [list "u_regfile.res_limit\\\[$bit\\\]\$_DFFE_PP1P_" "u_regfile.res_limit\\\[$bit\\\]" \
        set "res_limit\[$bit\]" "res_limit_next\[$bit\]"]
}
lappend flops [list "u_regfile.status\\\[6\\\]\$_DFF_PP0_" "u_regfile.status\\\[6\\\]" \
    reset res_high res_high_next]
lappend flops [list "u_regfile.irq_enable\\\[6\\\]\$_DFFE_PP0P_" "u_regfile.irq_enable\\\[6\\\]" \
    reset irq_enable irq_enable_next]
lappend flops [list "u_monitor.power_loaded\$_DFF_PP0_" "u_monitor.power_loaded" \
    reset power_loaded net:u_monitor.window_done]

set flop_masters {reset sky130_fd_sc_hd__sdfrtp_1 set sky130_fd_sc_hd__sdfstp_1}
set new_insts {}
set new_flops {}
set touched_nets {}

# Patch ports on nets of the layout or of the new flip-flops
set port_nets [dict create]
dict set port_nets request_seen   [register_net u_bridge.u_request_sync.q]
dict set port_nets acknowledge    [register_net u_bridge.acknowledge]
dict set port_nets transfer_write [register_net u_bridge.transfer_write]
for {set bit 0} {$bit < 8} {incr bit} {
    dict set port_nets "transfer_address\[$bit\]" [register_net "u_bridge.transfer_address\\\[$bit\\\]"]
}
for {set bit 0} {$bit < 16} {incr bit} {
    dict set port_nets "transfer_data\[$bit\]"  [register_net "u_bridge.transfer_data\\\[$bit\\\]"]
    dict set port_nets "power_residual\[$bit\]" [register_net "u_monitor.power_residual\\\[$bit\\\]"]
}
dict for {port net} $port_nets {
    lappend touched_nets $net
}

foreach flop $flops {
    lassign $flop name q_name kind q_port d_source
    if {[$block findInst $name] ne "NULL" || [$block findNet $q_name] ne "NULL"} {
        error "eco: $name or $q_name is already in the layout"
    }
    set master [[ord::get_db] findMaster [dict get $flop_masters $kind]]
    set inst [odb::dbInst_create $block $master $name]
    set q_net [odb::dbNet_create $block $q_name]
    [$inst findITerm Q] connect $q_net
    dict set port_nets $q_port $q_net
    lappend new_insts $inst
    lappend new_flops [list $inst $kind $d_source]
}

# --------------------------------------------------------------------------
# Spliced D pins
# --------------------------------------------------------------------------

# The register keeps its Q net; its D pin moves to the patch output, and the
# old D net becomes a patch input.
proc splice {register_q old_port new_port} {
    global port_nets touched_nets
    set net [register_net $register_q]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
        }
    }
    set d_pin [$inst findITerm D]
    set old_net [$d_pin getNet]
    set new_net [odb::dbNet_create [ord::get_db_block] "eco_alarm_[string map {[ _ ] {}} $new_port]"]
    $d_pin disconnect
    $d_pin connect $new_net
    dict set port_nets $old_port $old_net
    dict set port_nets $new_port $new_net
    lappend touched_nets $old_net
    return $inst
}

set spliced {}
for {set bit 0} {$bit < 16} {incr bit} {
    lappend spliced [splice "u_bridge.read_hold\\\[$bit\\\]" "read_hold_next\[$bit\]" "read_hold_patched\[$bit\]"]
}
lappend spliced [splice u_regfile.irq_level irq_level_next irq_level_patched]

# --------------------------------------------------------------------------
# Patch cells
# --------------------------------------------------------------------------

proc port_net {port} {
    global port_nets
    if {![dict exists $port_nets $port]} {
        dict set port_nets $port [odb::dbNet_create [ord::get_db_block] "eco_alarm_[string map {[ _ ] {}} $port]"]
    }
    return [dict get $port_nets $port]
}

set patch_nets [dict create]
foreach cell $patch_cells {
    lassign $cell name master_name connections
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no master $master_name"
    }
    if {[$block findInst $name] ne "NULL"} {
        error "eco: patch cell $name is already in the layout"
    }
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin kind net_name} $connections {
        if {$kind eq "port"} {
            set net [port_net $net_name]
        } elseif {[dict exists $patch_nets $net_name]} {
            set net [dict get $patch_nets $net_name]
        } else {
            if {[$block findNet $net_name] ne "NULL"} {
                error "eco: patch net $net_name is already in the layout"
            }
            set net [odb::dbNet_create $block $net_name]
            dict set patch_nets $net_name $net
        }
        [$inst findITerm $pin] connect $net
    }
    lappend new_insts $inst
}

foreach flop $new_flops {
    lassign $flop inst kind d_source
    if {[string match net:* $d_source]} {
        set net [register_net [string range $d_source 4 end]]
        lappend touched_nets $net
    } else {
        set net [port_net $d_source]
    }
    [$inst findITerm D] connect $net
}

# Every patch port must be on a net with a driver and a load
dict for {port net} $port_nets {
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } else {
            incr loads
        }
    }
    if {$drivers != 1 || $loads == 0} {
        error "eco: patch port $port is on [$net getName] with $drivers drivers and $loads loads"
    }
}
puts "eco: [llength $new_insts] new cells, [llength $spliced] spliced D pins"
global_connect

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------

# Each new cell starts at the mean place of the cells that it connects to,
# found by relaxation, since patch cells mostly connect to one another.
# Nets of more than 24 pins pull nothing.
set position [dict create]
foreach inst $new_insts {
    dict set position [$inst getName] {}
}
for {set round 0} {$round < 40} {incr round} {
    foreach inst $new_insts {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 24} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} {
                    continue
                }
                set name [$neighbour getName]
                if {[dict exists $position $name]} {
                    set place [dict get $position $name]
                    if {$place eq {}} {
                        continue
                    }
                } else {
                    set place [center $neighbour]
                }
                set sum_x [expr {$sum_x + [lindex $place 0]}]
                set sum_y [expr {$sum_y + [lindex $place 1]}]
                incr count
            }
        }
        if {$count > 0} {
            dict set position [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
}

foreach inst $new_insts {
    set place [dict get $position [$inst getName]]
    if {$place eq {}} {
        error "eco: no place for [$inst getName]"
    }
    $inst setOrient R0
    $inst setLocation [expr {int([lindex $place 0])}] [expr {int([lindex $place 1])}]
    $inst setPlacementStatus PLACED
}

# Only the new cells may move in legalization
dict for {name state} $start_state {
    [$block findInst $name] setPlacementStatus LOCKED
}
detailed_placement -max_displacement {60 30}
dict for {name state} $start_state {
    [$block findInst $name] setPlacementStatus [lindex $state 4]
}

# --------------------------------------------------------------------------
# Clock, reset, scan enable
# --------------------------------------------------------------------------

# Each new flip-flop takes the clock leaf, reset and scan enable nets of the
# nearest register file or monitor flip-flop with the same reset, all of
# them on the ungated clk_smp tree.
set neighbours {reset {} set {}}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_state $name] || ![regexp {^u_(regfile|monitor)\.} $name]} {
        continue
    }
    foreach {kind pin} {reset RESET_B set SET_B} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$inst findITerm SCE] ne "NULL"} {
            dict lappend neighbours $kind $inst
        }
    }
}

# Each new flip-flop takes the clk_smp leaf whose buffer is nearest, so that
# the leaf's wire grows least, and a leaf takes at most two new sinks. Its
# reset and scan enable come from the nearest register file or monitor
# flip-flop with the same reset. power_loaded takes all three from
# window_done, which feeds it, so that the hold check sees no skew there.
set max_leaf_sinks_added 2
set leaf_drivers {}
foreach net [$block getNets] {
    if {[string match clknet_leaf_*_clk_smp [$net getName]]} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend leaf_drivers [list $net [$iterm getInst]]
            }
        }
    }
}

set flop_pins {reset RESET_B set SET_B}
set leaf_sinks_added [dict create]
foreach flop $new_flops {
    lassign $flop inst kind d_source
    lassign [center $inst] x y
    set reset_pin [dict get $flop_pins $kind]

    set source {}
    if {[string match net:* $d_source]} {
        set source_net [register_net [string range $d_source 4 end]]
        foreach iterm [$source_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set source [$iterm getInst]
            }
        }
    }

    if {$source ne {}} {
        set neighbour $source
        set clock_net [[$source findITerm CLK] getNet]
    } else {
        set neighbour {}
        set best_distance {}
        foreach other [dict get $neighbours $kind] {
            lassign [center $other] other_x other_y
            set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
            if {$best_distance eq {} || $distance < $best_distance} {
                set neighbour $other
                set best_distance $distance
            }
        }
        set clock_net {}
        set best_distance {}
        foreach entry $leaf_drivers {
            lassign $entry net driver
            set name [$net getName]
            if {[dict exists $leaf_sinks_added $name] && [dict get $leaf_sinks_added $name] >= $max_leaf_sinks_added} {
                continue
            }
            lassign [center $driver] other_x other_y
            set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
            if {$best_distance eq {} || $distance < $best_distance} {
                set clock_net $net
                set best_distance $distance
            }
        }
    }
    if {![string match clknet_leaf_*_clk_smp [$clock_net getName]]} {
        error "eco: [$inst getName] would be clocked by [$clock_net getName], not a clk_smp leaf"
    }
    dict incr leaf_sinks_added [$clock_net getName]
    foreach {pin net} [list CLK $clock_net $reset_pin [[$neighbour findITerm $reset_pin] getNet] \
                            SCE [[$neighbour findITerm SCE] getNet]] {
        [$inst findITerm $pin] connect $net
        lappend touched_nets $net
    }
    puts "eco: [$inst getName] takes [$clock_net getName], and the reset and scan enable of [$neighbour getName]"
}

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------

# The clk_smp chains stay balanced: each takes a share of the new
# flip-flops, so that their lengths still differ by one at most. A chain's
# share goes in as one segment at the link nearest to the new flip-flops,
# where a register's Q drives the next one's scan input directly. The
# narrowed outline takes the full outline's links and order by name.
proc trace_chain {index} {
    global scan_in_port
    set block [ord::get_db_block]
    set net [[$block findBTerm "$scan_in_port\[$index\]"] getNet]
    set chain {}
    while {$net ne "NULL"} {
        set next {}
        set queue [list $net]
        while {$queue ne {}} {
            set queue [lassign $queue current]
            foreach iterm [$current getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SCD"} {
                    lappend next $inst
                } elseif {[regexp {__(buf|inv|clkbuf|clkinv|dlygate|dlymetal|clkdlybuf)} [[$inst getMaster] getName]]} {
                    set output [$inst findITerm X]
                    if {$output eq "NULL"} {
                        set output [$inst findITerm Y]
                    }
                    if {[$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
        if {[llength $next] != 1} {
            break
        }
        lappend chain [lindex $next 0]
        set net [[[lindex $next 0] findITerm Q] getNet]
    }
    return $chain
}

set smp_chains [dict get $scan_chains clk_smp]
set chain_members [dict create]
set total 0
foreach index $smp_chains {
    set members [trace_chain $index]
    dict set chain_members $index $members
    incr total [llength $members]
}
puts "eco: clk_smp chain lengths [dict map {index members} $chain_members {llength $members}]"
incr total [llength $new_flops]
set base [expr {$total / [llength $smp_chains]}]
set extra [expr {$total % [llength $smp_chains]}]

# The longest chains keep the extra place
set shares [dict create]
foreach index [lsort -command {apply {{a b} {
    upvar 1 chain_members members
    expr {[llength [dict get $members $b]] - [llength [dict get $members $a]]}
}}} $smp_chains] {
    set target [expr {$base + ($extra > 0 ? 1 : 0)}]
    if {$extra > 0} {
        incr extra -1
    }
    set share [expr {$target - [llength [dict get $chain_members $index]]}]
    if {$share < 0} {
        error "eco: chain $index is already longer than $target"
    }
    dict set shares $index $share
}

set sum_x 0.0
set sum_y 0.0
foreach flop $new_flops {
    lassign [center [lindex $flop 0]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
}
set middle_x [expr {$sum_x / [llength $new_flops]}]
set middle_y [expr {$sum_y / [llength $new_flops]}]

if {[info exists ::env(SCAN_LINKS)] && $::env(SCAN_LINKS) ne ""} {
    source $::env(SCAN_LINKS)
} else {
    set scan_links {}
    set remaining [lmap flop $new_flops {lindex $flop 0}]
    foreach index $smp_chains {
        set share [dict get $shares $index]
        if {$share == 0} {
            continue
        }
        set members [dict get $chain_members $index]
        set link {}
        set link_distance {}
        foreach previous [lrange $members 0 end-1] inst [lrange $members 1 end] {
            set scan_net [[$inst findITerm SCD] getNet]
            if {$scan_net ne [[$previous findITerm Q] getNet]} {
                continue
            }
            lassign [center $inst] x y
            set distance [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
            if {$link_distance eq {} || $distance < $link_distance} {
                set link $inst
                set link_distance $distance
            }
        }
        if {$link eq {}} {
            error "eco: chain $index has no link from Q to scan input"
        }

        # The share nearest to the link, in nearest-neighbour order from it
        set segment {}
        lassign [center $link] x y
        for {set count 0} {$count < $share} {incr count} {
            set best_index 0
            set best_distance {}
            set position 0
            foreach candidate $remaining {
                lassign [center $candidate] other_x other_y
                set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
                if {$best_distance eq {} || $distance < $best_distance} {
                    set best_index $position
                    set best_distance $distance
                }
                incr position
            }
            set next [lindex $remaining $best_index]
            lappend segment [$next getName]
            set remaining [lreplace $remaining $best_index $best_index]
            lassign [center $next] x y
        }
        lappend scan_links [list $index [$link getName] $segment]
    }
}

set stream [open $stage_dir/scan_links.tcl w]
puts $stream "# Generated by flow/eco.tcl: chain, link and segment of each clk_smp chain"
puts $stream "set scan_links {"
foreach entry $scan_links {
    puts $stream "    {$entry}"
}
puts $stream "}"
close $stream

set scan_report {}
foreach entry $scan_links {
    lassign $entry index link_name segment
    set link [find_inst $link_name]
    if {[lsearch -exact [dict get $chain_members $index] $link] < 1} {
        error "eco: $link_name is not inside chain $index"
    }
    set link_scan [$link findITerm SCD]
    set scan_net [$link_scan getNet]
    lappend touched_nets $scan_net
    foreach name $segment {
        set inst [find_inst $name]
        [$inst findITerm SCD] connect $scan_net
        set scan_net [[$inst findITerm Q] getNet]
    }
    $link_scan disconnect
    $link_scan connect $scan_net
    set length [expr {[llength [dict get $chain_members $index]] + [llength $segment]}]
    lappend scan_report "chain $index: [llength $segment] before [$link getName], $length flip-flops"
    puts "eco: [lindex $scan_report end]"
}

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------

set touched_nets [lsort -unique $touched_nets]
foreach net $touched_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
estimate_parasitics -global_routing

# Release 1.0 meets every path, so only the paths of the change can miss
# here. Repair may size and buffer only the new cells and the nets above,
# and leaves every release 1.0 cell locked in its place.
set endpoints {}
foreach inst [concat [lmap flop $new_flops {lindex $flop 0}] $spliced] {
    lappend endpoints [get_pins "[$inst getName]/D"]
}
utl::redirectFileBegin $stage_dir/eco_timing_before_repair.rpt
report_checks -to $endpoints -path_delay max -scene slow -group_path_count 5 -format end
report_checks -to $endpoints -path_delay min -scene fast -group_path_count 5 -format end
utl::redirectFileEnd

set new_names [lmap inst $new_insts {$inst getName}]
set touched_names [lmap net $touched_nets {$net getName}]
set frozen_nets {}
dict for {name net} $start_nets {
    if {[$net getSigType] eq "SIGNAL" && $name ni $touched_names} {
        lappend frozen_nets $net
        $net setDoNotTouch 1
    }
}
dict for {name state} $start_state {
    set inst [$block findInst $name]
    $inst setDoNotTouch 1
    $inst setPlacementStatus LOCKED
}

global_route -start_incremental
repair_design
repair_timing -setup -hold -hold_margin 0.03 -skip_pin_swap -skip_gate_cloning \
    -skip_buffer_removal -skip_cell_moves -skip_placing_again

set added_by_repair {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_state $name] && $name ni $new_names} {
        lappend added_by_repair $inst
    }
}
puts "eco: repair added [llength $added_by_repair] cells"
if {$added_by_repair ne {}} {
    detailed_placement -max_displacement {60 30}
    foreach inst $added_by_repair {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                lappend touched_nets $net
                if {[$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
            }
        }
    }
    set touched_nets [lsort -unique $touched_nets]
}
global_route -end_incremental

foreach net $frozen_nets {
    $net setDoNotTouch 0
}
dict for {name state} $start_state {
    set inst [$block findInst $name]
    $inst setDoNotTouch 0
    $inst setPlacementStatus [lindex $state 4]
}

global_connect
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
# Checks against release 1.0
# --------------------------------------------------------------------------

set moved {}
set resized {}
dict for {name state} $start_state {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend moved "$name removed"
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
if {$moved ne {}} {
    gate_fail "release 1.0 cells moved" $moved
}

# --------------------------------------------------------------------------
# Results
# --------------------------------------------------------------------------

set drc_violations 0
if {[file exists $stage_dir/drc.rpt]} {
    set stream [open $stage_dir/drc.rpt]
    set drc_violations [regexp -all -line {^violation type:} [read $stream]]
    close $stream
}

set stream [open $stage_dir/eco_cells.tsv w]
puts $stream "# Generated by flow/eco.tcl: cells added on the $outline outline, lower left corner in um"
puts $stream "instance\tmaster\tx_um\ty_um\torientation"
foreach inst [concat $new_insts $added_by_repair] {
    lassign [$inst getLocation] x y
    puts $stream [format "%s\t%s\t%.2f\t%.2f\t%s" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient]]
}
close $stream

set report [open $stage_dir/eco.rpt w]
puts $report [format "%-28s %s" outline            $outline]
puts $report [format "%-28s %d" cells_added        [expr {[llength $new_insts] + [llength $added_by_repair]}]]
puts $report [format "%-28s %d" flip_flops_added   [llength $new_flops]]
puts $report [format "%-28s %d" repair_cells_added [llength $added_by_repair]]
puts $report [format "%-28s %d" cells_resized      [llength $resized]]
puts $report [format "%-28s %d" cells_moved        [llength $moved]]
puts $report [format "%-28s %d" nets_rerouted      [llength $touched_nets]]
puts $report [format "%-28s %d" spliced_d_pins     [llength $spliced]]
foreach line $scan_report {
    puts $report [format "%-28s %s" scan $line]
}
puts $report [format "%-28s %d" drc_violations     $drc_violations]
puts $report [format "%-28s %d" antenna_violations $antenna_violations]
close $report

# Estimates from the global routes; final.tcl times the extracted layout
utl::redirectFileBegin $stage_dir/eco_timing.rpt
report_checks -to $endpoints -path_delay max -scene slow -group_path_count 5 -format end
report_checks -to $endpoints -path_delay min -scene fast -group_path_count 5 -format end
utl::redirectFileEnd

write_db  $stage_dir/gfc.odb
write_def $stage_dir/gfc.def
