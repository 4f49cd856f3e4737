# Timing ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# Start the global router on the stored guides. A cell swap calls back into
# it, and with no router started swapMaster crashed.
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Extract the routed wires and annotate both corners. A bare
# extract_parasitics left the fast corner unannotated, which read 2,726
# hold misses that sign-off doesn't see.
proc annotate {name} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/$name.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
    }
}
estimate_parasitics -placement
annotate 5_4_eco_before

# Read the constraints again on the extracted wires. The port delays count
# from the registers' mean clock arrival, taken when the file is read, and
# read before extraction, they failed eight clock-gate enables that sign-off
# passes (run full_60325d1).
set ::clock_tree_built 1
source $::env(MCA_SDC)

# Time hold between the two functional clocks, as shift mode does, where one
# scan clock drives both ports. The routed stage's constraints may still
# hold the exceptions that the flow's constraints now leave out.
unset_path_exceptions -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
unset_path_exceptions -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
puts "eco: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# Note every cell's master and connections
proc footprint {master} {
    regsub {_ASAP7_75t_(R|L|SL)$} $master ""
}
proc connections {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        lappend pins [list [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]]
    }
    lsort $pins
}
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [connections $inst] [$inst getLocation]]
}

# Keep to the approved cells. The run target loads no don't-use list, and
# without one the swap took 26 flip-flops to SLVT in run full_8c7a2c6.
set_dont_use $::env(DONT_USE_CELLS)

# Keep the delay cells. The resizer's threshold swap also turned
# HB4xp67 hold cells into BUFx4 on the layout of run full_aac10d4.
foreach inst [$block getInsts] {
    if {[string match HB* [[$inst getMaster] getName]]} {
        set_dont_touch [get_cells [$inst getName]]
    }
}

# Repair setup by threshold voltage alone. A swap keeps the cell's layout and
# pins, so the routing stays as it is. Sizing, buffering and pin swaps would
# need new routes, and detailed routing of such an ECO failed on this design.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 \
    -sequence vt_swap -skip_pin_swap -skip_gate_cloning -skip_buffering \
    -skip_buffer_removal -skip_size_down -skip_last_gasp -verbose

# Read the extracted wires again, which the resizer dropped for the nets of
# the cells it swapped
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_before.spef
}

# Repair hold by threshold voltage as well. For each hold miss, the cells of
# its data path, the launching flip-flop first, move from a low to the regular
# threshold, each only while its own setup slack stays above the setup margin.
proc regular_threshold {master} {
    if {![regexp {^(.+)_ASAP7_75t_(L|SL)$} $master -> base]} { return "" }
    set cells [get_lib_cells -quiet */${base}_ASAP7_75t_R]
    if {[llength $cells] == 0 || [get_property [lindex $cells 0] dont_use]} { return "" }
    return ${base}_ASAP7_75t_R
}
proc setup_slack {cell} {
    set worst 1e30
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $worst} { set worst $slack }
    }
    return $worst
}
set hold_target [expr {[info exists ::env(ECO_HOLD_TARGET)] ? $::env(ECO_HOLD_TARGET) : 0}]
set hold_swaps 0
set hold_targets [lmap path_end [find_timing_paths -path_delay min -slack_max $hold_target -group_path_count 1000 -endpoint_path_count 1] {
    get_full_name [get_property $path_end endpoint]
}]
puts "eco: [llength $hold_targets] hold misses"
foreach endpoint $hold_targets {
    set tried {}
    while 1 {
        set target [get_pins -quiet $endpoint]
        if {[llength $target] == 0} { set target [get_ports $endpoint] }
        set path_end [lindex [find_timing_paths -path_delay min -to $target] 0]
        if {$path_end eq "" || [get_property $path_end slack] >= $hold_target} break
        set candidate ""
        set points [get_property $path_end points]
        foreach point [lrange $points 0 end-1] {
            set cell [get_cells -of_objects [get_property $point pin]]
            set name [get_full_name $cell]
            if {$name in $tried} continue
            lappend tried $name
            set new_master [regular_threshold [get_property $cell ref_name]]
            if {$new_master ne "" && ![string match HB* [get_property $cell ref_name]]} {
                set candidate $cell
                break
            }
        }
        if {$candidate eq ""} break
        set inst [sta::sta_to_db_inst $candidate]
        set master [[$inst getMaster] getName]
        $inst swapMaster [[ord::get_db] findMaster [regular_threshold $master]]
        if {[setup_slack $candidate] < $::env(ECO_SETUP_MARGIN)} {
            $inst swapMaster [[ord::get_db] findMaster $master]
        } else {
            incr hold_swaps
        }
    }
}
utl::info FLW 966 "ECO: $hold_swaps threshold-voltage swaps for hold."

# Undo any swap to another cell, then check that only thresholds changed
set swaps 0
set undone 0
set other {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        lappend other "$name added"
        continue
    }
    lassign [dict get $before $name] master pins location
    set new_master [[$inst getMaster] getName]
    if {[footprint $master] ne [footprint $new_master]} {
        $inst swapMaster [[ord::get_db] findMaster $master]
        incr undone
    } elseif {$master ne $new_master} {
        incr swaps
    }
    if {$pins ne [connections $inst] || $location ne [$inst getLocation]} {
        lappend other "$name connections or place"
    }
}
if {[dict size $before] != [llength [$block getInsts]]} {
    lappend other "cell count [dict size $before] to [llength [$block getInsts]]"
}
utl::info FLW 934 "ECO: $swaps threshold-voltage swaps, $undone swaps to other cells undone."
if {[llength $other] > 0} {
    utl::error FLW 935 "ECO: changes other than threshold swaps: [lrange $other 0 9]"
}

# Report on the unchanged wires
puts "eco: after repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# Write the swaps for flow/eco_apply.tcl. In this session the resizer has
# taken the wires off every net of a swapped cell for the global router,
# so its database is not written. The swaps are made on the routed database
# in a session of their own.
set swap_file [open $::env(RESULTS_DIR)/5_4_eco_swaps.tcl w]
foreach inst [$block getInsts] {
    set master [lindex [dict get $before [$inst getName]] 0]
    set new_master [[$inst getMaster] getName]
    if {$master ne $new_master} {
        puts $swap_file [list swap [$inst getName] $master $new_master]
    }
}
close $swap_file
