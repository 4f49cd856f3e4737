# Timing model view check

# Allow 3%, at least 5 ps. The model comes from the same timer on the same
# layout and differs only by its linear load interpolation and, on clock to
# output, by adding the port load on top of the extracted net (1.8% on
# out_valid at the slow corner). The margin stays below the block's 5% derate,
# and a model of the wrong corner (20 to 40% apart) or layout still fails.
set tolerance_share 0.03
set tolerance_floor 5.0
# The asynchronous resets have recovery arcs only, because the constraints
# drop hold from them
set resets {core_rst_n fab_rst_n}
# The functional constraints tie scan_en to 0, so scan_in reaches no timed
# path and scan_out stays at 0. Shift mode is handed over as constraints alone.
set scan_ports {^scan_(en|in|out)(\[|$)}
# Compare these arcs with the block
set figures {in_desc setup pool_req_valid setup out_valid clock_to_output ahb_hreadyout clock_to_output}

# Report failures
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

# Check the inputs
foreach name {VIEW_CORNER MODEL_LIB MODEL_ODB MODEL_SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { stop "$name is not set" }
}
set corner $::env(VIEW_CORNER)
if {![dict exists {slow SLOW_LIB_FILES fast FAST_LIB_FILES typical TYPICAL_LIB_FILES} $corner]} { stop "no corner $corner" }
foreach name {MODEL_LIB MODEL_ODB MODEL_SPEF} {
    if {![file readable $::env($name)]} { stop "$::env($name) can't be read" }
}

# Read the model
set file [file tail $::env(MODEL_LIB)]
puts "timing_model: $corner corner, reading $file"
set channel [open $::env(MODEL_LIB)]
set text [read $channel]
close $channel

# Blank out comments, keeping their line breaks
set start [string first "/*" $text]
while {$start >= 0} {
    set end [string first "*/" $text $start+2]
    if {$end < 0} {
        stop "$file line [expr {[regexp -all {\n} [string range $text 0 $start]] + 1}]: comment never closed"
    }
    regsub -all {[^\n]} [string range $text $start $end+1] " " blank
    set text [string replace $text $start $end+1 $blank]
    set start [string first "/*" $text $end+2]
}

# Split the text into tokens with their line numbers. A lone quote or
# backslash is a token of its own, so that no character is passed over.
set tokens {}
set line 1
set previous 0
foreach range [regexp -all -inline -indices {"(?:[^"\\\n]|\\.)*"|\\\n|[^\s:;(){},"\\]+|\S} $text] {
    lassign $range first last
    incr line [regexp -all {\n} [string range $text $previous $first-1]]
    set previous $first
    set token [string range $text $first $last]
    switch -- $token {
        "\\\n" continue
        "\"" { stop "$file line $line: string never closed" }
        "\\" { stop "$file line $line: backslash that continues no line" }
    }
    lappend tokens [list $token $line]
}
puts "timing_model: [llength $tokens] tokens"

# Take the next token, or "" at the end
set position 0
proc take {} {
    global tokens position line
    if {$position >= [llength $tokens]} { return "" }
    lassign [lindex $tokens $position] text line
    incr position
    return $text
}
proc is_value {text} {
    expr {$text ne "" && $text ni {: ; ( ) \{ \} ,}}
}
proc unquote {text} {
    if {[string index $text 0] ne "\""} { return $text }
    return [string map [list "\\\n" ""] [string range $text 1 end-1]]
}

