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

# Move a leaf buffer to the centroid of its sinks where it lies more than
# 10 um from it, or where the way there crosses a macro or the keep-out. In
# small gated trees the tree builder leaves the leaf buffers at the branch
# points of its H-tree, which lay up to 61 um from their sinks' centroid in
# run full_8c7a2c6 and gave clock slews up to 87 ps at the typical corner. In
# run full_aac10d4 leaf nets that ran round the keep-out gave up to 193 ps.
set leaf_reach 10.0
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
proc crosses_obstacle {x0 y0 x1 y1 obstacles} {
    for {set step 1} {$step < 50} {incr step} {
        set x [expr {$x0 + ($x1 - $x0) * $step / 50.0}]
        set y [expr {$y0 + ($y1 - $y0) * $step / 50.0}]
        foreach obstacle $obstacles {
            lassign $obstacle left bottom right top
            if {$x > $left && $x < $right && $y > $bottom && $y < $top} { return 1 }
        }
    }
    return 0
}
# Recognize the tree builder's balancing loads, inverters with a free output.
# They move with their leaf buffer.
proc dummy_load {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] eq "NULL"} { return 1 }
    }
    return 0
}

# Give a port register that lies more than 40 um from the other flip-flops
# of its leaf a leaf buffer of its own: a copy of its leaf's buffer, driven
# from the same net and placed at the register. In run full_fc54159 the tree
# builder put u_update.deq_valid_q on one leaf with six SRAM control
# registers 69 um away, the leaf move below took the buffer to them, and the
# register's clock pin read 119 ps of slew at the typical corner and 70 ps
# late at the slow one, against limits of 60 and 50. That build had two port
# registers beyond 40 um (69 and 74 um) and none from 29 to 40.
source [file join [file dirname [info script]] port_registers.tcl]
set port_leaf_reach 40.0
proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set split 0
foreach name [dict keys [port_registers]] {
    set register [$block findInst $name]
    set clock_pin [$register findITerm CLK]
    set net [$clock_pin getNet]
    if {$net eq "NULL"} continue
    set driver ""
    set others 0
    set sum_x 0
    set sum_y 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            set driver $inst
            continue
        }
        if {$inst eq $register || ![regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]} continue
        lassign [inst_center $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr others
    }
    if {$driver eq "" || $others == 0 || ![string match BUF* [[$driver getMaster] getName]]} continue
    lassign [inst_center $register] x y
    set distance [expr {(abs($x - $sum_x / $others) + abs($y - $sum_y / $others)) / double($dbu)}]
    if {$distance <= $port_leaf_reach} continue
    set buffer_name [string map {\\ "" [ _ ] _ . _ \$ _} $name]_leaf
    set buffer [odb::dbInst_create $block [$driver getMaster] $buffer_name]
    set buffer_net [odb::dbNet_create $block ${buffer_name}_net]
    $buffer_net setSigType CLOCK
    [$buffer findITerm A] connect [[$driver findITerm A] getNet]
    [$buffer findITerm Y] connect $buffer_net
    $clock_pin disconnect
    $clock_pin connect $buffer_net
    set box [$register getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    incr split
    utl::info FLW 948 [format "Clock tree: port register %s, %.1f um from the other flip-flops of %s, gets leaf buffer %s." \
        $name $distance [$net getName] $buffer_name]
}
utl::info FLW 949 "Clock tree: $split port registers given leaf buffers of their own."
global_connect

