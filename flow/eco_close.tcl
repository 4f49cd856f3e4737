# Last threshold-voltage swaps on the routed database

# Read the corners of this pass, each with its own Liberty. The clock pass
# reads the typical corner alone, where the clock slew limit applies.
set corners $::env(ECO_CLOSE_CORNERS)
define_corners {*}$corners
foreach corner $corners {
    set variable "[string toupper $corner]_LIB_FILES"
    foreach lib $::env($variable) {
        read_liberty -corner $corner $lib
    }
}
set database $::env(RESULTS_DIR)/5_4_eco.odb
read_db $database
set block [ord::get_db_block]

# Annotate the extracted wires. A swap changes no wire, so the extraction
# made before the first swaps still holds.
foreach corner $corners {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_before.spef
}

# Read the constraints once the wires are annotated. The port delays count
# from the clock pin of one register, the one nearest the mean clock arrival
# when the file is read. A swap in the clock network ahead of that register
# moves the reference with it, so the file is read again after each such
# swap and after its undoing. In run full_b9801b1 the slow and fast pass
# read +45.5 ps on in_valid to the S0 gate's enable after the gate's swap
# to LVT, where sign-off read +29.6 ps: its reference was u_in.s0_group[4],
# behind that gate. The same session, with the file read again after the
# swap, reads +30.0 ps. The file is read at the top level, as at the start.
proc read_constraints {} {
    set ::clock_tree_built 1
    uplevel #0 [list source $::env(MCA_SDC)]
    unset_path_exceptions -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
    unset_path_exceptions -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
}
read_constraints
set_dont_use $::env(DONT_USE_CELLS)

set hold_margin $::env(ECO_CLOSE_HOLD_MARGIN)
set setup_target $::env(ECO_CLOSE_SETUP_TARGET)
set hold_target $::env(ECO_CLOSE_HOLD_TARGET)
set setup_margin $::env(ECO_CLOSE_SETUP_MARGIN)
set slvt_limit 0.27
# Aim under the kit's 60 ps clock slew limit, which sign-off reads on its
# own extraction, 0.7 ps over this one's on run full_60325d1
set clock_slew_limit $::env(ECO_CLOSE_CLOCK_SLEW)

# Count the SLVT share of the logic cells, taps, fill and SRAMs aside
set cell_count 0
set slvt_count 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master] || ![string match *_ASAP7_75t_* $master]} continue
    incr cell_count
    if {[string match *_SL $master]} { incr slvt_count }
}

# Read the worst setup slack after every swap. Without it the timer's
# incremental update left stale required times after hold swaps, and the
# pass read setup slacks near -1.2 ns on a database that sign-off timed at
# +5.4 ps (run clean_92fd79d).
proc refresh_timing {} {
    sta::with_output_to_variable unused { report_worst_slack -max }
}

# Next faster threshold voltage of a cell that the approved list allows
proc faster_master {master} {
    set order {R L L SL}
    if {![regexp {^(.+)_ASAP7_75t_(R|L|SL)$} $master -> base flavor]} { return "" }
    if {$flavor eq "SL"} { return "" }
    set new_master ${base}_ASAP7_75t_[dict get $order $flavor]
    set cells [get_lib_cells -quiet */$new_master]
    if {[llength $cells] == 0 || [get_property [lindex $cells 0] dont_use]} { return "" }
    return $new_master
}

# Worst hold slack at the cell's output pins, in ps
proc hold_slack {cell} {
    set worst 1e30
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set slack [get_property $pin slack_min]
        if {$slack ne "" && $slack < $worst} { set worst $slack }
    }
    return $worst
}

