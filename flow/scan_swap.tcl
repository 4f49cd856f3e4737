# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set tie_master [$db findMaster [lindex $::env(TIELO_CELL_AND_PORT) 0]]
set tie_pin [lindex $::env(TIELO_CELL_AND_PORT) 1]
set group_limit 16

# Collect the mapped flops by register, leaving the synchronizers out of scan
set registers {}
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive flavor]} continue
    set name [$inst getName]
    if {[string match -nocase *sync* $name]} continue
    regsub {\\?\[[0-9]+\\?\][^\[]*$} $name "" register
    dict lappend registers $register [list $inst SDFHx${drive}_ASAP7_75t_$flavor]
}

# Swap each flop for its scan twin. SE and SI are tied low until the chains are
# stitched, one tie cell for every 16 bits of a register, so that the netlist
# equals the RTL in functional mode and the ties sit next to their flops.
set swapped 0
set ties 0
dict for {register flops} $registers {
    for {set first 0} {$first < [llength $flops]} {incr first $group_limit} {
        set tie [odb::dbInst_create $block $tie_master scan_tie_$ties]
        set low [odb::dbNet_create $block scan_tie_net_$ties]
        [$tie findITerm $tie_pin] connect $low
        incr ties

        foreach flop [lrange $flops $first [expr {$first + $group_limit - 1}]] {
            lassign $flop inst scan_name
            set name [$inst getName]
            set nets {}
            foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
            odb::dbInst_destroy $inst

            set scan [odb::dbInst_create $block [$db findMaster $scan_name] $name]
            dict for {pin net} $nets {
                if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
            }
            [$scan findITerm SE] connect $low
            [$scan findITerm SI] connect $low
            incr swapped
        }
    }
}

utl::info FLW 901 "Scan swap: $swapped flops in [dict size $registers] registers, $ties tie cells."
if {$swapped == 0} {
    utl::error FLW 902 "Scan swap found no DFFHQN flop to swap."
}
