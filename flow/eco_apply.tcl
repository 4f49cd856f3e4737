# Threshold-voltage swaps on the routed database

read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
set block [ord::get_db_block]

# Note which nets are routed
set routed {}
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { dict set routed [$net getName] 1 }
}

# Swap each cell to its new threshold voltage, the same cell in another flavor
proc swap {name master new_master} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 936 "ECO: no cell $name in the routed database."
    }
    if {[[$inst getMaster] getName] ne $master} {
        utl::error FLW 937 "ECO: $name is [[$inst getMaster] getName], not $master."
    }
    if {[regsub {_ASAP7_75t_(R|L|SL)$} $master ""] ne [regsub {_ASAP7_75t_(R|L|SL)$} $new_master ""]} {
        utl::error FLW 938 "ECO: $name from $master to $new_master is not a threshold swap."
    }
    $inst swapMaster [[ord::get_db] findMaster $new_master]
    incr ::eco_swaps
}
set ::eco_swaps 0
source $::env(RESULTS_DIR)/5_4_eco_swaps.tcl

# Check that every routed net kept its wires
set lost {}
dict for {name flag} $routed {
    if {[[$block findNet $name] getWire] eq "NULL"} { lappend lost $name }
}
if {[llength $lost] > 0} {
    utl::error FLW 939 "ECO: [llength $lost] nets lost their wires: [lrange $lost 0 9]"
}

# Tie the supply pins of every cell. Global route's repair left 1,590 of them
# open in run full_8c7a2c6.
global_connect
utl::info FLW 941 "ECO: $::eco_swaps threshold-voltage swaps made on the routed database, every routed net kept."
write_db $::env(RESULTS_DIR)/5_4_eco.odb
