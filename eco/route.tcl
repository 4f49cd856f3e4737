# ECO 1 detailed routing and fill

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_1_patch.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# Route the changed nets with the arguments of release 1.0. The router keeps
# every other net's wires unless a marker makes it move them.
set_propagated_clock [all_clocks]
set arguments [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze.log -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5]

# The router can stop with DRT-1231 on a pin of a net that the patch did
# not touch, when a marker makes it route that net again and the pin has no
# access point. Take that net's wires off too and route again, at most
# three times. In run eco1_709c0eb it stopped so on the scan enable pin of
# g_dest[11].g_slice.u_dest.credit[10] in the third pass.
proc route_with_retries {arguments} {
    set block [ord::get_db_block]
    for {set attempt 1} {$attempt <= 4} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route {*}$arguments} message]
        set output [utl::teeStringEnd]
        if {!$failed} { return }
        set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
        if {$attempt == 4 || [llength $pins] == 0} {
            utl::error FLW 990 "ECO: detailed routing failed: $message"
        }
        foreach {- pin} $pins {
            set iterm [$block findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                utl::error FLW 991 "ECO: no net at pin $pin."
            }
            set net [$iterm getNet]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            puts "eco: routing stopped at $pin, net [$net getName] taken off and routed again"
        }
    }
}

# Take off the nets of the pins listed in eco/route_again.txt
set again [open $::env(ECO_ROUTE_AGAIN) r]
foreach line [split [read $again] "\n"] {
    set pin [string trim $line]
    if {$pin eq "" || [string index $pin 0] eq "#"} { continue }
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        utl::error FLW 992 "ECO: no net at pin $pin of [file tail $::env(ECO_ROUTE_AGAIN)]."
    }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts "eco: net [$net getName] at $pin taken off, to be routed again"
}
close $again
route_with_retries $arguments

# Repair antennas on the rerouted nets, as often as they come back
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
    puts "eco: antenna repair, round [expr {$round + 1}]"
    repair_antennas
    route_with_retries $arguments
}
if {[check_antennas] > 0} {
    utl::error FLW 989 "ECO: antenna violations remain after three repairs."
}

# Fill the rows again and tie the new fillers to the supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/5_route.odb
