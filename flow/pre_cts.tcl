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

# Drive the core_clk port net with a BUFx12 at the pin. The port's own driver
# is a BUFx2, which took 127 ps and a 233 ps slew over the long wire from the
# west edge to the tree's root, so the tree is built from the buffer's output.
set clock_port [$block findBTerm core_clk]
set port_net [$clock_port getNet]
set pin_box [$clock_port getBBox]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] core_clk_pin_buffer]
set tree_net [odb::dbNet_create $block core_clk_pin_tree]
$tree_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $tree_net
}
[$buffer findITerm A] connect $port_net
[$buffer findITerm Y] connect $tree_net
set core_box [$block getCoreArea]
$buffer setLocation [expr {[$core_box xMin] + 2000}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
$buffer setPlacementStatus PLACED
global_connect
utl::info FLW 925 "Clock tree: core_clk port net buffered by [[$buffer getMaster] getName]."
