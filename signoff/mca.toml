# mca sign-off configuration
include = ["signoff/mca.limits.toml", "signoff/mca_bumps.toml"]
design = "build/src/design.json"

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

[[allow]]
what = "unread_input"
names = ["in_desc[11]", "ahb_htrans[0]"]
reason = "in_desc[11] is the pool flag, 0 on input and replaced in the pipeline; of HTRANS only bit 1 tells a transfer (NONSEQ, SEQ) from none (IDLE, BUSY)"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.ack_q", "u_bridge.busy_q", "u_bridge.req_q"]
reason = "request, acknowledge and busy of the configuration bridge's four-phase handshake, each through two flip-flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_down_sync.g_bit[0].u_stage1"]
reason = "the fabric view of the core reset, brought back to the core half of the bridge through two flip-flops, which keeps the core half closed until the fabric half has seen the reset"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.acc_write", "u_bridge.acc_wdata", "u_bridge.acc_addr"]
to = ["u_regs.write_q", "u_regs.wdata_q", "u_regs.addr_q"]
reason = "access held by the fabric half while its request is high, captured by the core half on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.br_rdata", "u_bridge.br_err"]
to = ["u_ahb.rdata_q", "u_ahb.ahb_hresp", "u_ahb.rdvalid_q", "u_ahb.ready_q"]
reason = "read data and error held by the core half while its acknowledge is high, taken by the AHB slave on the synchronized acknowledge"

# Design review faults
# Each patch undoes the fix of one finding, and the bench run that the review
# names must then fail. The review's fault column says why the other findings
# have none. The own checks of the layout (scan shift, floorplan, cell audit)
# have their faults last. Each damages one finished file in the copy's build
# and runs that check alone on it. They need the finished layout and run only
# with --release.
[[fault]]
patch = "tests/faults/r1_single_candidate.patch"
fails = "bench:run/test=prune"

[[fault]]
patch = "tests/faults/r2_partners_not_reset.patch"
fails = "bench:run/test=core_reset"

[[fault]]
patch = "tests/faults/r3_no_wait.patch"
fails = "bench:run/test=fab_reset"

[[fault]]
patch = "tests/faults/s1_choice_by_alloc.patch"
fails = "bench:run/test=prune"

[[fault]]
patch = "tests/faults/s2_ready_from_pin.patch"
fails = "bench:run/test=core_reset"

[[fault]]
patch = "tests/faults/s3_held_data_reset.patch"
fails = "bench:run/test=fab_reset"

[[fault]]
patch = "tests/faults/s4_hreadyout_in_reset.patch"
fails = "bench:run/test=fab_reset"

# Faults of the changes since release 1.0, each undoing one repair in the
# patched copy
[[fault]]
patch = "eco/faults/clear_wins.patch"
fails = "bench:run/test=counter_clear"

[[fault]]
patch = "eco/faults/pool_read_at_start.patch"
fails = "bench:run/test=prune"

[[fault]]
patch = "eco/faults/bridge_open_after_reset.patch"
fails = "bench:run/test=core_reset"

[[fault]]
name = "scan_inputs_swapped"
build = "python3 tests/faults/scan_inputs_swapped.py build/flow/results/asap7/mca/base/6_final.v build/flow/reports/asap7/mca/base/scan_chains.txt"
command = "make scan-shift-only"
says = "chain 1: ends on scan_out_gate_3"
release = true
needs = ["build/flow/results/asap7/mca/base/6_final.v"]

[[fault]]
name = "sram_moved"
build = "env FAULT_ODB=build/flow/results/asap7/mca/base/6_final.odb openroad -exit -no_init -threads 1 tests/faults/sram_moved.tcl"
command = "make check-floorplan-final-only"
says = "check_floorplan: FAIL: bank 2 channel is 7.080 um, not 6 um"
release = true
needs = ["build/flow/results/asap7/mca/base/6_final.odb"]

[[fault]]
name = "nand_off_list"
build = "sed -i -f tests/cases/nand_xp33.sed build/flow/results/asap7/mca/base/6_final.v"
command = "make audit-final-only"
says = "audit: FAIL: 6_final.v: 1 instances of NAND2xp33_ASAP7_75t_R, off the approved list"
release = true
needs = [
    "build/flow/results/asap7/mca/base/1_2_yosys.v",
    "build/flow/results/asap7/mca/base/3_place.odb",
    "build/flow/results/asap7/mca/base/4_cts.odb",
    "build/flow/results/asap7/mca/base/5_1_grt.odb",
    "build/flow/results/asap7/mca/base/5_4_eco.odb",
    "build/flow/results/asap7/mca/base/5_5_repair.odb",
    "build/flow/results/asap7/mca/base/5_route.odb",
    "build/flow/results/asap7/mca/base/6_final.odb",
    "build/flow/results/asap7/mca/base/6_final.v"]