# Swap a cell one threshold step faster and return its old master, or ""
proc swap_faster {cell} {
    global slvt_count cell_count slvt_limit
    set inst [sta::sta_to_db_inst $cell]
    set master [[$inst getMaster] getName]
    set new_master [faster_master $master]
    if {$new_master eq ""} { return "" }
    if {[string match *_SL $new_master] && ($slvt_count + 1.0) / $cell_count > $slvt_limit} { return "" }
    replace_cell $cell [lindex [get_lib_cells */$new_master] 0]
    refresh_timing
    if {[string match *_SL $new_master]} { incr slvt_count }
    return $master
}
proc swap_back {cell master} {
    global slvt_count
    set inst [sta::sta_to_db_inst $cell]
    if {[string match *_SL [[$inst getMaster] getName]]} { incr slvt_count -1 }
    if {[string match *_SL $master]} { incr slvt_count }
    replace_cell $cell [lindex [get_lib_cells */$master] 0]
    refresh_timing
}

# Swap a cell one threshold step slower and return its old master, or ""
proc swap_slower {cell} {
    global slvt_count
    set inst [sta::sta_to_db_inst $cell]
    set master [[$inst getMaster] getName]
    if {![regexp {^(.+)_ASAP7_75t_(L|SL)$} $master -> base flavor]} { return "" }
    set new_master ${base}_ASAP7_75t_[dict get {SL L L R} $flavor]
    set cells [get_lib_cells -quiet */$new_master]
    if {[llength $cells] == 0 || [get_property [lindex $cells 0] dont_use]} { return "" }
    replace_cell $cell [lindex $cells 0]
    refresh_timing
    if {$flavor eq "SL"} { incr slvt_count -1 }
    return $master
}

# Worst setup slack at the cell's output pins, in ps
proc setup_slack {cell} {
    set worst 1e30
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $worst} { set worst $slack }
    }
    return $worst
}

# Pins over a slew limit, from the timer's own check
proc slew_violators {} {
    set text [sta::with_output_to_variable report { report_check_types -max_slew -violators -no_line_splits }]
    set pins {}
    foreach line [split $report "\n"] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $line -> pin]} {
            lappend pins $pin
        } elseif {[string match *VIOLATED* $line]} {
            utl::error FLW 971 "ECO: slew report line not understood: $line"
        }
    }
    return $pins
}

set swaps {}
proc keep {cell master} {
    global swaps
    set inst [sta::sta_to_db_inst $cell]
    lappend swaps [list [$inst getName] $master [[$inst getMaster] getName]]
    puts "eco: [$inst getName] from $master to [[$inst getMaster] getName]"
}

# Strengthen the driver of each pin over its slew limit. At the typical
# corner only register clock pins are held, to the kit's clock slew limit.
if {$corners eq "typical"} {
    set slew_pins {}
    foreach pin [all_registers -clock_pins] {
        if {[get_property $pin slew_max] > $clock_slew_limit} { lappend slew_pins [get_full_name $pin] }
    }
} else {
    set slew_pins [slew_violators]
}
puts "eco: [llength $slew_pins] pins over the slew limit at $corners"
foreach name $slew_pins {
    set pin [get_pins $name]
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} continue
    set cell [get_cells -of_objects $driver]
    while 1 {
        set before [get_property $pin slew_max]
        set master [swap_faster $cell]
        if {$master eq ""} break
        if {[get_property $pin slew_max] >= $before || [hold_slack $cell] < $hold_margin} {
            swap_back $cell $master
            break
        }
        keep $cell $master
    }
    puts [format "eco: %s at %.1f ps, driver %s %s" $name [get_property $pin slew_max] \
        [get_full_name $cell] [get_property $cell ref_name]]
}

# Clock buffers in front of a register's clock pin, nearest first, up to
# the first clock gate
proc clock_buffers {register depth} {
    set pin ""
    foreach candidate [get_pins -of_objects $register -filter "direction == input"] {
        if {[get_property $candidate is_clock]} { set pin $candidate }
    }
    set buffers {}
    while {$pin ne "" && [llength $buffers] < $depth} {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $driver] != 1} break
        set cell [get_cells -of_objects $driver]
        if {![string match BUF* [get_property $cell ref_name]]} break
        lappend buffers $cell
        set pin [get_pins -of_objects $cell -filter "direction == input"]
    }
    return $buffers
}

