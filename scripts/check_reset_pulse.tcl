# Core reset pulse check

# The block is built for a core_rst_n low time of 200 ps. The pin reaches
# only the asynchronous reset and preset pins of the two core reset
# synchronizers, whose library asks for a minimum low pulse at each slew.
# A clock on the port whose low phase has that length lets OpenSTA carry
# both edges through the buffers at their own delays and check the pulse
# that arrives at each such pin.
set pulse_ps [expr {[info exists ::env(RESET_PULSE_PS)] ? $::env(RESET_PULSE_PS) : 200.0}]
set period_ps 10000.0
set odb_file $::env(RESET_ODB)
set spef_file $::env(RESET_SPEF)
set report_file $::env(RESET_REPORT)
foreach file [list $odb_file $spef_file] {
    if {![file readable $file]} {
        puts "reset_pulse: FAIL: $file can't be read"
        exit 1
    }
}

set failures 0
proc fail {message} {
    global failures
    incr failures
    puts "reset_pulse: FAIL: $message"
}

# Read the slow corner with sign-off's derates
foreach lib $::env(SLOW_LIB_FILES) { read_liberty $lib }
read_db $odb_file
read_spef $spef_file
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Describe the shortest pulse as the low phase of a clock
create_clock -name core_rst_pulse -period $period_ps \
    -waveform [list 0 [expr {$period_ps - $pulse_ps}]] [get_ports core_rst_n]
set_propagated_clock [all_clocks]
puts "reset_pulse: core_rst_n low for $pulse_ps ps, slow corner, [file tail $odb_file]"

# Follow the port through buffers to the pins that it drives
set port_net [[[ord::get_db_block] findBTerm core_rst_n] getNet]
set loads [get_pins -of_objects [get_nets [$port_net getName]]]
set reset_pins {}
set buffers 0
while {[llength $loads] > 0} {
    set pin [lindex $loads 0]
    set loads [lrange $loads 1 end]
    if {[get_property $pin direction] ne "input"} continue
    set cell [lindex [get_cells -of_objects $pin] 0]
    set master [get_property $cell ref_name]
    set port [get_property $pin lib_pin_name]
    if {[string match "BUF*" $master] || [string match "HB*" $master]} {
        incr buffers
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            lappend loads {*}[get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
        }
    } elseif {[string match "DFFASRHQN*" $master] && ($port eq "RESETN" || $port eq "SETN")} {
        lappend reset_pins [get_full_name $pin]
    } else {
        fail "core_rst_n reaches [get_full_name $pin] ($master), neither a buffer nor a synchronizer reset pin"
    }
}
puts "reset_pulse: $buffers buffers, [llength $reset_pins] synchronizer reset pins"
if {[llength $reset_pins] != 4} {
    fail "expected 4 synchronizer reset pins (two stages each of u_core_rst and u_core_rst_fab), found [llength $reset_pins]"
}

# Report the pulse width checks on the nets of those pins
set nets {}
foreach name $reset_pins {
    set net [get_full_name [get_nets -of_objects [get_pins $name]]]
    if {[lsearch -exact $nets $net] < 0} { lappend nets $net }
}
file delete -force $report_file
foreach net $nets {
    report_check_types -min_pulse_width -verbose -max_count 1000 -net [get_nets $net] >> $report_file
}
if {![file readable $report_file]} {
    fail "no pulse width report was written"
    exit 1
}

# Read the low pulse check of each pin
# Every block of the report names its pin, then gives the required and
# the actual width and the slack. Any other line is the path listing.
set channel [open $report_file]
set lines [split [read $channel] "\n"]
close $channel
set pin ""
set checks [dict create]
foreach line $lines {
    if {[regexp {^Pin: (\S+)$} $line -> pin]} {
        set level ""
        set required ""
        set actual ""
    } elseif {[regexp {^\s*([-0-9.]+)\s+required pulse width \((high|low)\)$} $line -> required level]} {
    } elseif {[regexp {^\s*([-0-9.]+)\s+actual pulse width$} $line -> actual]} {
    } elseif {[regexp {^\s*([-0-9.]+)\s+slack \((MET|VIOLATED)\)$} $line -> slack state]} {
        if {$pin eq "" || $level eq "" || $required eq "" || $actual eq ""} {
            fail "slack line without its pin, level or widths: $line"
            continue
        }
        if {$level eq "low"} {
            dict set checks $pin [list $required $actual $slack $state]
        }
        set pin ""
    } elseif {[regexp {required|actual|slack} $line]} {
        fail "unparsed report line: $line"
    }
}

# Judge each pin
foreach name $reset_pins {
    if {![dict exists $checks $name]} {
        fail "$name has no low pulse width check in the report"
        continue
    }
    lassign [dict get $checks $name] required actual slack state
    puts [format "reset_pulse: %s needs %.1f ps, gets %.1f ps, slack %.1f ps" \
        $name $required $actual $slack]
    if {$state ne "MET" || $slack < 0} {
        fail "$name gets a $actual ps pulse and needs $required ps"
    }
}

if {$failures > 0} {
    puts "reset_pulse: FAIL, $failures failures"
    exit 1
}
puts "reset_pulse: PASS, a $pulse_ps ps low pulse on core_rst_n meets every synchronizer reset pin"
