# Scan chain faults on a loaded database

set block [ord::get_db_block]
set db [ord::get_db]

proc rewire {iterm net} {
    $iterm disconnect
    $iterm connect $net
}

# Find the scan flop whose SI sits on a net, with no buffer between
proc scan_flop_on {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    error "scan_damage: no scan flop on net [$net getName]"
}
proc chain_flop {chain position} {
    global block
    set inst [scan_flop_on [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    for {set step 0} {$step < $position} {incr step} {
        set inst [scan_flop_on [[$inst findITerm QN] getNet]]
    }
    return $inst
}
proc output_gate {chain} {
    global block
    foreach iterm [[[$block findBTerm "scan_out\[$chain\]"] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    error "scan_damage: no gate on scan_out\[$chain\]"
}

# Add a tie cell for the loose pins
set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] scan_damage_tie]
set tie_net [odb::dbNet_create $block scan_damage_tie_net]
[$tie findITerm L] connect $tie_net

# Skip flop 1 of chain 2: flop 2 takes its SI net and its own SI goes to the tie
set skipped [chain_flop 2 1]
set successor [chain_flop 2 2]
rewire [$successor findITerm SI] [[$skipped findITerm SI] getNet]
rewire [$skipped findITerm SI] $tie_net
puts "scan_damage: [$successor getName] skips [$skipped getName]"

# Tie SE of flop 5 of chain 4 low
set inst [chain_flop 4 5]
rewire [$inst findITerm SE] $tie_net
puts "scan_damage: SE of [$inst getName] tied low"

# Clock flop 5 of chain 1 from fab_clk
set fab_clk [[$block findBTerm fab_clk] getNet]
set inst [chain_flop 1 5]
rewire [$inst findITerm CLK] $fab_clk
puts "scan_damage: [$inst getName] clocked from fab_clk"

# Clock the lockup latch from its capturing domain
set lockup [$block findInst scan_lockup_7]
rewire [$lockup findITerm CLK] $fab_clk
puts "scan_damage: [$lockup getName] clocked from fab_clk"

# Gate scan_out[3] with core_rst_n instead of scan_en
set gate [output_gate 3]
rewire [$gate findITerm A] [[$block findBTerm core_rst_n] getNet]
puts "scan_damage: [$gate getName] input A on core_rst_n"

# End chain 6 on a synchronizer flop
foreach inst [$block getInsts] {
    if {[string match DFFHQN* [[$inst getMaster] getName]]} {
        set gate [output_gate 6]
        rewire [$gate findITerm B] [[$inst findITerm QN] getNet]
        puts "scan_damage: [$gate getName] input B on [$inst getName]"
        break
    }
}
