# Clock leaf split on the routed database
#
# The tree builder clusters the sinks of the small gated trees loosely, and
# the tree stage moves each leaf buffer to the centroid of its sinks. Where a
# leaf's sinks lie in two places, its buffer then sits between them. In run
# full_1c1067d one leaf of u_table.s3_clk drove six registers at x = 130 um
# and one at x = 18 um, 100 um from the buffer, and one leaf of
# u_admit.s7_clk drove registers at x = 26, 133 to 137 and 156 um; their far
# clock pins read 56.4 to 68.9 ps of slew at the typical corner after the
# threshold swaps, against the kit's limit of 60 ps, and sign-off failed
# two of them.
#
# This stage gives each group of far sinks a leaf buffer of its own: a copy
# of the leaf's buffer, driven from the same net, at the group's centroid.
# A sink is far when it lies more than LEAF_REACH um (Manhattan) from its
# leaf buffer; far sinks within LEAF_GROUP um of a group's first sink join
# that group. Where every sink of a leaf is far, the largest group keeps the
# leaf's buffer, which moves to it with the tree builder's dummy loads. Only
# the new and moved cells are placed, with every other cell held; the fill
# is taken out first and put back after routing. The nets whose pins
# changed lose their wires and are routed again, globally and in detail,
# with the flow's arguments. With no far sink the database passes on
# unchanged.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(LEAF_IN) 5_route.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$::env(LEAF_REACH) * $dbu}]
set group_reach [expr {$::env(LEAF_GROUP) * $dbu}]
set out_db $::env(RESULTS_DIR)/$::env(LEAF_OUT)

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# The leaf nets: clock nets driven by a buffer whose loads are flip-flops,
# latches and clock gates, besides the tree builder's dummy loads
set splits {}
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getNets]] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set sinks {}
    set dummies {}
    set leaf 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$iterm isOutputSignal]} {
            set driver $inst
        } elseif {[regexp {^(SDF|DFF|DHL|DLL|ICG)} $master]} {
            lappend sinks [list [$inst getName] $iterm [center $inst]]
        } elseif {[regexp {^(INV|CKINV)} $master] && [[$inst findITerm Y] getNet] eq "NULL"} {
            lappend dummies $inst
        } else {
            set leaf 0
        }
    }
    if {!$leaf || $driver eq "" || [llength $sinks] < 2 || ![string match BUF* [[$driver getMaster] getName]]} continue
    set driver_at [center $driver]
    set far {}
    foreach sink [lsort -index 0 $sinks] {
        if {[distance [lindex $sink 2] $driver_at] > $reach} { lappend far $sink }
    }
    if {[llength $far] == 0} continue
    set all_far [expr {[llength $far] == [llength $sinks]}]
    set groups {}
    while {[llength $far] > 0} {
        set first [lindex $far 0]
        set group {}
        set rest {}
        foreach sink $far {
            if {[distance [lindex $sink 2] [lindex $first 2]] <= $group_reach} {
                lappend group $sink
            } else {
                lappend rest $sink
            }
        }
        lappend groups $group
        set far $rest
    }
    # Where every sink is far, the largest group keeps the leaf's buffer,
    # which moves to that group's centroid
    set keep -1
    if {$all_far} {
        set keep 0
        for {set index 1} {$index < [llength $groups]} {incr index} {
            if {[llength [lindex $groups $index]] > [llength [lindex $groups $keep]]} { set keep $index }
        }
    }
    lappend splits [list $net $driver $groups $keep $dummies]
}

if {[llength $splits] == 0} {
    utl::info FLW 950 "Leaf split: no leaf has a sink beyond $::env(LEAF_REACH) um; [file tail $::env(LEAF_IN)] passes on unchanged."
    write_db $out_db
    exit 0
}

