# Clock gating faults on a loaded database

set block [ord::get_db_block]

# Clock one destination slice's credit register from the core_clk port
set core_clk [[$block findBTerm core_clk] getNet]
set count 0
foreach inst [$block getInsts] {
    if {[string match {g_dest\\\[5\\\].g_slice.u_dest.credit\\\[*} [$inst getName]]} {
        set clock [$inst findITerm CLK]
        $clock disconnect
        $clock connect $core_clk
        incr count
    }
}
if {$count == 0} { error "gating_damage: no credit flop of destination 5" }
puts "gating_damage: $count credit flops of destination 5 clocked from core_clk"
