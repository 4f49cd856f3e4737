# Clock tree preparation

# Estimate clock wires on M5, where the router puts them, not at the
# platform's figure, which is nearly three times M5's resistance
set_wire_rc -clock -layer M5

# Take the SRAMs off the clock for the tree builder. Left on, they get a
# macro tree of their own that is clocked well ahead of the flip-flops; the
# post-tree hook hangs each one on a nearby leaf of the register tree instead.
set block [ord::get_db_block]
set ::mca_sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set clock_pin [$inst findITerm clk]
    set net [$clock_pin getNet]
    if {$net eq "NULL"} {
        utl::error FLW 921 "SRAM [$inst getName] has no clock net."
    }
    lappend ::mca_sram_clocks [list [$inst getName] [$net getName]]
    $clock_pin disconnect
}
utl::info FLW 922 "Clock tree: [llength $::mca_sram_clocks] SRAM clock pins set aside."
