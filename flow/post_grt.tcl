# Repair after global route

# Repair slew and load once more on the final global routes. In run
# full_8c7a2c6 the timing repair and the incremental routes after the first
# slew repair left two nets that straddle the keep-out over the slew limit,
# and detailed routing took them to 385 ps against 320 ps.
global_route -start_incremental
repair_design_helper
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_repair.rpt
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout -violators
