# Repair after the clock tree

set block [ord::get_db_block]

# Follow a clock net up through buffers and inverters to its port. A clock
# gate on the way means a gated branch, which gives no port name.
proc ungated_port {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
            return ""
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

# Collect the leaf buffers of each ungated tree, the ones that clock flip-flops
# or clock gates. Most flip-flops sit behind gates, so leaves that drive flops
# alone are few and lay up to 135 um from some SRAMs in run full_569b860.
set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} continue
    set flops 0
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[regexp {^(SDFH|ICG)} [[[$iterm getInst] getMaster] getName]]} {
            incr flops
        }
    }
    if {$flops == 0 || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    set port [ungated_port $net]
    if {$port eq ""} continue
    set box [$driver getBBox]
    dict lappend leaves $port [list $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Hang each SRAM on the nearest leaf of its clock's tree
foreach entry $::mca_sram_clocks {
    lassign $entry name port
    if {![dict exists $leaves $port]} {
        utl::error FLW 923 "No leaf of the $port tree was found for SRAM $name."
    }
    set clock_pin [[$block findInst $name] findITerm clk]
    set pin_box [$clock_pin getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach leaf [dict get $leaves $port] {
        lassign $leaf net x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }

    # Drive the pin from its own buffer beside the macro. Hung straight on a
    # leaf up to 57 um away, the SRAM clock pins saw slews up to 255 ps at
    # the typical corner in run full_8954610.
    set macro_box [[$block findInst $name] getBBox]
    set dbu [$block getDbUnitsPerMicron]
    if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
        set buffer_x [expr {[$macro_box xMin] - 2 * $dbu}]
    } else {
        set buffer_x [expr {[$macro_box xMax] + $dbu / 2}]
    }
    set buffer_name [string map {\\ "" [ _ ] _ . _} $name]_clock_buffer
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $buffer_name]
    set buffer_net [odb::dbNet_create $block ${buffer_name}_net]
    $buffer_net setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $buffer_net
    $clock_pin connect $buffer_net
    $buffer setLocation $buffer_x $pin_y
    $buffer setPlacementStatus PLACED
    utl::info FLW 924 "SRAM $name clocked through $buffer_name from [$best getName], [format %.1f [expr {$best_distance / double($dbu)}]] um away."
}
global_connect

# Read the constraints again, now against the built tree
set ::clock_tree_built 1
source $::env(MCA_SDC)
estimate_parasitics -placement

# Repair setup and hold, then legalize what moved
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
