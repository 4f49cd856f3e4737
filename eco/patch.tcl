# ECO 1 patch of the routed release 1.0 database

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set changes [open $::env(REPORTS_DIR)/eco_1_changes.txt w]

# Take the filler out, and start the global router on the stored guides
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Index the flip-flops and SRAMs by register name
proc register_name {name} {
    string map {\\ ""} [regsub {\$.*$} $name ""]
}
set registers [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]] || [$master isBlock]} {
        dict set registers [register_name [$inst getName]] $inst
    }
}
proc register {name} {
    if {![dict exists $::registers $name]} {
        utl::error FLW 983 "ECO: no register $name in the routed database."
    }
    dict get $::registers $name
}

# Read the cones
source $::env(ECO_CONES)
puts "eco: [dict size $eco_registers] registers, [dict size $eco_cells] cells to add"

# Find each leaf's net, and the nets that plain buffers drive from it
proc buffered_nets {net} {
    set nets [list $net]
    for {set i 0} {$i < [llength $nets]} {incr i} {
        foreach iterm [[lindex $nets $i] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} { lappend nets $output }
            }
        }
    }
    return $nets
}
set leaf_nets [dict create]
dict for {name leaf} $eco_leaves {
    if {[lindex $leaf 0] eq "port"} {
        set bterm [$block findBTerm [lindex $leaf 1]]
        if {$bterm eq "NULL"} {
            utl::error FLW 984 "ECO: no port [lindex $leaf 1] in the routed database."
        }
        set net [$bterm getNet]
    } else {
        set iterm [[register [lindex $leaf 1]] findITerm [lindex $leaf 2]]
        set net [$iterm getNet]
    }
    if {$net eq "NULL"} {
        utl::error FLW 985 "ECO: leaf $name has no net in the routed database."
    }
    dict set leaf_nets $name [buffered_nets $net]
}

# Add the cells and their own nets
set added {}
set cells [dict create]
set nets [dict create]
dict for {name cell} $eco_cells {
    lassign $cell master_name pins
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 986 "ECO: no master $master_name."
    }
    set inst [odb::dbInst_create $block $master "eco1_[string map {\\ ""} $name]"]
    lappend added $inst
    dict set cells $name $inst
    foreach {pin net_name} $pins {
        if {[dict exists $leaf_nets $net_name]} { continue }
        if {![dict exists $nets $net_name]} {
            dict set nets $net_name [odb::dbNet_create $block "eco1_[string map {\\ ""} $net_name]"]
        }
        [$inst findITerm $pin] connect [dict get $nets $net_name]
    }
}

# Move each changed register's D pin to its new cone
set old_d_nets {}
dict for {register net_name} $eco_registers {
    set d [[register $register] findITerm D]
    lappend old_d_nets [$d getNet]
    $d disconnect
    if {[dict exists $nets $net_name]} {
        $d connect [dict get $nets $net_name]
    } elseif {[dict exists $leaf_nets $net_name]} {
        $d connect [lindex [dict get $leaf_nets $net_name] 0]
    } else {
        utl::error FLW 987 "ECO: the D net $net_name of $register is in no cone."
    }
    puts $changes "register $register"
}