# Split a leaf whose sinks lie in places more than 40 um apart. The leaf
# move below takes each leaf buffer to the centroid of its sinks, which for
# such a leaf lies between them. In run full_1c1067d one leaf of
# u_table.s3_clk drove six registers at x = 130 um and one at x = 18 um,
# 100 um from its buffer, and one of u_admit.s7_clk drove registers at
# x = 26, 133 to 137 and 156 um; two of those clock pins read up to 68.9 ps
# of slew at the typical corner, against the kit's 60 ps. The sinks are
# grouped in name order: each group takes the sinks within 40 um of its
# first sink. The largest group keeps the leaf's buffer and its dummy loads;
# each other group gets a copy of the buffer, driven from the same net and
# placed at the group's centroid. The tree builder's delay chains are left
# as they are. A split of the same kind on the routed database (commit
# f85624f) ended its detailed routing with 1,348 markers. Run alone on the
# finished clock tree database of run full_1c1067d, this split found 15
# leaves and added 17 buffers; it has not yet run in the flow.
set leaf_group_reach [expr {40.0 * $dbu}]
proc manhattan {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
set leaf_splits {}
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getNets]] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set sinks {}
    set leaf 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$iterm isOutputSignal]} {
            set driver $inst
        } elseif {[regexp {^(SDF|DFF|DHL|DLL|ICG)} $master]} {
            lappend sinks [list [$inst getName] $iterm [inst_center $inst]]
        } elseif {![regexp {^(BUF|INV|CKINV)} $master] || ![dummy_load $inst]} {
            set leaf 0
        }
    }
    if {!$leaf || $driver eq "" || [llength $sinks] < 2 || ![string match BUF* [[$driver getMaster] getName]]} continue
    # The tree builder's delay chains keep their shape
    if {[string match delaybuf* [$driver getName]]} continue
    set rest [lsort -index 0 $sinks]
    set groups {}
    while {[llength $rest] > 0} {
        set first [lindex $rest 0]
        set group {}
        set others {}
        foreach sink $rest {
            if {[manhattan [lindex $sink 2] [lindex $first 2]] <= $leaf_group_reach} {
                lappend group $sink
            } else {
                lappend others $sink
            }
        }
        lappend groups $group
        set rest $others
    }
    if {[llength $groups] > 1} { lappend leaf_splits [list $net $driver $groups] }
}
set leaf_buffers 0
foreach entry $leaf_splits {
    lassign $entry net driver groups
    set keep 0
    for {set index 1} {$index < [llength $groups]} {incr index} {
        if {[llength [lindex $groups $index]] > [llength [lindex $groups $keep]]} { set keep $index }
    }
    set upper [[$driver findITerm A] getNet]
    for {set index 0} {$index < [llength $groups]} {incr index} {
        if {$index == $keep} continue
        set group [lindex $groups $index]
        set name [$driver getName]_split_[expr {$index + 1}]
        set buffer [odb::dbInst_create $block [$driver getMaster] $name]
        set buffer_net [odb::dbNet_create $block ${name}_net]
        $buffer_net setSigType CLOCK
        [$buffer findITerm A] connect $upper
        [$buffer findITerm Y] connect $buffer_net
        set sum_x 0
        set sum_y 0
        foreach sink $group {
            lassign $sink - iterm at
            $iterm disconnect
            $iterm connect $buffer_net
            set sum_x [expr {$sum_x + [lindex $at 0]}]
            set sum_y [expr {$sum_y + [lindex $at 1]}]
        }
        $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        incr leaf_buffers
        utl::info FLW 950 [format "Clock tree: %d of the %d sinks of %s form a group of their own and get leaf buffer %s." \
            [llength $group] [expr {[llength [concat {*}$groups]]}] [$net getName] $name]
    }
}
utl::info FLW 951 "Clock tree: [llength $leaf_splits] leaves split, $leaf_buffers leaf buffers added."
global_connect

