# mca ECO 1 sign-off configuration
include = ["signoff/mca.limits.toml", "signoff/mca_bumps.toml"]
name = "mca-eco1"
design = "build/eco1/src/design.json"

[files]
synth = "build/flow/results/asap7/mca/eco1/1_2_yosys.v"
odb = "build/flow/results/asap7/mca/eco1/6_final.odb"
gds = "build/flow/results/asap7/mca/eco1/6_final.gds"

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
scheme = "qualified"
from = ["u_bridge.acc_write", "u_bridge.acc_wdata", "u_bridge.acc_addr"]
to = ["u_regs.write_q", "u_regs.wdata_q", "u_regs.addr_q"]
reason = "access held by the fabric half while its request is high, captured by the core half on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.br_rdata", "u_bridge.br_err"]
to = ["u_ahb.rdata_q", "u_ahb.ahb_hresp", "u_ahb.rdvalid_q", "u_ahb.ready_q"]
reason = "read data and error held by the core half while its acknowledge is high, taken by the AHB slave on the synchronized acknowledge"

# Layout frozen at release 1.0. The 21 gates under except fed only the D
# pins of the 18 changed counter flip-flops in release 1.0 and drive
# nothing after the patch, which removes them.
[frozen]
start = "build/flow/results/asap7/mca/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_099795_", "_099842_", "_099879_", "_099918_", "_099954_", "_099990_", "_100026_",
    "_100065_", "_100102_", "_100138_", "_100174_", "_100211_", "_100247_", "_100305_",
    "_100341_", "_100669_", "_100670_", "_100671_", "_100672_", "_100673_", "_100821_"]
reason = "ECO 1 changes the next state of 18 counter flip-flops on the routed release 1.0 layout; the dead gates of their old next-state logic are removed"

# Size of the change, each bound derived in the run record from what the
# patch needs
[[goal]]
figure = "cells_added"
max = 183

[[goal]]
figure = "cells_removed"
max = 21

[[goal]]
figure = "nets_rerouted"
max = 251

# Margins of release 1.0 held
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.020

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.010

# The directed case of the ECO must catch the release 1.0 rule
[[fault]]
patch = "eco/faults/clear_wins.patch"
fails = "bench:run/test=counter_clear"

# Own checks of the ECO layout, each on one damaged file. The ECO keeps the
# scan chains of release 1.0 and has stages of its own.
[[fault]]
name = "scan_inputs_swapped"
build = "python3 tests/faults/scan_inputs_swapped.py build/flow/results/asap7/mca/eco1/6_final.v build/flow/reports/asap7/mca/base/scan_chains.txt"
command = "make scan-shift-only FLOW_VARIANT=eco1 SCAN_REPORT=build/flow/reports/asap7/mca/base/scan_chains.txt"
says = "chain 1: ends on scan_out_gate_3"
release = true
needs = ["build/flow/results/asap7/mca/eco1/6_final.v"]

[[fault]]
name = "sram_moved"
build = "env FAULT_ODB=build/flow/results/asap7/mca/eco1/6_final.odb openroad -exit -no_init -threads 1 tests/faults/sram_moved.tcl"
command = "make check-floorplan-final-only FLOW_VARIANT=eco1"
says = "check_floorplan: FAIL: bank 2 channel is 7.080 um, not 6 um"
release = true
needs = ["build/flow/results/asap7/mca/eco1/6_final.odb"]

[[fault]]
name = "nand_off_list"
build = "sed -i -f tests/cases/nand_xp33.sed build/flow/results/asap7/mca/eco1/6_final.v"
command = "make audit-final-only FLOW_VARIANT=eco1 FLOW_STAGES='1_2_yosys.v 5_1_patch.odb 5_route.odb 6_final.odb 6_final.v'"
says = "audit: FAIL: 6_final.v: 1 instances of NAND2xp33_ASAP7_75t_R, off the approved list"
release = true
needs = [
    "build/flow/results/asap7/mca/eco1/1_2_yosys.v",
    "build/flow/results/asap7/mca/eco1/5_1_patch.odb",
    "build/flow/results/asap7/mca/eco1/5_route.odb",
    "build/flow/results/asap7/mca/eco1/6_final.odb",
    "build/flow/results/asap7/mca/eco1/6_final.v"]
