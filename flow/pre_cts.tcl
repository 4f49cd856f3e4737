# Clock tree preparation

source [file join [file dirname [info script]] repair_cells.tcl]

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

# Place each clock gate at the centroid of the flip-flops it clocks, or beside
# the macro or keep-out that covers that point. Placement pulls a gate toward
# its enable logic instead: in a trial of this flow the input stage's gate sat
# 123 um east of its registers at the west edge, and its output net had a
# 434 ps slew after global route.
set dbu [$block getDbUnitsPerMicron]
set obstacles {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set moved 0
set distance_sum 0.0
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set net [[$gate findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set sinks 0
    set sum_x 0
    set sum_y 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set box [[$iterm getInst] getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
        incr sinks
    }
    if {$sinks == 0} continue
    set x [expr {$sum_x / $sinks}]
    set y [expr {$sum_y / $sinks}]
    foreach obstacle $obstacles {
        lassign $obstacle x0 y0 x1 y1
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
        set sides [list [list [expr {$x - $x0}] [expr {$x0 - 2 * $dbu}] $y] [list [expr {$x1 - $x}] [expr {$x1 + $dbu}] $y] \
            [list [expr {$y - $y0}] $x [expr {$y0 - $dbu}]] [list [expr {$y1 - $y}] $x [expr {$y1 + $dbu}]]]
        lassign [lindex [lsort -real -index 0 $sides] 0] gap x y
    }
    set box [$gate getBBox]
    set distance_sum [expr {$distance_sum + (abs($x - [$box xMin]) + abs($y - [$box yMin])) / double($dbu)}]
    $gate setLocation [expr {int($x)}] [expr {int($y)}]
    $gate setPlacementStatus PLACED
    incr moved
}
detailed_placement
utl::info FLW 965 [format "Clock tree: %d clock gates placed at their flip-flops, %.1f um moved on average." \
    $moved [expr {$moved ? $distance_sum / $moved : 0}]]