# Shift the clock at the ends of a path whose data cells have no faster
# threshold left: the launching register's buffers one step faster, the
# capturing register's one step slower, nearest first. A swap is kept only
# if the path gains while the design's worst setup slack does not fall and
# its worst hold slack stays at the aim. In run clean_3172969 the S4 table
# registers were clocked 98 ps after the S5 registers that capture them,
# and the last setup miss was on an all-SLVT path between the two. Path
# objects go stale at every timing update, so the path is found again and
# read before the slacks are.
proc shift_clock {target} {
    global hold_target
    set path_end [lindex [find_timing_paths -path_delay max -to $target] 0]
    set slack [get_property $path_end slack]
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set moves {}
    if {[llength [get_ports -quiet [get_full_name $start]]] == 0} {
        foreach cell [clock_buffers [get_cells -of_objects $start] 2] { lappend moves [list $cell faster] }
    }
    foreach cell [clock_buffers [get_cells -of_objects $end] 2] { lappend moves [list $cell slower] }
    set worst_setup [worst_slack -max]
    set worst_hold [worst_slack -min]
    foreach move $moves {
        lassign $move cell direction
        set master [expr {$direction eq "faster" ? [swap_faster $cell] : [swap_slower $cell]}]
        if {$master eq ""} continue
        read_constraints
        set new_slack [get_property [lindex [find_timing_paths -path_delay max -to $target] 0] slack]
        if {$new_slack <= $slack || [worst_slack -max] < $worst_setup || [worst_slack -min] < min($worst_hold, $hold_target)} {
            swap_back $cell $master
            read_constraints
            continue
        }
        keep $cell $master
        return 1
    }
    return 0
}

# Worst setup slack of the endpoints other than the target
proc other_worst {target} {
    set name [get_full_name $target]
    set worst 1e30
    foreach path_end [find_timing_paths -path_delay max -group_path_count 2 -endpoint_path_count 1] {
        if {[get_full_name [get_property $path_end endpoint]] eq $name} continue
        set worst [expr {min($worst, [get_property $path_end slack])}]
    }
    return $worst
}

# Give a clock gate whose enable misses setup a faster threshold. Its setup
# time falls with it: ICGx1 at 196 ps of enable slew needs 90 ps at SS in
# RVT and 76 ps in LVT. Its gated clock then comes earlier too, so the swap
# is kept only if the path gains, no other endpoint falls below the setup
# target or its own slack if that was lower, and the design's worst hold
# slack stays at the aim. In run full_bc41601 in_valid to the S0 gate's
# enable missed by 6 ps with every data cell already at the fastest
# threshold.
proc swap_gate {target} {
    global hold_target setup_target
    if {[get_property $target direction] ne "input"} { return 0 }
    set cell [get_cells -of_objects $target]
    if {![string match ICG* [get_property $cell ref_name]]} { return 0 }
    set slack [get_property [lindex [find_timing_paths -path_delay max -to $target] 0] slack]
    set others [other_worst $target]
    set worst_hold [worst_slack -min]
    set master [swap_faster $cell]
    if {$master eq ""} { return 0 }
    read_constraints
    set new_slack [get_property [lindex [find_timing_paths -path_delay max -to $target] 0] slack]
    if {$new_slack <= $slack || [other_worst $target] < min($others, $setup_target) || [worst_slack -min] < min($worst_hold, $hold_target)} {
        swap_back $cell $master
        read_constraints
        return 0
    }
    keep $cell $master
    return 1
}