# Take the fill out and start the global router on the stored guides,
# before any edit
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Make the new leaf buffers and move the far sinks to them
set new_insts {}
set moved_drivers 0
set added 0
set changed_nets [dict create]
proc centroid {group} {
    set sum_x 0
    set sum_y 0
    foreach sink $group {
        set at [lindex $sink 2]
        set sum_x [expr {$sum_x + [lindex $at 0]}]
        set sum_y [expr {$sum_y + [lindex $at 1]}]
    }
    return [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
}
foreach split $splits {
    lassign $split net driver groups keep dummies
    set upper [[$driver findITerm A] getNet]
    dict set changed_nets [$net getName] $net
    dict set changed_nets [$upper getName] $upper
    set driver_at [center $driver]
    set index 0
    foreach group $groups {
        set worst 0
        foreach sink $group {
            set worst [expr {max($worst, [distance [lindex $sink 2] $driver_at])}]
        }
        lassign [centroid $group] x y
        if {$index == $keep} {
            # The tree builder's dummy loads on the leaf move with its buffer
            foreach inst [concat $driver $dummies] {
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
                lappend new_insts $inst
            }
            incr moved_drivers
            utl::info FLW 951 [format "Leaf split: every sink of %s lies beyond the reach; %s moves to its %d sinks up to %.1f um away, at (%.1f, %.1f) um." \
                [$net getName] [$driver getName] [llength $group] [expr {$worst / double($dbu)}] \
                [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
            incr index
            continue
        }
        incr index
        set name [$driver getName]_split_$index
        set buffer [odb::dbInst_create $block [$driver getMaster] $name]
        set buffer_net [odb::dbNet_create $block ${name}_net]
        $buffer_net setSigType CLOCK
        [$buffer findITerm A] connect $upper
        [$buffer findITerm Y] connect $buffer_net
        foreach sink $group {
            set iterm [lindex $sink 1]
            $iterm disconnect
            $iterm connect $buffer_net
        }
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend new_insts $buffer
        incr added
        dict set changed_nets ${name}_net $buffer_net
        utl::info FLW 951 [format "Leaf split: %d sinks of %s up to %.1f um from %s move to %s at (%.1f, %.1f) um." \
            [llength $group] [$net getName] [expr {$worst / double($dbu)}] [$driver getName] $name \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
}

# Legalize the new and moved cells alone: every other cell is held where it is
set held {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_insts $inst] >= 0} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
foreach inst $new_insts {
    lassign [center $inst] x y
    utl::info FLW 952 [format "Leaf split: %s legalized at (%.1f, %.1f) um." [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
check_placement -verbose

# Route the changed nets again
dict for {name net} $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_leaf.rpt
utl::info FLW 953 "Leaf split: $added leaf buffers added, $moved_drivers moved, [dict size $changed_nets] nets routed again: [lsort [dict keys $changed_nets]]"

set additional_args ""
append_env_var additional_args dbProcessNode -db_process_node 1
append_env_var additional_args OR_SEED -or_seed 1
append_env_var additional_args OR_K -or_k 1
append_env_var additional_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var additional_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var additional_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var additional_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var additional_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
append additional_args " -verbose 1"
set arguments [concat [list -output_drc $::env(REPORTS_DIR)/5_4_leaf_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze_leaf.log] $additional_args -drc_report_iter_step 5]

# The router can stop with DRT-1231 on a pin of a net that no edit touched,
# when a marker makes it route that net again and the pin has no access
# point (ECO 1, run eco1_709c0eb). Take that net's wires off too and route
# again, at most three times.
proc route_with_retries {arguments} {
    set block [ord::get_db_block]
    for {set attempt 1} {$attempt <= 4} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route {*}$arguments} message]
        set output [utl::teeStringEnd]
        if {!$failed} { return }
        set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
        if {$attempt == 4 || [llength $pins] == 0} {
            utl::error FLW 955 "Leaf split: detailed routing failed: $message"
        }
        foreach {- pin} $pins {
            set iterm [$block findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                utl::error FLW 956 "Leaf split: no net at pin $pin."
            }
            set net [$iterm getNet]
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
            utl::info FLW 957 "Leaf split: routing stopped at $pin, net [$net getName] taken off and routed again."
        }
    }
}
route_with_retries $arguments
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
    utl::info FLW 958 "Leaf split: antenna repair, round [expr {$round + 1}]."
    repair_antennas
    route_with_retries $arguments
}
if {[check_antennas] > 0} {
    utl::error FLW 959 "Leaf split: antenna violations remain after three repairs."
}
if {![design_is_routed]} {
    utl::error FLW 954 "Leaf split: the design has unrouted nets after detailed routing."
}

# Fill the rows again and tie the new cells to the supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $out_db
