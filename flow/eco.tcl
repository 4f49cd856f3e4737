# Timing ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set ::clock_tree_built 1
source $::env(MCA_SDC)

# Time hold between the two functional clocks, as shift mode does, where one
# scan clock drives both ports. The routed stage's constraints may still
# hold the exceptions that the flow's constraints now leave out.
unset_path_exceptions -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
unset_path_exceptions -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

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
# Route globally, so that the resizer can estimate the nets that it changes.
# Without global routes, repair_timing stopped with RSZ-0074. The extracted
# parasitics are then read again over the estimates.
source $::env(FASTROUTE_TCL)
global_route -allow_congestion
estimate_parasitics -global_routing
annotate 5_4_eco_before
puts "eco: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# Note every cell's footprint and place, to find what the repair touches. A
# swap to another threshold voltage keeps the layout, so the master's name
# counts without its threshold suffix.
proc footprint {inst} {
    list [regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] ""] {*}[$inst getLocation] [$inst getOrient]
}
proc connections {net} {
    lsort [lmap iterm [$net getITerms] {concat [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [footprint $inst]
}
set pins_before [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set pins_before [$net getName] [connections $net]
}

# Repair setup, then hold, with the fillers out of the way
remove_fillers
global_route -start_incremental

repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Legalize the new and resized cells
detailed_placement

# Take the wires off every net on a new, resized or moved cell, and off
# every net whose pins changed, as where a buffer was removed or pins swapped
set touched [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [connections $net]} {
        dict set touched $name $net
    }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [footprint $inst]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set touched [$net getName] $net
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

utl::info FLW 931 "ECO: [dict size $touched] nets to route again."

# Route the touched nets again, then fill
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect

# Report with fresh parasitics, then write the database
annotate 5_4_eco
puts "eco: after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $::env(RESULTS_DIR)/5_4_eco.odb
