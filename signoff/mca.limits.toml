# mca: multicast admission stage, the specification's limits
kind = "block"
kit = "asap7"
cells = 96000                      # ceiling: twice the planned 48,000 placed cells

[limits]
ir_drop_pct = 3                    # static drop per rail

[routing]
top_layer = "M7"                   # signals and clocks on M1 to M7
top_supply_layer = "M9"            # M8 and M9 carry power

[power]
macro_mw = { fakeram_256x64 = 2.0, fakeram7_256x34 = 2.0, fakeram7_128x64 = 1.0 }

[timing]
max_delay_ns = 1.0                 # core_clk and fab_clk crossings, asynchronous resets

# clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# descriptor in, west edge
[[timing.port]]
name = ["in_valid", "in_desc*"]
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["in_ready"]
modes = ["func"]
output_ns = [0.0, 0.400]

# descriptor out and pool link, east edge
[[timing.port]]
name = ["out_valid", "out_desc*", "out_bitmap*", "out_ptr*", "pool_req_ready", "pool_rsp_*"]
modes = ["func"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["out_ready", "pool_req_valid", "pool_req_idx*"]
modes = ["func"]
input_ns = [0.0, 0.450]

# credit return and dequeue, north edge
[[timing.port]]
name = ["crd_*"]
modes = ["func"]
input_ns = [0.0, 0.550]

[[timing.port]]
name = ["deq_*"]
modes = ["func"]
input_ns = [0.0, 0.450]

# AHB-Lite, south edge
[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 0.800]
output_ns = [0.0, 0.800]

# scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# drive and load of every port
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# throughput and latency from the testbench
[[goal]]
figure = "bench_mpps"              # FIGURE mpps: 893 Mpps x 1.12, one descriptor per 1.0 ns cycle
min = 1000

[[goal]]
figure = "bench_max_latency_cycles"   # FIGURE latency_cycles: accept to out_valid, no back-pressure
max = 12

# outline fixed at RTL freeze: 52% utilization, 1.4 to 1 (die 222.048 x 159.84 um)
[[goal]]
figure = "die_area_um2"
min = 35400
max = 35500