# Place each new cell at the mean of the cells and leaves it connects to,
# over a few rounds for the cells that connect only to new cells. A leaf
# counts at the driver of its buffer tree's net nearest the registers.
proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc net_source {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [location [$iterm getInst]] }
    }
    set box [[lindex [$net getBTerms] 0] getBBox]
    list [$box xMin] [$box yMin]
}
proc nearest_net {nets x y} {
    set best ""
    set best_distance 0
    foreach net $nets {
        lassign [net_source $net] source_x source_y
        set distance [expr {abs($source_x - $x) + abs($source_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}
set start_x 0
set start_y 0
dict for {register net_name} $eco_registers {
    lassign [location [register $register]] x y
    set start_x [expr {$start_x + $x}]
    set start_y [expr {$start_y + $y}]
}
set start_x [expr {$start_x / [dict size $eco_registers]}]
set start_y [expr {$start_y / [dict size $eco_registers]}]
set leaf_anchor [dict create]
dict for {name nets_of_leaf} $leaf_nets {
    dict set leaf_anchor $name [net_source [nearest_net $nets_of_leaf $start_x $start_y]]
}
set position [dict create]
foreach inst $added {
    dict set position [$inst getName] [list $start_x $start_y]
}
proc anchor {iterm} {
    set inst [$iterm getInst]
    if {[dict exists $::position [$inst getName]]} {
        return [dict get $::position [$inst getName]]
    }
    return [location $inst]
}
for {set round 0} {$round < 20} {incr round} {
    dict for {name cell} $eco_cells {
        set inst [dict get $cells $name]
        set points {}
        foreach {pin net_name} [lindex $cell 1] {
            if {[dict exists $leaf_anchor $net_name]} {
                lappend points [dict get $leaf_anchor $net_name]
                continue
            }
            foreach other [[[$inst findITerm $pin] getNet] getITerms] {
                if {[$other getInst] ne $inst} { lappend points [anchor $other] }
            }
        }
        if {[llength $points] == 0} { continue }
        set sum_x 0
        set sum_y 0
        foreach point $points {
            set sum_x [expr {$sum_x + [lindex $point 0]}]
            set sum_y [expr {$sum_y + [lindex $point 1]}]
        }
        dict set position [$inst getName] [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
    }
}

# Connect each leaf pin to the nearest net of its buffer tree, through one
# buffer beside that net's driver. The buffer keeps the new loads and their
# wire off the existing net: joined straight to it in a first patch, they
# slowed the flip-flop that drives u_table.corr_event and its hold buffer
# by 40 ps on the way to corr_q[31], which then missed setup by 15.6 ps on
# the global routes.
set leaf_loads [dict create]
dict for {name cell} $eco_cells {
    set inst [dict get $cells $name]
    lassign [dict get $position [$inst getName]] x y
    foreach {pin net_name} [lindex $cell 1] {
        if {[dict exists $leaf_nets $net_name]} {
            set net [nearest_net [dict get $leaf_nets $net_name] $x $y]
            dict lappend leaf_loads [$net getName] [$inst findITerm $pin]
        }
    }
}
set count 0
dict for {net_name loads} $leaf_loads {
    set net [$block findNet $net_name]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] eco1_leaf_buffer_$count]
    set output [odb::dbNet_create $block eco1_leaf_net_$count]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    foreach load $loads {
        $load connect $output
    }
    lappend added $buffer
    dict set position [$buffer getName] [net_source $net]
    incr count
}
puts "eco: $count leaf buffers"

# Remove the gates that no longer drive anything
proc has_load {net} {
    if {[llength [$net getBTerms]] > 0} { return 1 }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { return 1 }
    }
    return 0
}
set removed {}
set lost_loads {}
set work {}
foreach net $old_d_nets {
    lappend work [$net getName]
}
while {[llength $work] > 0} {
    set net [$block findNet [lindex $work 0]]
    set work [lrange $work 1 end]
    if {$net eq "NULL" || [has_load $net]} { continue }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || [dict exists $registers [register_name [$driver getName]]]} { continue }
    set inputs {}
    set busy 0
    foreach iterm [$driver getITerms] {
        set pin_net [$iterm getNet]
        if {$pin_net eq "NULL"} { continue }
        if {[$iterm isInputSignal]} { lappend inputs [$pin_net getName] }
        if {[$iterm isOutputSignal] && [has_load $pin_net]} { set busy 1 }
    }
    if {$busy} { continue }
    set outputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend outputs [$iterm getNet] }
    }
    puts $changes "removed [$driver getName] [[$driver getMaster] getName]"
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
    foreach output $outputs {
        odb::dbNet_destroy $output
    }
    foreach input $inputs {
        lappend work $input
        lappend lost_loads $input
    }
}
puts "eco: [llength $removed] dead gates removed"

# Add a hold buffer at the head of scan chain 4. Shift hold at the fast
# corner was 4.8 ps there in release 1.0, under the 10 ps aim, with the port
# buffer and hold buffer already at the slowest threshold.
set net [[$block findBTerm {scan_in[4]}] getNet]
set head ""
set seen {}
while {$head eq "" && $net ni $seen} {
    lappend seen $net
    set next ""
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            set head $iterm
        } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            set next [[$inst findITerm Y] getNet]
        }
    }
    if {$head eq "" && $next ne ""} { set net $next }
}
if {$head eq ""} {
    utl::error FLW 988 "ECO: no scan input found behind scan_in\[4\]."
}
set hold [odb::dbInst_create $block [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R] eco1_scan_in_4_hold]
set hold_net [odb::dbNet_create $block eco1_scan_in_4_hold_net]
$head disconnect
$head connect $hold_net
[$hold findITerm Y] connect $hold_net
[$hold findITerm A] connect $net
lappend added $hold
dict set position [$hold getName] [location [$head getInst]]
lappend lost_loads [$net getName]
puts "eco: hold buffer before [[$head getInst] getName]/SI"

