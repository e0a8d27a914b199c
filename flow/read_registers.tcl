# ==========================================================================
# read_registers.tcl   Capture read-data registers beside their SRAM pins
# ==========================================================================

# The capture SRAMs give read data after the falling edge of their clock,
# and each bit's register takes it at the next rising edge. Global
# placement pulled these registers several hundred um away towards the
# read multiplexer, so each one is moved to just outside the halo beside
# its dout0 pin, and legalization later puts it on the nearest free site.
set read_block [ord::get_db_block]
set read_dbu   [$read_block getDbUnitsPerMicron]
set read_gap   [expr {round(($macro_halo + $read_register_margin) * $read_dbu)}]
set read_moved 0
set read_repeater_pattern {^sky130_fd_sc_hd__(buf|inv|clkbuf|clkinv)_[0-9]+$}

foreach inst [$read_block getInsts] {
    if {[[$inst getMaster] getName] ne $capture_master} {
        continue
    }
    set macro_box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {![string match {dout0*} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        # The placer's repair may have put buffers or inverters between the
        # pin and its register; they move along with it.
        set registers {}
        set repeaters {}
        set nets [list [$iterm getNet]]
        while {$nets ne {}} {
            set nets [lassign $nets net]
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} {
                    continue
                }
                set cell [$load getInst]
                if {[regexp $read_repeater_pattern [[$cell getMaster] getName]]} {
                    lappend repeaters $cell
                    foreach output [$cell getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend nets [$output getNet]
                        }
                    }
                } elseif {[$cell findITerm CLK] ne "NULL" && [[$load getMTerm] getName] eq "D"} {
                    lappend registers $cell
                }
            }
        }
        if {[llength $registers] != 1} {
            error "[$inst getName]/[[$iterm getMTerm] getName] drives [llength $registers] registers, not one"
        }

        # The pin's edge of the macro gives the direction out of the halo.
        set pin_box [$iterm getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set distances [list \
            [expr {[$macro_box yMax] - $y}] [expr {$y - [$macro_box yMin]}] \
            [expr {$x - [$macro_box xMin]}] [expr {[$macro_box xMax] - $x}]]
        switch [lsearch $distances [tcl::mathfunc::min {*}$distances]] {
            0 { set y [expr {[$macro_box yMax] + $read_gap}] }
            1 { set y [expr {[$macro_box yMin] - $read_gap}] }
            2 { set x [expr {[$macro_box xMin] - $read_gap}] }
            3 { set x [expr {[$macro_box xMax] + $read_gap}] }
        }
        foreach cell [concat $repeaters $registers] {
            set master [$cell getMaster]
            $cell setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        }
        incr read_moved
    }
}
puts "read registers: $read_moved moved beside the dout0 pins of the capture SRAMs"
