# mca sign-off configuration
include = ["signoff/mca.limits.toml", "signoff/mca_bumps.toml"]
design = "design.json"

[files]
synth = "build/flow/results/asap7/mca/base/1_2_yosys.v"
odb = "build/flow/results/asap7/mca/base/6_final.odb"
gds = "build/flow/results/asap7/mca/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mca_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mca_shift.sdc"]

# north-edge readies, added to the plan's ports; timed like the other core outputs
[[timing.port]]
name = ["crd_ready", "deq_ready"]
modes = ["func"]
output_ns = [0.0, 0.450]

# scan ports in functional mode, where scan_en holds them idle
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.450]

# group table, bitmap words
[[macro]]
name = "fakeram_256x64"

# group table, check bits, pointer and profile
[[macro]]
name = "fakeram7_256x34"

# pool words; the kit ships only an empty model for this one
[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where scan chain 7 passes from core_clk to fab_clk flip-flops"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fab_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, released through reset synchronizers in each domain"

[power]
workload = "test=workload"
