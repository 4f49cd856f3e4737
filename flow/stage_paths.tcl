# Worst path of each critical stage

# Read both corners, the design and its constraints. The placed design gets
# placement parasitics; a routed one (STAGE_ODB) gets its extracted SPEF
# (STAGE_SPEF) at both corners.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage_db 3_place.odb
if {[info exists ::env(STAGE_ODB)] && $::env(STAGE_ODB) ne ""} { set stage_db $::env(STAGE_ODB) }
read_db $::env(RESULTS_DIR)/$stage_db
if {$stage_db ne "3_place.odb"} { set ::clock_tree_built 1 }
source $::env(MCA_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$stage_db eq "3_place.odb"} {
    estimate_parasitics -placement
} else {
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(STAGE_SPEF)
    }
}

set report $::env(REPORTS_DIR)/[string index $stage_db 0]_mca_stage_paths.rpt
file delete $report

# Report one stage; stop if its query finds nothing, so a renamed register can't pass unseen
proc stage {title args} {
    global report
    set found [get_cells -quiet {*}$args]
    if {![llength $found]} {
        utl::error FLW 940 "No registers for stage $title."
    }
    set channel [open $report a]
    puts $channel "== $title"
    close $channel
    report_checks -corner slow -path_delay max -group_path_count 1 -format full_clock_expanded \
        -fields {fanout cap slew} -digits 1 -to $found >> $report
}

# S2: SRAM read through the bank mux into the read-data registers
set channel [open $report a]
puts $channel "== S2 bank read: SRAM clock to read-data register"
close $channel
report_checks -corner slow -path_delay max -digits 1 -fields {fanout cap slew} \
    -from [get_cells -quiet {u_table.g_bank*u_ram}] >> $report

# S5: slice add and compare into the pass bits
stage "S5 slice check" {g_dest*.u_dest.ok0* g_dest*.u_dest.ok1*}

# S6: admission loop into the passing set, keep and prune
stage "S6 admission loop" {u_admit.s7_pass_q* u_admit.s7_keep_q* u_admit.s7_pruned_q*}

# Slice counters
stage "slice counters" {g_dest*.u_dest.credit* g_dest*.u_dest.depth*}

puts "stage paths written to $report"
