# Hand-off views

set corner $::env(VIEW_CORNER)
set out $::env(VIEW_DIR)
set lib_variable [dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES typical TYPICAL_LIB_FILES} $corner]
file mkdir $out

# Load one corner only. With several loaded, the fast view takes the slow
# corner's clock-to-output delays and hides hold misses at the top.
foreach lib $::env($lib_variable) { read_liberty $lib }
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Extract the routed parasitics, or read them from the typical session
set spef $out/mca.spef
if {$corner eq "typical" && ![info exists ::env(VIEW_MODE)]} {
    puts "views: extracting parasitics"
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
}
if {![file readable $spef]} {
    puts "views: FAIL: $spef has not been written; run the typical corner first"
    exit 1
}
read_spef $spef

# Hand over sign-off's constraints. The flow's own setting leaves scan_en
# free for the repair of shift paths, which the chip's functional timing
# must not see.
unset -nocomplain ::env(MCA_SCAN_FREE)

# Write the shift mode's constraints alone, in a session of their own
set ::clock_tree_built 1
if {[info exists ::env(VIEW_MODE)] && $::env(VIEW_MODE) eq "shift"} {
    source [file dirname $::env(MCA_SDC)]/mca_shift.sdc
    write_sdc -no_timestamp $out/mca_shift.sdc
    puts "views: shift mode constraints done"
    exit 0
}

# Write the timing model against the built tree, without port drivers
set ::env(MCA_VIEW) 1
source $::env(MCA_SDC)
set_clock_latency -source 0 [all_clocks]
puts "views: timing model, $corner corner"
set model $out/mca_$corner.lib
write_timing_model -library_name mca_$corner $model

# Close the cell's area line. This works round write_timing_model, which
# prints the area without its ';' and has no option that changes it.
set channel [open $model]
set text [read $channel]
close $channel
set mended [regsub -line {^([ \t]*area[ \t]*:[ \t]*[-+0-9.eE]+)[ \t]*$} $text {\1;} text]
set channel [open $model w]
puts -nonewline $channel $text
close $channel
if {$mended} {
    puts "views: area line of [file tail $model] closed with ';'"
} else {
    puts "views: area line of [file tail $model] already closed or not written"
}

# Write the corner-free views once, from the typical session
if {$corner eq "typical" && ![info exists ::env(VIEW_MODE)]} {
    puts "views: abstract, netlist and constraints"
    write_abstract_lef -bloat_occupied_layers $out/mca.lef
    unset ::env(MCA_VIEW)
    source $::env(MCA_SDC)
    write_sdc -no_timestamp $out/mca_func.sdc
}
puts "views: $corner done"
