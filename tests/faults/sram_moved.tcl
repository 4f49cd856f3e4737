# Fault: check-bit SRAM of bank 2 moved east

# Read the database named by FAULT_ODB and write the damaged one in its place
if {![info exists ::env(FAULT_ODB)] || ![file writable $::env(FAULT_ODB)]} {
    puts "sram_moved: FAULT_ODB is not set or can't be written"
    exit 1
}
read_db $::env(FAULT_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Move the SRAM 1.08 um east, which widens the bank's channel to 7.08 um
set moved 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_256x34" && [regexp {g_bank\\?\[2\\?\]} [$inst getName]]} {
        set x [[$inst getBBox] xMin]
        set y [[$inst getBBox] yMin]
        set status [$inst getPlacementStatus]
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x + round(1.08 * $dbu)}] $y
        $inst setPlacementStatus $status
        puts [format "sram_moved: %s moved east from x = %.3f um to %.3f um" [$inst getName] \
            [expr {$x / double($dbu)}] [expr {[[$inst getBBox] xMin] / double($dbu)}]]
        incr moved
    }
}
if {$moved != 1} {
    puts "sram_moved: found $moved check-bit SRAMs of bank 2, not 1"
    exit 1
}

write_db $::env(FAULT_ODB)
puts "sram_moved: wrote $::env(FAULT_ODB)"