set moved 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set sinks 0
    set sum_x 0
    set sum_y 0
    set leaf 1
    set loads {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set box [$inst getBBox]
        if {[$iterm isOutputSignal]} {
            set driver $inst
            continue
        }
        if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
            if {[dummy_load $inst]} {
                lappend loads $inst
                continue
            }
            set leaf 0
        }
        if {[[$inst getMaster] isBlock]} { set leaf 0 }
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
        incr sinks
    }
    if {!$leaf || $sinks == 0 || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    set x [expr {$sum_x / $sinks}]
    set y [expr {$sum_y / $sinks}]
    set box [$driver getBBox]
    set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set reach [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]
    if {$reach <= $leaf_reach && ![crosses_obstacle $driver_x $driver_y $x $y $obstacles]} continue
    foreach obstacle $obstacles {
        lassign $obstacle x0 y0 x1 y1
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
        set sides [list [list [expr {$x - $x0}] [expr {$x0 - $dbu}] $y] [list [expr {$x1 - $x}] [expr {$x1 + $dbu}] $y] \
            [list [expr {$y - $y0}] $x [expr {$y0 - $dbu}]] [list [expr {$y1 - $y}] $x [expr {$y1 + $dbu}]]]
        lassign [lindex [lsort -real -index 0 $sides] 0] gap x y
    }
    foreach inst [concat $driver $loads] {
        $inst setLocation [expr {int($x)}] [expr {int($y)}]
        $inst setPlacementStatus PLACED
    }
    incr moved
}
utl::info FLW 926 "Clock tree: $moved leaf buffers moved to their sinks."
detailed_placement

# Read the constraints against the built tree
set ::clock_tree_built 1
source $::env(MCA_SDC)
estimate_parasitics -placement

# Balance the clock gates by delay. The tree builder balances the gated
# subtrees on its own estimate, which left the gates' register means from
# -55 to +58 ps about the mean register arrival in run clean_708df7c. A gate
# more than 20 ps early at the slow corner gets BUFx12 stages at its clock
# input. A gate more than 20 ps late loses the builder's delay buffers from its
# own chain, where each one drives a single pin, so no other net takes load.
# Moving late gates up the tree instead piled them onto one net in a trial of
# this flow and made them later. Each pass measures again.
proc clock_gate_of {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} { return $driver }
        if {![string match BUF* $master]} { return "" }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}