# Mend the last setup misses, the largest cell delay of each path first,
# keeping a swap only while it gains and leaves the cell's hold slack. Where
# no data cell gains, the clock gate at the path's end is swapped faster,
# and then the clock of the path's ends is shifted.
if {$corners ne "typical"} {
    set setup_ends [lmap path_end [find_timing_paths -path_delay max -slack_max $setup_target -group_path_count 1000 -endpoint_path_count 1] {
        get_full_name [get_property $path_end endpoint]
    }]
    puts "eco: [llength $setup_ends] setup misses below $setup_target ps"
    foreach endpoint $setup_ends {
        set target [get_pins -quiet $endpoint]
        if {[llength $target] == 0} { set target [get_ports $endpoint] }
        set tried {}
        while 1 {
            set path_end [lindex [find_timing_paths -path_delay max -to $target] 0]
            set slack [get_property $path_end slack]
            if {$slack >= $setup_target} break
            set stages {}
            set previous ""
            foreach point [get_property $path_end points] {
                set pin [get_property $point pin]
                set arrival [get_property $point arrival]
                if {$previous ne "" && [get_property $pin direction] eq "output"} {
                    lappend stages [list [get_full_name [get_cells -of_objects $pin]] [expr {$arrival - $previous}]]
                }
                set previous $arrival
            }
            set swapped 0
            foreach stage [lsort -real -decreasing -index 1 $stages] {
                set name [lindex $stage 0]
                if {$name in $tried} continue
                lappend tried $name
                set cell [get_cells $name]
                set master [swap_faster $cell]
                if {$master eq ""} continue
                set new_slack [get_property [lindex [find_timing_paths -path_delay max -to $target] 0] slack]
                if {$new_slack <= $slack || [hold_slack $cell] < $hold_margin} {
                    swap_back $cell $master
                    continue
                }
                keep $cell $master
                set swapped 1
                break
            }
            if {!$swapped} {
                set swapped [swap_gate $target]
            }
            if {!$swapped} {
                set swapped [shift_clock $target]
            }
            if {!$swapped} break
        }
        puts [format "eco: %s setup slack %.1f ps" $endpoint [get_property [lindex [find_timing_paths -path_delay max -to $target] 0] slack]]
    }
}

# Widen the thinnest hold slacks, the launching cell first, by slower
# thresholds while the cell keeps the setup margin. The fast corner's hold
# slack read +0.5 ps on run full_60325d1 before this pass and +6.7 ps after
# it with a target of 5 ps; flat timing at a top level can take 4 to 6 ps
# more, so the flow now aims at 10 ps.
if {$corners ne "typical"} {
    set hold_ends [lmap path_end [find_timing_paths -path_delay min -slack_max $hold_target -group_path_count 1000 -endpoint_path_count 1] {
        get_full_name [get_property $path_end endpoint]
    }]
    puts "eco: [llength $hold_ends] hold slacks below $hold_target ps"
    foreach endpoint $hold_ends {
        set target [get_pins -quiet $endpoint]
        if {[llength $target] == 0} { set target [get_ports $endpoint] }
        set tried {}
        while 1 {
            set path_end [lindex [find_timing_paths -path_delay min -to $target] 0]
            set slack [get_property $path_end slack]
            if {$slack >= $hold_target} break
            set swapped 0
            foreach point [lrange [get_property $path_end points] 0 end-1] {
                set pin [get_property $point pin]
                if {[get_property $pin direction] ne "output"} continue
                set cell [get_cells -of_objects $pin]
                set name [get_full_name $cell]
                if {$name in $tried} continue
                lappend tried $name
                set master [swap_slower $cell]
                if {$master eq ""} continue
                set new_slack [get_property [lindex [find_timing_paths -path_delay min -to $target] 0] slack]
                if {$new_slack <= $slack || [setup_slack $cell] < $setup_margin} {
                    swap_back $cell $master
                    continue
                }
                keep $cell $master
                set swapped 1
                break
            }
            if {!$swapped} break
        }
        puts [format "eco: %s hold slack %.1f ps" $endpoint [get_property [lindex [find_timing_paths -path_delay min -to $target] 0] slack]]
    }
}

puts "eco: [llength $swaps] swaps at $corners, SLVT share [format %.1f [expr {100.0 * $slvt_count / $cell_count}]]%"
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $database
