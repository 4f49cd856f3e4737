# Registers on port paths

# Flip-flops reached from a port through combinational cells, by instance
# name. Clock gates, latches and SRAMs end the search without counting.
proc register_cone {port direction} {
    set block [ord::get_db_block]
    set found [dict create]
    set seen [dict create]
    set nets [list [[$block findBTerm $port] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {$direction eq "in" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [regexp {^(DHL|DLL|ICG)} [$master getName]]} continue
            if {[regexp {^(SDF|DFF)} [$master getName]]} {
                dict set found [$inst getName] 1
                continue
            }
            foreach other [$inst getITerms] {
                if {$direction eq "in" ? [$other isOutputSignal] : [$other isInputSignal]} {
                    lappend nets [$other getNet]
                }
            }
        }
    }
    return [dict keys $found]
}

# Registers of every functional port, by instance name. Clocks, resets and the
# scan ports, which are quiet in functional mode, are left out.
proc port_registers {} {
    set registers [dict create]
    foreach bterm [[ord::get_db_block] getBTerms] {
        set port [$bterm getName]
        if {[regexp {^(core_clk|fab_clk|core_rst_n|fab_rst_n|scan_)} $port]} continue
        set direction [expr {[$bterm getIoType] eq "INPUT" ? "in" : "out"}]
        foreach name [register_cone $port $direction] {
            dict set registers $name 1
        }
    }
    return $registers
}