proc private_delay_buffers {gate} {
    set buffers {}
    set net [[$gate findITerm CLK] getNet]
    while {[llength [$net getITerms]] == 2 && [llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match delaybuf_* [$driver getName]]} break
        lappend buffers $driver
        set net [[$driver findITerm A] getNet]
    }
    return $buffers
}
proc gate_offsets {} {
    set block [ord::get_db_block]
    lassign [::clock_arrival::measure core_clk] clock_name arrivals means
    set mean [dict get $means slow]
    set gate_of [dict create]
    set offsets [dict create]
    dict for {pin corners} $arrivals {
        set clock_pin [[sta::sta_to_db_inst [$pin instance]] findITerm CLK]
        if {$clock_pin eq "NULL"} continue
        set net [$clock_pin getNet]
        if {![dict exists $gate_of [$net getName]]} {
            set gate [clock_gate_of $net]
            dict set gate_of [$net getName] [expr {$gate eq "" ? "" : [$gate getName]}]
        }
        set name [dict get $gate_of [$net getName]]
        if {$name ne ""} { dict lappend offsets $name [expr {([dict get $corners slow] - $mean) * 1e12}] }
    }
    return [dict map {name values} $offsets { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }]
}
# Pad and trim the gates, up to three passes. One BUFx12 stage is taken as
# 22 ps, what each fab_clk delay stage adds at the slow corner.
set gate_window 20.0
set gate_stage 22.0
for {set pass 1} {$pass <= 4} {incr pass} {
    set offsets [gate_offsets]
    set values [dict values $offsets]
    utl::info FLW 942 [format "Clock tree: gate balance pass %d, %d gate means from %+.1f to %+.1f ps about the register mean at the slow corner." \
        $pass [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    if {$pass == 4} break
    set delayed 0
    set removed 0
    set left {}
    dict for {name offset} $offsets {
        if {abs($offset) <= $gate_window} continue
        set gate [$block findInst $name]
        set clock_pin [$gate findITerm CLK]
        set stages [expr {min(3, max(1, int(round(abs($offset) / $gate_stage))))}]

        # Delay an early gate
        if {$offset < 0} {
            set box [$gate getBBox]
            for {set stage 1} {$stage <= $stages} {incr stage} {
                set buffer_name [string map {\\ "" [ _ ] _ . _} $name]_balance_${pass}_$stage
                set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] $buffer_name]
                set buffer_net [odb::dbNet_create $block ${buffer_name}_net]
                $buffer_net setSigType CLOCK
                [$buffer findITerm A] connect [$clock_pin getNet]
                [$buffer findITerm Y] connect $buffer_net
                $clock_pin disconnect
                $clock_pin connect $buffer_net
                $buffer setLocation [$box xMin] [$box yMin]
                $buffer setPlacementStatus PLACED
            }
            utl::info FLW 943 [format "Clock tree: clock gate %s at %+.1f ps gets %d delay stages." $name $offset $stages]
            incr delayed
            continue
        }

        # Shorten a late gate's own chain
        set chain [private_delay_buffers $gate]
        if {[llength $chain] == 0} {
            lappend left [list $name $offset]
            continue
        }
        set names {}
        foreach buffer [lrange $chain 0 [expr {$stages - 1}]] {
            set input_net [[$buffer findITerm A] getNet]
            set output_net [[$buffer findITerm Y] getNet]
            lappend names [$buffer getName]
            $clock_pin disconnect
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $output_net
            $clock_pin connect $input_net
            incr removed
        }
        utl::info FLW 944 [format "Clock tree: clock gate %s at %+.1f ps loses delay buffers %s." $name $offset [join $names ", "]]
    }
    if {[llength $left]} {
        lassign [lindex [lsort -real -index 1 $left] end] name offset
        utl::info FLW 945 [format "Clock tree: %d late clock gates have no delay buffer of their own and are left as they are, the latest %s at %+.1f ps." \
            [llength $left] $name $offset]
    }
    if {$delayed + $removed == 0} break

    # Legalize and measure again
    global_connect
    detailed_placement
    estimate_parasitics -placement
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
estimate_parasitics -placement

# Move each SRAM to the leaf within 60 um of its clock pin that brings the pin
# nearest the mean register arrival at the slow corner. On the nearest leaf the
# SRAM clock pins lay from 320 to 467 ps in run clean_708df7c against a mean of
# 405 ps, since a leaf ahead of a clock gate is early and one behind the
# tree's delay chain is late. The stage through the SRAM's buffer is taken from
# its present leaf and held for every candidate, though it grows with the wire
# to the leaf, so a second pass measures again.
proc slow_arrival {iterm} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times core_clk slow]} { return "" }
    return [expr {[dict get $times core_clk slow] * 1e12}]
}
proc output_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}
set sram_reach [expr {60 * $dbu}]
for {set pass 1} {$pass <= 2} {incr pass} {
    set target [expr {[dict get [lindex [::clock_arrival::measure core_clk] 2] slow] * 1e12}]
    set moves {}

    # Choose each SRAM's leaf
    foreach entry $::mca_sram_clocks {
        lassign $entry name port
        set clock_pin [[$block findInst $name] findITerm clk]
        set input [[$block findInst [string map {\\ "" [ _ ] _ . _} $name]_clock_buffer] findITerm A]
        set current [$input getNet]
        set stage [expr {[slow_arrival $clock_pin] - [slow_arrival [output_of $current]]}]
        set pin_box [$clock_pin getBBox]
        set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set best $current
        set best_error [expr {abs([slow_arrival $clock_pin] - $target)}]
        foreach leaf [dict get $leaves $port] {
            lassign $leaf net x y
            if {abs($x - $pin_x) + abs($y - $pin_y) > $sram_reach} continue
            set arrival [slow_arrival [output_of $net]]
            if {$arrival eq ""} continue
            set error [expr {abs($arrival + $stage - $target)}]
            if {$error < $best_error} {
                set best $net
                set best_error $error
            }
        }
        if {$best ne $current} { lappend moves [list $name $input $best $best_error] }
    }

    # Move the buffer inputs
    foreach move $moves {
        lassign $move name input net error
        $input disconnect
        $input connect $net
        utl::info FLW 946 [format "SRAM %s moves to %s, predicted %.1f ps from the register mean." $name [$net getName] $error]
    }
    if {[llength $moves] == 0} break
    global_connect
    detailed_placement
    estimate_parasitics -placement
}

