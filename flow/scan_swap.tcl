# ==========================================================================
# scan_swap.tcl   Replace flip-flops by their mux-D scan twins
# ==========================================================================

# Each flip-flop is rebuilt under its own name, so that equivalence finds
# its registers. The scan data pins stay open until the chains are stitched
# after the first placement.
set enable_net [[$block findBTerm $scan_enable_port] getNet]
set scan_swapped 0

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp $flop_pattern [$master getName]]} {
        continue
    }
    regsub {__} [$master getName] {__s} twin_name
    set twin [$db findMaster $twin_name]
    set name [$inst getName]

    set links {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend links [[$iterm getMTerm] getName] $net
        }
    }

    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $links {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $enable_net
    incr scan_swapped
}

puts "scan: $scan_swapped flip-flops replaced by scan flip-flops"
