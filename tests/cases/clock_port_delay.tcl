# Late clock on one port register

# Put four delay cells between one in_valid register and its clock, about
# 150 ps, so that the clock report must flag the register
set block [ord::get_db_block]
set db [ord::get_db]
set register [$block findInst [lindex [register_cone in_valid in] 0]]
set clock_pin [$register findITerm CLK]
set net [$clock_pin getNet]
set box [$register getBBox]
for {set stage 0} {$stage < 4} {incr stage} {
    set delay [odb::dbInst_create $block [$db findMaster HB4xp67_ASAP7_75t_L] clock_delay_$stage]
    $delay setLocation [$box xMin] [$box yMin]
    $delay setPlacementStatus PLACED
    [$delay findITerm A] connect $net
    set net [odb::dbNet_create $block clock_delay_net_$stage]
    [$delay findITerm Y] connect $net
}
$clock_pin disconnect
$clock_pin connect $net
estimate_parasitics -placement
puts "clock_port_delay: [$register getName] now clocked through four delay cells"
