# mca scan shift mode

source /opt/signoff/sdc.tcl

# Clock, one scan clock on both clock ports, in ps like the cell Liberty
create_clock -name scan_clk -period 10000 [get_ports {core_clk fab_clk}]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Propagate the clock once the tree exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold every scan flop in shift and every clock gate open, as in the shift cycles of a test
set_case_analysis 1 [get_ports scan_en]

# Hold both resets inactive, as a tester does through the shift cycles. A
# 3 ns input budget and the 1 ns reset bound can't both hold on one path.
set_case_analysis 1 [get_ports {core_rst_n fab_rst_n}]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Widen the derate on the SRAMs, whose Liberty has a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x34 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x34 */fakeram7_128x64}]

# Port drivers, and loads in fF
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Ports, every one against the scan clock
set scan [at_mean_arrival scan_clk]
set inputs {}
foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni {scan_en core_rst_n fab_rst_n}} { lappend inputs $port }
}
set_input_delay {*}$scan -max 3000 $inputs
set_input_delay {*}$scan -min 0 $inputs
set_output_delay {*}$scan -max 3000 [all_outputs]
set_output_delay {*}$scan -min 0 [all_outputs]
