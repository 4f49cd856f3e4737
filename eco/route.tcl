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
detailed_route {*}$arguments

# Repair antennas on the rerouted nets, as often as they come back
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
    puts "eco: antenna repair, round [expr {$round + 1}]"
    repair_antennas
    detailed_route {*}$arguments
}
if {[check_antennas] > 0} {
    utl::error FLW 989 "ECO: antenna violations remain after three repairs."
}

# Fill the rows again and tie the new fillers to the supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/5_route.odb
