# Repair after global route

# Repair slew and load once more on the final global routes. In run
# full_8c7a2c6 the timing repair and the incremental routes after the first
# slew repair left two nets that straddle the keep-out over the slew limit,
# and detailed routing took them to 385 ps against 320 ps.
#
# This repair takes a slew margin of 30% where the earlier ones take 15%. In
# run full_fc54159 the net of u_admit.keep's fan-out buffer (18 loads over
# about 95 um) read 256.5 ps at its far loads on the global routes, within
# the 15% margin, and 321.7 ps on sign-off's extraction of the detailed
# routes, 1.25 times as much and over the 320 ps limit. On that run's global
# routes 279 pins were over 224 ps (320 ps less 30%) and 135 over 240 ps.
set slew_margin $::env(SLEW_MARGIN)
set ::env(SLEW_MARGIN) 30
global_route -start_incremental
repair_design_helper
set ::env(SLEW_MARGIN) $slew_margin
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_repair.rpt
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout -violators
