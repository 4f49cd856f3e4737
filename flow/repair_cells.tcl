# Repair cell choice

# Hide the delay cells from slew, load and setup repair, and give them back
# for hold repair. The stock helpers are wrapped once per session.
set ::mca_delay_cells [get_lib_cells */HB*]
if {[info commands orfs_repair_design_helper] eq ""} {
    rename repair_design_helper orfs_repair_design_helper
    rename repair_timing_helper orfs_repair_timing_helper
}

proc repair_design_helper {} {
    set_dont_use $::mca_delay_cells
    orfs_repair_design_helper
    unset_dont_use $::mca_delay_cells
}

# Split a combined repair into setup, without the delay cells, then hold
proc repair_timing_helper {args} {
    set setup [expr {"-setup" in $args || "-hold" ni $args}]
    set hold [expr {"-hold" in $args || "-setup" ni $args}]
    set options [lsearch -all -inline -not -regexp $args {^-(setup|hold)$}]
    if {$setup} {
        set_dont_use $::mca_delay_cells
        orfs_repair_timing_helper -setup {*}$options
        unset_dont_use $::mca_delay_cells
    }
    if {$hold} {
        orfs_repair_timing_helper -hold {*}$options
    }
}

utl::info FLW 977 "Repair: [llength $::mca_delay_cells] delay cells kept for hold repair."