# Report the SRAM clock range
set target [expr {[dict get [lindex [::clock_arrival::measure core_clk] 2] slow] * 1e12}]
set sram_arrivals [lmap entry $::mca_sram_clocks { slow_arrival [[$block findInst [lindex $entry 0]] findITerm clk] }]
utl::info FLW 947 [format "Clock tree: SRAM clock pins from %.1f to %.1f ps at the slow corner, register mean %.1f ps." \
    [tcl::mathfunc::min {*}$sram_arrivals] [tcl::mathfunc::max {*}$sram_arrivals] $target]

# Read the constraints again, now with the SRAMs on the tree
source $::env(MCA_SDC)
estimate_parasitics -placement

# Delay the fab_clk tree to the core_clk tree's mean arrival. The fabric tree
# is far smaller, and was 300 ps shorter in run full_aac10d4, where shift
# mode, with one scan clock on both ports, missed hold by 352 ps on the
# bridge's crossings and by 205 ps at the AHB outputs. Each stage is a BUFx12
# at the root, like the tree builder's own delay buffers, and stages are
# added while the gap at the slow corner is at least one stage.
set fab_port_net [[$block findBTerm fab_clk] getNet]
set root_box [[lindex [$fab_port_net getITerms] 0] getBBox]
set stage 0
set gap [expr {[mean_clock_arrival core_clk slow] - [mean_clock_arrival fab_clk slow]}]
set stage_delay 0
while {$stage < 40 && ($stage_delay == 0 || $gap >= $stage_delay)} {
    incr stage
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] fab_clk_delay_$stage]
    set stage_net [odb::dbNet_create $block fab_clk_delay_net_$stage]
    $stage_net setSigType CLOCK
    foreach iterm [$fab_port_net getITerms] {
        $iterm disconnect
        $iterm connect $stage_net
    }
    [$buffer findITerm A] connect $fab_port_net
    [$buffer findITerm Y] connect $stage_net
    $buffer setLocation [$root_box xMin] [$root_box yMin]
    $buffer setPlacementStatus PLACED
    global_connect
    estimate_parasitics -placement
    set new_gap [expr {[mean_clock_arrival core_clk slow] - [mean_clock_arrival fab_clk slow]}]
    set stage_delay [expr {$gap - $new_gap}]
    set gap $new_gap
    utl::info FLW 927 [format "Clock tree: fab_clk delay stage %d, %.1f ps, core_clk leads by %.1f ps at the slow corner." $stage $stage_delay $gap]
    if {$stage_delay <= 0} {
        utl::error FLW 928 "A fab_clk delay stage added no delay."
    }
}
utl::info FLW 929 [format "Clock tree: core_clk leads fab_clk by %.1f ps at the slow corner and %.1f ps at the fast corner." \
    $gap [expr {[mean_clock_arrival core_clk fast] - [mean_clock_arrival fab_clk fast]}]]
detailed_placement
source $::env(MCA_SDC)
estimate_parasitics -placement

