# Placement faults on a copy of the placed design

set block [ord::get_db_block]

# Push bank 1's check-bit SRAM off the grid, over its neighbor and past the core
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_256x34" && [regexp {g_bank\\?\[1\\?\]} [$inst getName]]} {
        set box [$inst getBBox]
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {[$box xMin] + 4001}] [expr {[$box yMin] - 3000}]
    }
}

# Cut the clock of one flop and the supply of one buffer
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm CLK] disconnect
        break
    }
}
foreach inst [$block getInsts] {
    if {[string match BUF* [[$inst getMaster] getName]]} {
        [$inst findITerm VDD] disconnect
        break
    }
}
