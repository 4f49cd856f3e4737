# Timing model check, one corner a session: a hand-off Liberty model against
# the block's own timing on the final layout
#
# Run through ORFS (make view-checks), which gives the corner's library
# variables. VIEW_CORNER, MODEL_LIB (build/views/mca_<corner>.lib), MODEL_ODB
# (6_final.odb) and MODEL_SPEF (6_final.spef) come from the environment.
#
# 1. Every port of the block is a pin of the model and has an arc: an input
#    a setup and a hold arc against a clock pin, an output a clock-to-output
#    arc. The exceptions, each with its reason: the clock pins, which carry
#    the tree's insertion delay (min/max_clock_tree_path); the asynchronous
#    resets, which have setup (recovery) arcs only, since the constraints
#    drop hold from them; and inputs with no load in the block, which can
#    have no arc (the database shows their nets reach no cell).
# 2. Four arcs against OpenSTA on the final layout with its SPEF and this
#    corner's libraries alone: in_desc and pool_req_valid setup, out_valid
#    and ahb_hreadyout clock to output, bit by bit and edge by edge.
#
# The session reads the constraints as flow/views.tcl does for the model:
# clock tree built, no port drivers (MCA_VIEW), source latency 0. OpenSTA's
# write_timing_model sets the port delays, loads and derates aside, so the
# block's figures here are taken without the derates and the uncertainty.
# The model's setup arc is then the block's internal path: data delay from
# the pin (no input delay, ideal input edge) minus the capturing register's
# clock latency plus its library setup time, so the clock tree is inside the
# arc. It is found as period - slack - launch time on the path from the pin
# with the constraints' own input delay. The clock-to-output arc is the
# latest arrival at the pin from a register clock pin, clock latency
# included, read from the model's load table at the port load of the
# constraints (5 fF).
#
# Tolerance: 3% of the block's figure, at least 5 ps. The model is the same
# timer's figure on the same layout, so it can differ only by its own
# approximations: the linear load interpolation and, on the
# clock-to-output arcs, the load, which the model adds on top of the
# output net's extracted capacitance while OpenSTA on the block takes the
# constraints' 5 fF only beyond that capacitance (1.8% on out_valid at the
# slow corner). 3% is below the 5% derate that the block's own timing
# carries and far below the 20 to 40% between corners, so a model of the
# wrong corner or of another layout fails.

set tolerance_share 0.03
set tolerance_floor 5.0
set resets {core_rst_n fab_rst_n}
set figures {in_desc setup pool_req_valid setup out_valid clock_to_output ahb_hreadyout clock_to_output}

set failures 0
proc fail {message} {
    global failures
    incr failures
    puts "timing_model: FAIL: $message"
}
proc stop {message} {
    puts "timing_model: FAIL: $message"
    exit 1
}

foreach name {VIEW_CORNER MODEL_LIB MODEL_ODB MODEL_SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { stop "$name is not set" }
}
set corner $::env(VIEW_CORNER)
if {![dict exists {slow SLOW_LIB_FILES fast FAST_LIB_FILES typical TYPICAL_LIB_FILES} $corner]} { stop "no corner $corner" }
foreach name {MODEL_LIB MODEL_ODB MODEL_SPEF} {
    if {![file readable $::env($name)]} { stop "$::env($name) can't be read" }
}