# Parse the model strictly into pins with their direction, clock flag and
# arcs. A missing ';' is counted and the parse goes on, any other error
# stops it.
set syntax 0
proc syntax_error {message} {
    global syntax
    incr syntax
    fail $message
}
set stack {}
set statements 0
set pins {}
set pin ""
set library ""
set cell ""
set area ""
while {[set key [take]] ne ""} {
    set where "$file line $line"
    if {$key eq "\}"} {
        if {![llength $stack]} { stop "$where: '\}' closes no group" }
        switch -- [lindex $stack end 0] {
            pin { set pin "" }
            timing { dict with pins $pin { lappend arcs $arc } }
        }
        set stack [lrange $stack 0 end-1]
        continue
    }
    if {![is_value $key] || [string index $key 0] eq "\""} { stop "$where: a statement can't begin with '$key'" }
    if {![llength $stack] && ($key ne "library" || $library ne "")} { stop "$where: $key outside the library group" }
    incr statements
    set top [lindex $stack end 0]
    set separator [take]

    # Simple attribute
    if {$separator eq ":"} {
        set value [take]
        if {![is_value $value]} { stop "$where: attribute $key has no value" }
        set value [unquote $value]
        set end [take]
        if {$end ne ";"} {
            syntax_error "$where: attribute $key has no ';' after its value"
            if {$end ne ""} { incr position -1 }
        }
        switch -- $top/$key {
            cell/area { set area $value }
            pin/direction { dict set pins $pin direction $value }
            pin/clock { dict set pins $pin clock [expr {$value eq "true"}] }
            timing/related_pin { dict set arc related $value }
            timing/timing_type { dict set arc type $value }
        }
        continue
    }
    if {$separator ne "("} { stop "$where: $key is followed by '$separator' instead of ':' or '('" }

    # Arguments of a group or complex attribute
    set arguments {}
    set next [take]
    while {$next ne ")"} {
        if {$next eq ""} { stop "$file ends inside the arguments of $key on line $line" }
        if {![is_value $next]} { stop "$where: '$next' among the arguments of $key" }
        lappend arguments [unquote $next]
        set next [take]
        if {$next eq ","} {
            set next [take]
        } elseif {$next ne ")"} {
            stop "$where: '$next' after an argument of $key, not ',' or ')'"
        }
    }
    set end [take]

    # Group
    if {$end eq "\{"} {
        lappend stack [list $key $line]
        set name [lindex $arguments 0]
        if {$key in {library cell pin} && [llength $arguments] != 1} {
            stop "$where: $key group with [llength $arguments] names"
        }
        switch -- $key {
            library { set library $name }
            cell { set cell $name }
            pin {
                set pin $name
                if {[dict exists $pins $pin]} { stop "$where: pin $pin twice" }
                dict set pins $pin [dict create direction "" clock 0 arcs {}]
            }
            timing {
                if {$pin eq ""} { stop "$where: timing group outside a pin" }
                set arc [dict create related "" type ""]
            }
        }
        continue
    }

    # Complex attribute
    if {$end ne ";"} {
        syntax_error "$where: ${key}(...) has neither ';' nor '\{' after it"
        if {$end ne ""} { incr position -1 }
    }
    if {$top in {rise_constraint fall_constraint cell_rise cell_fall} && $key in {values index_1}} {
        set numbers [lmap value [split [lindex $arguments 0] ,] { string trim $value }]
        if {[llength $arguments] != 1 || [lsearch -not [lmap value $numbers { string is double -strict $value }] 1] >= 0} {
            stop "$where: can't read the table $key of $top"
        }
        dict set arc [string map {_constraint "" cell_ ""} $top]/$key $numbers
    }
}
if {[llength $stack]} {
    lassign [lindex $stack end] group opened
    stop "$file ends inside the $group group of line $opened"
}
if {$library eq ""} { stop "$file holds no library group" }
if {$syntax} { stop "$file does not parse, $syntax syntax errors" }
puts "timing_model: parsed strictly, $statements statements, every group closed"
if {$library ne "mca_$corner" || $cell ne "mca"} { fail "the model is library $library, cell $cell; expected mca_$corner, mca" }
puts "timing_model: cell $cell, area [expr {$area eq {} ? {not given} : $area}], [dict size $pins] pins, [tcl::mathop::+ {*}[lmap p [dict values $pins] { llength [dict get $p arcs] }]] arcs"

# Load the block with this corner's libraries alone. ORFS sets the library
# variables, so the check runs through its run target.
set lib_variable [dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES typical TYPICAL_LIB_FILES} $corner]
foreach lib $::env($lib_variable) { read_liberty $lib }
read_db $::env(MODEL_ODB)
puts "timing_model: reading [file tail $::env(MODEL_SPEF)]"
read_spef $::env(MODEL_SPEF)

# Read the constraints as flow/views.tcl does for the model (built clock
# tree, no port drivers, scan_en tied to 0, no source latency)
set ::clock_tree_built 1
set ::env(MCA_VIEW) 1
unset -nocomplain ::env(MCA_SCAN_FREE)
source $::env(MCA_SDC)
set_clock_latency -source 0 [all_clocks]

# Check the arcs of every port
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
    } elseif {[regexp $scan_ports $name]} {
        dict lappend explained "scan port, constant or unused in functional mode" $name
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

# Read a model value, interpolating delay tables at the port load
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

# List the bits of a port or bus
proc bits {name} {
    set found [get_ports -quiet $name]
    if {![llength $found]} { set found [get_ports -quiet "$name\[*\]"] }
    return [lmap port $found { get_full_name $port }]
}

# Time the block without derates and uncertainty, which write_timing_model
# sets aside too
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
                    # Remove the input delay, keeping the capture clock latency and setup
                    set value [expr {$period - [get_property $end slack] - $launch}]
                    if {$block_value eq "" || $value > $block_value} { set block_value $value }
                }
            } else {
                # Read the table at the port load of the constraints (5 fF)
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
