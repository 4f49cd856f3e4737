# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8
set column_width 12.0
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set gate_master [$db findMaster AND2x2_ASAP7_75t_L]

# Follow a clock net back through clock gates to its clock port
proc clock_port {net} {
    for {set depth 0} {$depth < 8} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match ICG* [[$driver getMaster] getName]]} {
            return ""
        }
        set net [[$driver findITerm CLK] getNet]
    }
    return ""
}

# Collect the scan flops of each clock domain with their places
set domains [dict create core_clk {} fab_clk {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $domains $port]} {
        utl::error FLW 911 "Scan flop [$inst getName] is clocked from '$port', not from a clock port."
    }
    set box [$inst getBBox]
    dict lappend domains $port [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set core_flops [dict get $domains core_clk]
set fab_flops [dict get $domains fab_clk]
set total [expr {[llength $core_flops] + [llength $fab_flops]}]
utl::info FLW 912 "Scan stitch: [llength $core_flops] core_clk and [llength $fab_flops] fab_clk flops."

# Order flops along columns, up one column and down the next, so neighbors in a
# chain sit close together
proc serpentine {flops width dbu} {
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y
        set column [expr {int($x / ($width * $dbu))}]
        set key [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $column $key $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}
set core_order [serpentine $core_flops $column_width $dbu]
set fab_order [serpentine $fab_flops $column_width $dbu]

# Share the flops out so that chain lengths differ by one at most. The last
# chain ends in the east, next to the AHB slave, and takes the fab_clk flops
# behind a lockup latch.
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend lengths [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
}
set chains {}
set first 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [lindex $lengths $chain]
    if {$chain == $chain_count - 1} {
        set length [expr {$length - [llength $fab_order]}]
    }
    lappend chains [lrange $core_order $first [expr {$first + $length - 1}]]
    incr first $length
}
if {$first != [llength $core_order]} {
    utl::error FLW 913 "Scan stitch left [expr {[llength $core_order] - $first}] core_clk flops out."
}

# Place a new cell at a flop's spot; detailed placement legalizes it later
proc place_near {inst anchor} {
    set box [$anchor getBBox]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
}

# Free the scan pins from their tie cells, then drop ties left without a load
set scan_en [[$block findBTerm scan_en] getNet]
foreach chain $chains {
    foreach inst $chain {
        foreach pin {SI SE} { [$inst findITerm $pin] disconnect }
    }
}
foreach inst $fab_order {
    foreach pin {SI SE} { [$inst findITerm $pin] disconnect }
}
set removed_ties 0
foreach inst [$block getInsts] {
    if {![string match scan_tie_* [$inst getName]]} continue
    set net ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
    }
    if {$net ne "" && $net ne "NULL" && [llength [$net getITerms]] == 1} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed_ties
    }
}

# Stitch each chain from its scan_in port to a gate on its scan_out port. The
# gate holds scan_out at 0 while scan_en is low, as in the RTL.
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lindex $chains $chain]
    if {$chain == $chain_count - 1} {
        set members [concat $members $fab_order]
    }
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set position 0
    foreach inst $members {
        # Pass from core_clk to fab_clk through a latch open in the low phase
        if {$position == [llength [lindex $chains $chain]] && $position > 0} {
            set last [lindex $members [expr {$position - 1}]]
            set lockup [odb::dbInst_create $block $lockup_master scan_lockup_$chain]
            set lockup_net [odb::dbNet_create $block scan_lockup_net_$chain]
            [$lockup findITerm D] connect $previous
            [$lockup findITerm CLK] connect [[$last findITerm CLK] getNet]
            [$lockup findITerm Q] connect $lockup_net
            # Place it beside the last core flop, which gives it both its
            # clock and its data. Beside the first fab flop, 25 um from that
            # clock leaf, its clock pin saw a 139 ps slew in run full_aac10d4.
            place_near $lockup $last
            set previous $lockup_net
            puts $report "$chain lockup [$lockup getName]"
        }
        [$inst findITerm SI] connect $previous
        [$inst findITerm SE] connect $scan_en
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block scan_chain_net_${chain}_$position]
            [$inst findITerm QN] connect $previous
        }
        puts $report "$chain $position [$inst getName]"
        incr position
    }

    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$out_net getITerms] {
        set tie [$iterm getInst]
        $iterm disconnect
        if {[string match TIE* [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
    }
    set gate [odb::dbInst_create $block $gate_master scan_out_gate_$chain]
    [$gate findITerm A] connect $scan_en
    [$gate findITerm B] connect $previous
    [$gate findITerm Y] connect $out_net
    place_near $gate [lindex $members end]
    utl::info FLW 914 "Scan chain $chain: $position flops."
}
close $report

# Buffer the scan ports. The flow buffered the other ports before the chains
# existed, and run full_aac10d4 found ten scan ports wired straight to logic.
set port_buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set core [$block getCoreArea]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    foreach port_name [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
        set port [$block findBTerm $port_name]
        set port_net [$port getNet]
        set inner_net [odb::dbNet_create $block [string map {[ _ ] ""} $port_name]_buffered]
        set buffer [odb::dbInst_create $block $port_buffer_master [string map {[ _ ] ""} $port_name]_port_buffer]
        foreach iterm [$port_net getITerms] {
            $iterm disconnect
            $iterm connect $inner_net
        }
        if {[$port getIoType] eq "INPUT"} {
            [$buffer findITerm A] connect $port_net
            [$buffer findITerm Y] connect $inner_net
        } else {
            [$buffer findITerm A] connect $inner_net
            [$buffer findITerm Y] connect $port_net
        }
        set pin_box [$port getBBox]
        set x [expr {max([$core xMin], min([$core xMax] - $dbu, ([$pin_box xMin] + [$pin_box xMax]) / 2))}]
        set y [expr {max([$core yMin], min([$core yMax] - $dbu, ([$pin_box yMin] + [$pin_box yMax]) / 2))}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
    }
}
global_connect
utl::info FLW 915 "Scan stitch: $total flops in $chain_count chains, $removed_ties tie cells removed."