# Bring the port registers of core_clk within 30 ps of the mean register
# arrival at the slow corner, against a limit of 50 ps. In run full_8c7a2c6
# the ungated dequeue registers at the north pins were clocked 51 ps early.
# An early group gets a buffer of its own behind its leaf, and a late group
# moves up to the input of its leaf buffer. Where every port register behind
# a clock gate is early, by any amount, the gate's clock input gets the buffer
# instead, which also gives its enable more time. With leaf buffers alone, the
# enable of the input stage's gate, from in_valid, missed setup by 43 ps after
# global route in a trial of this flow. Each pass measures again.
source [file join [file dirname [info script]] port_registers.tcl]
set port_names [port_registers]
set port_window 30.0
set changed_passes 0
proc delay_clock_pin {clock_pin buffer_name} {
    set block [ord::get_db_block]
    set net [$clock_pin getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $buffer_name]
    set buffer_net [odb::dbNet_create $block ${buffer_name}_net]
    $buffer_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffer_net
    $clock_pin disconnect
    $clock_pin connect $buffer_net
    set box [[$clock_pin getInst] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    return $buffer_net
}
for {set pass 1} {$pass <= 3} {incr pass} {
    lassign [::clock_arrival::measure core_clk] clock_name arrivals means
    set mean [dict get $means slow]
    set groups [dict create]
    set gate_offsets [dict create]
    dict for {pin corners} $arrivals {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {![dict exists $port_names [$inst getName]]} continue
        set offset [expr {([dict get $corners slow] - $mean) * 1e12}]
        set clock_pin [$inst findITerm CLK]
        set gate [clock_gate_of [$clock_pin getNet]]
        if {$gate ne ""} { dict lappend gate_offsets [$gate getName] $offset }
        if {abs($offset) <= $port_window} continue
        set side [expr {$offset < 0 ? "early" : "late"}]
        dict lappend groups [list $side [[$clock_pin getNet] getName]] [list $inst $offset]
    }
    set early_gates {}
    dict for {name offsets} $gate_offsets {
        if {[tcl::mathfunc::max {*}$offsets] < 0} { lappend early_gates $name }
    }
    if {[dict size $groups] == 0 && [llength $early_gates] == 0} break
    incr changed_passes
    foreach name $early_gates {
        set offsets [dict get $gate_offsets $name]
        set gate [$block findInst $name]
        set buffer_name [string map {\\ "" [ _ ] _ . _} $name]_port_delay_$pass
        delay_clock_pin [$gate findITerm CLK] $buffer_name
        utl::info FLW 964 [format "Clock tree: clock gate %s with %d port registers at %+.1f ps or earlier gets delay buffer %s." \
            $name [llength $offsets] [tcl::mathfunc::max {*}$offsets] $buffer_name]
    }
    dict for {key members} $groups {
        lassign $key side net_name
        set net [$block findNet $net_name]
        set offsets [lmap member $members { lindex $member 1 }]
        set worst [expr {$side eq "early" ? [tcl::mathfunc::min {*}$offsets] : [tcl::mathfunc::max {*}$offsets]}]
        set gate [clock_gate_of $net]
        if {$gate ne "" && [$gate getName] in $early_gates} continue
        if {$side eq "early"} {
            set sum_x 0
            set sum_y 0
            foreach member $members {
                set box [[lindex $member 0] getBBox]
                set sum_x [expr {$sum_x + [$box xMin]}]
                set sum_y [expr {$sum_y + [$box yMin]}]
            }
            set buffer_name [string map {\\ "" [ _ ] _ . _} $net_name]_port_delay_$pass
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $buffer_name]
            set buffer_net [odb::dbNet_create $block ${buffer_name}_net]
            $buffer_net setSigType CLOCK
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $buffer_net
            foreach member $members {
                set clock_pin [[lindex $member 0] findITerm CLK]
                $clock_pin disconnect
                $clock_pin connect $buffer_net
            }
            $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
            $buffer setPlacementStatus PLACED
            utl::info FLW 960 [format "Clock tree: %d port registers on %s at %+.1f ps get delay buffer %s." \
                [llength $members] $net_name $worst $buffer_name]
        } else {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
            if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
                utl::warn FLW 961 [format "Clock tree: %d port registers on %s at %+.1f ps have no leaf buffer to pass." \
                    [llength $members] $net_name $worst]
                continue
            }
            set upper [[$driver findITerm A] getNet]
            foreach member $members {
                set clock_pin [[lindex $member 0] findITerm CLK]
                $clock_pin disconnect
                $clock_pin connect $upper
            }
            utl::info FLW 962 [format "Clock tree: %d port registers on %s at %+.1f ps moved ahead of %s." \
                [llength $members] $net_name $worst [$driver getName]]
        }
    }
    global_connect
    detailed_placement
    source $::env(MCA_SDC)
    estimate_parasitics -placement
}
utl::info FLW 963 [format "Clock tree: port registers changed in %d passes, mean register arrival %.1f ps at the slow corner." \
    $changed_passes [mean_clock_arrival core_clk slow]]

# Repair setup and hold, then legalize what moved
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
