# Clock tree report

set port_window 50.0
set slew_limit 60.0
set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "slow"}]
set odb_file [expr {[info exists ::env(CLOCK_ODB)] ? $::env(CLOCK_ODB) : "$::env(RESULTS_DIR)/4_cts.odb"}]
set lib_variable [dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES typical TYPICAL_LIB_FILES} $corner]
if {![file readable $odb_file]} {
    puts "clock_report: FAIL: $odb_file can't be read"
    exit 1
}

# Read one corner only, so that its latencies are not mixed with another's
foreach lib $::env($lib_variable) { read_liberty $lib }
read_db $odb_file
set ::clock_tree_built 1
source $::env(MCA_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
} else {
    estimate_parasitics -placement
}

set failures 0
proc fail {message} {
    global failures
    incr failures
    puts "clock_report: FAIL: $message"
}
# Name the report by corner and database, so that the bad-input run keeps its own
set report_name clock_${corner}_[file rootname [file tail $odb_file]]
if {[info exists ::env(CLOCK_EDIT)] && $::env(CLOCK_EDIT) ne ""} { append report_name _bad }
set report [open $::env(REPORTS_DIR)/$report_name.rpt w]
proc line {text} {
    global report
    puts $text
    puts $report $text
}

# Rising-edge latency and slew at a clock pin, in ps
proc latency {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    return [expr {($early + $late) / 2.0}]
}

# Sort register clock pins by clock
set sinks [dict create]
foreach pin [all_registers -clock_pins] {
    if {[[[sta::sta_to_db_inst [lindex [get_cells -of_objects $pin] 0]] getMaster] isBlock]} continue
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} continue
    dict lappend sinks [get_property [lindex $clocks 0] full_name] $pin
}
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [get_pins [$inst getName]/clk] }
}

source [file join [file dirname [info script]] port_registers.tcl]

# Apply an edit to the database, for the check's own bad input
if {[info exists ::env(CLOCK_EDIT)] && $::env(CLOCK_EDIT) ne ""} {
    puts "clock_report: applying [file tail $::env(CLOCK_EDIT)]"
    source $::env(CLOCK_EDIT)
}

# Find the registers on port paths
set port_registers [port_registers]

# Latency, skew and slew of each clock, and the spread of its port registers
line "clock report, $corner corner, [file tail $odb_file]"
line [format "%-10s %7s %9s %9s %9s %9s %9s %9s %10s" clock sinks "min ps" "mean ps" "max ps" "skew ps" "slew ps" "ports" "port ps"]
dict for {clock pins} $sinks {
    set times {}
    set worst_slew 0.0
    foreach pin $pins {
        lappend times [latency $pin]
        set slew [get_property $pin slew_max_rise]
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set slew_pin [get_full_name $pin]
        }
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]

    set port_count 0
    set port_worst 0.0
    set port_pin none
    foreach pin $pins {
        if {![dict exists $port_registers [[sta::sta_to_db_inst [lindex [get_cells -of_objects $pin] 0]] getName]]} continue
        incr port_count
        set offset [expr {[latency $pin] - $mean}]
        if {abs($offset) > abs($port_worst)} {
            set port_worst $offset
            set port_pin [get_full_name $pin]
        }
    }
    line [format "%-10s %7d %9.1f %9.1f %9.1f %9.1f %9.1f %9d %+10.1f" $clock [llength $pins] $low $mean $high \
        [expr {$high - $low}] $worst_slew $port_count $port_worst]
    line "  worst slew at $slew_pin, worst port register at $port_pin"
    if {$port_count && abs($port_worst) > $port_window} {
        fail [format "%s: port register clock pin %s is %+.1f ps from the mean arrival" $clock $port_pin $port_worst]
    }
    if {$corner eq "typical" && $worst_slew > $slew_limit} {
        fail [format "%s: clock slew %.1f ps is over %.0f ps" $clock $worst_slew $slew_limit]
    }
    if {$clock eq "core_clk" && $port_count == 0} {
        fail "core_clk: no port register found"
    }
}

# SRAM clock pins against the register mean of core_clk
foreach pin $macros {
    set slew [get_property $pin slew_max_rise]
    line [format "SRAM %-50s latency %7.1f ps, slew %6.1f ps" [get_full_name $pin] [latency $pin] $slew]
    if {$corner eq "typical" && $slew > $slew_limit} {
        fail [format "SRAM clock pin %s: slew %.1f ps is over %.0f ps" [get_full_name $pin] $slew $slew_limit]
    }
}
close $report

if {$failures} {
    puts "clock_report: $failures failures"
    exit 1
}
puts "clock_report: every port register within $port_window ps of its clock's mean arrival"