# Read the model: every line must be a group, an attribute or a closing brace.
# pins: {pin {direction d clock 0|1 arcs {{related type {rise values fall values index_1 axis}} ...}}}
puts "timing_model: $corner corner, reading [file tail $::env(MODEL_LIB)]"
set channel [open $::env(MODEL_LIB)]
set lines [split [read $channel] "\n"]
close $channel
set stack {}
set pins {}
set library ""
set cell ""
set number 0
set loose {}
foreach text $lines {
    incr number
    set where "[file tail $::env(MODEL_LIB)] line $number"
    set text [string trim $text]
    if {$text eq ""} continue
    set top [lindex $stack end]
    if {[regexp {^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$} $text -> group name]} {
        lappend stack [list $group $name]
        switch -- $group {
            library { set library $name }
            cell { set cell $name }
            pin {
                set pin $name
                if {[dict exists $pins $pin]} { stop "$where: pin $pin twice" }
                dict set pins $pin [dict create direction "" clock 0 arcs {}]
            }
            timing { set arc [dict create related "" type ""] }
        }
    } elseif {$text eq "\}"} {
        if {![llength $stack]} { stop "$where: '\}' closes no group" }
        if {[lindex $top 0] eq "timing"} {
            dict with pins $pin { lappend arcs $arc }
        }
        set stack [lrange $stack 0 end-1]
    } elseif {[regexp {^(\w+)\s*:\s*"?([^";]*?)"?\s*(;?)$} $text -> key value semicolon]} {
        if {$semicolon eq ""} { lappend loose "line $number ($key)" }
        switch -- [lindex $top 0]/$key {
            pin/direction { dict set pins $pin direction $value }
            pin/clock { dict set pins $pin clock [expr {$value eq "true"}] }
            timing/related_pin { dict set arc related $value }
            timing/timing_type { dict set arc type $value }
        }
    } elseif {[regexp {^(\w+)\s*\((.*)\)\s*;$} $text -> key value]} {
        set group [lindex $top 0]
        if {$group in {rise_constraint fall_constraint cell_rise cell_fall} && $key in {values index_1}} {
            if {![regexp {^"([-0-9.eE, ]+)"$} $value -> numbers]} { stop "$where: can't parse the table '$text'" }
            set numbers [lmap v [split $numbers ,] { string trim $v }]
            dict set arc [string map {_constraint "" cell_ ""} $group]/$key $numbers
        }
    } else {
        stop "$where: can't parse '$text'"
    }
}
if {[llength $stack]} { stop "[file tail $::env(MODEL_LIB)] ends inside [lindex $stack end 0]" }
if {$library ne "mca_$corner" || $cell ne "mca"} { fail "the model is library $library, cell $cell; expected mca_$corner, mca" }
if {[llength $loose]} {
    puts "timing_model: note: [llength $loose] attributes without ';' ([join [lrange $loose 0 2] {, }]), read as ended"
}
puts "timing_model: [dict size $pins] pins, [tcl::mathop::+ {*}[lmap p [dict values $pins] { llength [dict get $p arcs] }]] arcs"

# The block at this corner alone
set lib_variable [dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES typical TYPICAL_LIB_FILES} $corner]
foreach lib $::env($lib_variable) { read_liberty $lib }
read_db $::env(MODEL_ODB)
puts "timing_model: reading [file tail $::env(MODEL_SPEF)]"
read_spef $::env(MODEL_SPEF)
set ::clock_tree_built 1
set ::env(MCA_VIEW) 1
unset -nocomplain ::env(MCA_SCAN_FREE)
source $::env(MCA_SDC)
set_clock_latency -source 0 [all_clocks]

# Arc coverage against the database's ports
set block [ord::get_db_block]
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set explained {}
set covered 0
set ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr ports
    set name [$bterm getName]
    set direction [string tolower [$bterm getIoType]]
    if {![dict exists $pins $name]} { fail "$name: a port of the block, not a pin of the model"; continue }
    set pin [dict get $pins $name]
    if {[dict get $pin direction] ne $direction} { fail "$name: $direction in the block, [dict get $pin direction] in the model" }
    set setup 0
    set hold 0
    set edge 0
    foreach arc [dict get $pin arcs] {
        set related [dict get $arc related]
        set clocked [expr {$related in $clock_ports}]
        switch -glob -- [dict get $arc type] {
            setup_* { incr setup $clocked }
            hold_* { incr hold $clocked }
            rising_edge - falling_edge { incr edge $clocked }
        }
    }
    if {$name in $clock_ports} {
        if {![dict get $pin clock]} { fail "$name: a clock of the constraints, not a clock pin of the model" }
        dict lappend explained "clock pin, the tree's insertion delay" $name
    } elseif {[dict get $pin clock]} {
        fail "$name: a clock pin of the model, no clock of the constraints"
    } elseif {$direction eq "output"} {
        if {!$edge} { fail "$name: output with no clock-to-output arc"; continue }
    } elseif {![llength [[$bterm getNet] getITerms]] && ![llength [dict get $pin arcs]]} {
        dict lappend explained "input with no load in the block, no arc" $name
    } elseif {$name in $resets} {
        if {!$setup} { fail "$name: asynchronous reset with no setup (recovery) arc"; continue }
        dict lappend explained "asynchronous reset, setup only (hold dropped by the constraints)" $name
    } elseif {!$setup || !$hold} {
        fail "$name: input with [expr {$setup ? {} : {no setup}}][expr {!$setup && !$hold ? { and } : {}}][expr {$hold ? {} : {no hold}}] arc against a clock"
        continue
    }
    incr covered
}
set supplies {}
foreach name [dict keys $pins] {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        fail "$name: a pin of the model, not a port of the block"
    } elseif {[$bterm getSigType] in {POWER GROUND}} {
        lappend supplies "$name [dict get $pins $name direction]"
    }
}
if {[llength $supplies]} {
    puts "timing_model: note: supply ports written as plain pins, not pg_pin: [join $supplies {, }]"
}
puts "timing_model: $covered of $ports ports have their arcs or a reason"
dict for {reason names} $explained { puts "timing_model:   $reason: [join $names {, }]" }

