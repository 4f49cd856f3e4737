# Floorplan faults on a copy of the placed design

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# Turn bank 0's bitmap SRAM back to R0, so that its pins face west
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64" && [regexp {g_bank\\?\[0\\?\]} [$inst getName]]} {
        set box [$inst getBBox]
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setLocation [$box xMin] [$box yMin]
        $inst setPlacementStatus FIRM
    }
}

# Move a flop into the keep-out
set core [$block getCoreArea]
set x [expr {round([$core xMin] + 0.4 * [$core dx])}]
set y [expr {round([$core yMin] + 0.6 * [$core dy])}]
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        $inst setLocation $x $y
        break
    }
}

# Move in_valid to the north edge
set bterm [$block findBTerm in_valid]
foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
set bpin [odb::dbBPin_create $bterm]
set die [$block getDieArea]
odb::dbBox_create $bpin [$tech findLayer M5] [expr {[$die xMax] - 20 * $dbu}] [expr {[$die yMax] - 100}] \
    [expr {[$die xMax] - 20 * $dbu + 24}] [$die yMax]
$bpin setPlacementStatus PLACED

# Raise the top routing layer
set ::env(MAX_ROUTING_LAYER) M8