# Tie the supply pins of the new cells
global_connect

# Legalize the new cells alone, every start cell locked in its place
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
foreach inst $added {
    lassign [dict get $position [$inst getName]] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}
detailed_placement
check_placement -verbose
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Route again every net whose pins changed
set rerouted [dict create]
foreach inst $added {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            dict set rerouted [[$iterm getNet] getName] [$iterm getNet]
        }
    }
}
foreach name $lost_loads {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        dict set rerouted $name $net
    }
}
dict for {name net} $rerouted {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts $changes "rerouted $name"
}
global_route -end_incremental

# Size up the new cells whose output slew is over 200 ps on the global
# routes. Synthesis drove their loads through buffers, which the cones leave
# out, and in a first patch two of them reached 310 ps against the kit's
# 320 ps limit.
set ::clock_tree_built 1
source $::env(MCA_SDC)
estimate_parasitics -global_routing
proc output_slew {inst} {
    set slew 0
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==output"] {
        set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    return $slew
}
proc dont_use {name} {
    foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}
proc drive {text} {
    if {[regexp {^xp([0-9]+)} $text -> fraction]} { return "0.$fraction" }
    regexp {^x([0-9]+)(p([0-9]+))?} $text -> whole - fraction
    expr {$whole + ($fraction eq "" ? 0 : "0.$fraction")}
}
proc stronger_masters {master} {
    set pattern {^(.*?)(xp[0-9]+|x[0-9]+(p[0-9]+)?f?)(_ASAP7_75t_(R|L|SL))$}
    if {![regexp $pattern [$master getName] -> family strength - flavor]} {
        return {}
    }
    set masters {}
    foreach lib [[ord::get_db] getLibs] {
        foreach other [$lib getMasters] {
            set name [$other getName]
            if {[dont_use $name]} { continue }
            if {![regexp $pattern $name -> other_family other_strength - other_flavor]} { continue }
            if {$other_family ne $family || $other_flavor ne $flavor} { continue }
            if {[drive $other_strength] <= [drive $strength]} { continue }
            lappend masters [list [drive $other_strength] $name]
        }
    }
    lmap entry [lsort -real -index 0 $masters] { lindex $entry 1 }
}
global_route -start_incremental
set resized 0
foreach inst $added {
    set slew [output_slew $inst]
    if {$slew <= 200} { continue }
    set before [[$inst getMaster] getName]
    foreach name [stronger_masters [$inst getMaster]] {
        $inst swapMaster [[ord::get_db] findMaster $name]
        estimate_parasitics -global_routing
        if {[output_slew $inst] <= 200} { break }
    }
    puts "eco: [$inst getName] from $before to [[$inst getMaster] getName], output slew [format %.1f $slew] to [format %.1f [output_slew $inst]] ps"
    puts $changes "resized [$inst getName] $before [[$inst getMaster] getName]"
    incr resized
}
foreach inst $locked {
    $inst setPlacementStatus LOCKED
}
detailed_placement
check_placement -verbose
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
global_route -end_incremental
foreach inst $added {
    lassign [location $inst] x y
    puts $changes "added [$inst getName] [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
}
puts "eco: [llength $added] cells added, [llength $removed] removed, $resized of the new ones sized up, [dict size $rerouted] nets to route again"
close $changes

# Judge timing on the global routes, slow corner for setup, fast for hold
estimate_parasitics -global_routing
puts "eco: worst slack on the global routes"
report_worst_slack -max
report_worst_slack -min
foreach inst $added {
    lappend added_names [$inst getName]
}
report_checks -through [get_cells $added_names] -path_delay max -corner slow -format full_clock_expanded
report_checks -through [get_cells $added_names] -path_delay min -corner fast -format full_clock_expanded

write_db $::env(RESULTS_DIR)/5_1_patch.odb
