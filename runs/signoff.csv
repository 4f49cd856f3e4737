name,figure,value
mca,bench_latency_cycles,9
mca,bench_mpps,1000
mca,bench_workload_end_ns,7531
mca,bench_workload_start_ns,4031
mca,cell_area_um2,9082.28
mca,core_area_um2,33861.1
mca,die_area_um2,35492.2
mca,excepted_endpoints,200
mca,exceptions,10
mca,hold_slack_ns,0.009292
mca,max_delays_ns,1
mca,period_ns,1
mca,power_mw,94.0427
mca,setup_slack_ns,0.021863
mca,synth_cells,69291
mca,timed_endpoints,30290
mca,wire_length_um,597123
mca-eco1,bench_latency_cycles,9
mca-eco1,bench_mpps,1000
mca-eco1,bench_workload_end_ns,7531
mca-eco1,bench_workload_start_ns,4031
mca-eco1,cell_area_um2,9106.97
mca-eco1,core_area_um2,33861.1
mca-eco1,die_area_um2,35492.2
mca-eco1,excepted_endpoints,198
mca-eco1,exceptions,10
mca-eco1,hold_slack_ns,0.009288
mca-eco1,max_delays_ns,1
mca-eco1,period_ns,1
mca-eco1,power_mw,93.7988
mca-eco1,setup_slack_ns,0.02192
mca-eco1,synth_cells,71626
mca-eco1,timed_endpoints,30270
mca-eco1,wire_length_um,593452