# Model values: constraint arcs are scalars; delay arcs are read at the port load
proc model_value {pin types rf load} {
    global pins
    set best ""
    foreach arc [dict get $pins $pin arcs] {
        if {[dict get $arc type] ni $types || ![dict exists $arc $rf/values]} continue
        set values [dict get $arc $rf/values]
        if {[llength $values] == 1} {
            set value [lindex $values 0]
        } else {
            set axis [dict get $arc $rf/index_1]
            set i 0
            while {$i < [llength $axis] - 2 && $load > [lindex $axis $i+1]} { incr i }
            lassign [lrange $axis $i $i+1] x0 x1
            lassign [lrange $values $i $i+1] y0 y1
            set value [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
        }
        if {$best eq "" || $value > $best} { set best $value }
    }
    return $best
}
proc bits {name} {
    set found [get_ports -quiet $name]
    if {![llength $found]} { set found [get_ports -quiet "$name\[*\]"] }
    return [lmap port $found { get_full_name $port }]
}

# The block's figures, as the model defines them
unset_timing_derate
set_clock_uncertainty 0 [all_clocks]
set sta_crpr_enabled 0
set registers [all_registers -clock_pins]
puts "timing_model: block timing without derates and uncertainty, [llength $registers] register clock pins"
dict for {bus kind} $figures {
    set worst ""
    set largest 0.0
    set count 0
    foreach port [bits $bus] {
        foreach rf {rise fall} {
            if {$kind eq "setup"} {
                set model [model_value $port {setup_rising setup_falling} $rf 0]
                set block_value ""
                foreach end [find_timing_paths -${rf}_from [get_ports $port] -path_delay max -group_path_count 1] {
                    if {![$end is_check]} continue
                    set launch [get_property [lindex [get_property $end points] 0] arrival]
                    set period [get_property [get_property $end endpoint_clock] period]
                    set value [expr {$period - [get_property $end slack] - $launch}]
                    if {$block_value eq "" || $value > $block_value} { set block_value $value }
                }
            } else {
                set load [expr {[sta::port_ext_pin_cap [get_ports $port] max] * 1e15}]
                set model [model_value $port {rising_edge falling_edge} $rf $load]
                set block_value ""
                foreach end [find_timing_paths -from $registers -${rf}_to [get_ports $port] -path_delay max -group_path_count 1] {
                    set value [sta::time_sta_ui [$end data_arrival_time]]
                    if {$block_value eq "" || $value > $block_value} { set block_value $value }
                }
            }
            if {$model eq "" && $block_value eq ""} continue
            if {$model eq "" || $block_value eq ""} {
                fail "$port $kind, $rf: [expr {$model eq {} ? {no model arc} : {no block path}}]"
                continue
            }
            incr count
            set difference [expr {$model - $block_value}]
            set tolerance [expr {max($tolerance_floor, $tolerance_share * abs($block_value))}]
            if {abs($difference) > $tolerance} {
                fail [format "%s %s, %s: model %.1f ps, block %.1f ps, %+.1f ps is over the %.1f ps tolerance" \
                    $port $kind $rf $model $block_value $difference $tolerance]
            }
            if {$worst eq "" || $block_value > [lindex $worst 2]} { set worst [list $port $rf $block_value $model] }
            if {abs($difference) > abs($largest)} { set largest $difference }
        }
    }
    if {!$count} { fail "$bus $kind: no arc compared"; continue }
    lassign $worst port rf block_value model
    set detail [expr {$kind eq "setup" ? "" : [format " into %.0f fF" $load]}]
    puts [format "timing_model: %-15s %-15s latest %s %s%s: model %7.1f ps, block %7.1f ps; largest difference %+.1f ps over %d arcs" \
        $bus $kind $port $rf $detail $model $block_value $largest $count]
}

if {$failures} {
    puts "timing_model: FAIL: $corner corner, $failures failures"
    exit 1
}
puts [format "timing_model: PASS: %s corner, every port has its arcs or a reason, the four arcs are within %.0f%% (at least %.0f ps) of the block" \
    $corner [expr {100 * $tolerance_share}] $tolerance_floor]
