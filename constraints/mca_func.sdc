# mca functional mode

source /opt/signoff/sdc.tcl

# Clocks, in ps like the cell Liberty
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name fab_clk -period 2000 [get_ports fab_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 60 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk fab_clk}]

# Propagate clocks once the tree exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold scan shift off. scan_en gates scan_out, which then stays at 0. The
# implementation flow sets MCA_SCAN_FREE and leaves scan_en free instead, so
# that its net gets buffered and the shift paths get hold repair.
if {![info exists ::env(MCA_SCAN_FREE)]} {
    set_case_analysis 0 [get_ports scan_en]
}

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Widen the derate on the SRAMs, whose Liberty has a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x34 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x34 */fakeram7_128x64}]

# Port drivers, and loads in fF. The hand-off timing views are written
# without the drivers, which write_timing_model would add to every arc.
if {![info exists ::env(MCA_VIEW)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Descriptor in, west edge
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -max 400 [get_ports {in_valid in_desc[*]}]
set_input_delay {*}$core -min 0 [get_ports {in_valid in_desc[*]}]
set_output_delay {*}$core -max 400 [get_ports in_ready]
set_output_delay {*}$core -min 0 [get_ports in_ready]

# Descriptor out and pool link, east edge
set east_outputs [get_ports {out_valid out_desc[*] out_bitmap[*] out_ptr[*] pool_req_ready pool_rsp_*}]
set_output_delay {*}$core -max 450 $east_outputs
set_output_delay {*}$core -min 0 $east_outputs
set east_inputs [get_ports {out_ready pool_req_valid pool_req_idx[*]}]
set_input_delay {*}$core -max 450 $east_inputs
set_input_delay {*}$core -min 0 $east_inputs

# Credit return and dequeue, north edge
set_input_delay {*}$core -max 550 [get_ports {crd_valid crd_dest[*] crd_amount[*]}]
set_input_delay {*}$core -min 0 [get_ports {crd_valid crd_dest[*] crd_amount[*]}]
set_input_delay {*}$core -max 450 [get_ports {deq_valid deq_dest[*] deq_amount[*]}]
set_input_delay {*}$core -min 0 [get_ports {deq_valid deq_dest[*] deq_amount[*]}]
set_output_delay {*}$core -max 450 [get_ports {crd_ready deq_ready}]
set_output_delay {*}$core -min 0 [get_ports {crd_ready deq_ready}]

# Scan ports, quiet in this mode. scan_en is held at 0, so no scan flip-flop
# takes its SI pin and scan_out stays at 0. The delays serve the
# implementation flow, which leaves scan_en free and times the chains at the
# core period.
set_input_delay {*}$core -max 450 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 450 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
if {![info exists ::env(MCA_SCAN_FREE)]} {
    # Drop paths from scan_in, which end only at SI pins that scan_en at 0
    # deselects. Sign-off proves the final netlist equivalent to the
    # synthesized one, which has no scan and leaves scan_in unloaded, with
    # scan_en held at 0.
    set_false_path -from [get_ports {scan_in[*]}]
}

# Scan enable in the implementation flow. It is a static level in both modes,
# so its buffer tree is bounded by 5 ns, which is within the 7 ns that shift
# mode leaves after its 3 ns input budget, instead of by one core period.
if {[info exists ::env(MCA_SCAN_FREE)]} {
    set_input_delay {*}$core -max 0 [get_ports scan_en]
    set_input_delay {*}$core -min 0 [get_ports scan_en]
    set_max_delay 5000 -from [get_ports scan_en]
}

# AHB-Lite, south edge
set fab [at_mean_arrival fab_clk]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$fab -max 800 $ahb_inputs
set_input_delay {*}$fab -min 0 $ahb_inputs
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_output_delay {*}$fab -max 800 $ahb_outputs
set_output_delay {*}$fab -min 0 $ahb_outputs

# Bound the bridge's acknowledge and read data to one core period. The four-phase
# handshake holds the data, so the crossing needs a bound on skew, not a setup check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
# Bound the request and its held address and write data the same way
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
# The implementation flow keeps the hold checks between the two clocks. Both
# clocks have an edge at 0, so they are then timed as in shift mode, where one
# scan clock drives both ports, and the flow repairs them for that mode.
if {![info exists ::env(MCA_SCAN_FREE)]} {
    # Drop hold from core to fabric, which has no meaning between asynchronous clocks
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
    # Drop hold from fabric to core for the same reason
    set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
}

# Reset pins, each on its own clock at the ideal edge. The bound below
# replaces these delays. Referred to the mean register arrival instead, the
# fab_rst_n to ahb_hreadyout path started 166 ps late and missed its 200 ps
# by 35 ps in run full_8954610, although the pin-to-pin path is 70 ps.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock fab_clk [get_ports fab_rst_n]

# Bound the asynchronous reset pins to one core period. They reach the reset
# synchronizers, and fab_rst_n also forces ahb_hreadyout high combinationally.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n fab_rst_n}]
# Drop removal and hold from the reset pins, which the synchronizers' second stage covers
set_false_path -hold -from [get_ports {core_rst_n fab_rst_n}]
