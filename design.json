{
 "top": "mca",
 "files": [
  "rtl/mca_sync.sv",
  "rtl/mca_rst_sync.sv",
  "rtl/mca_icg.sv",
  "rtl/mca_sram_256x64.sv",
  "rtl/mca_sram_256x34.sv",
  "rtl/mca_sram_128x64.sv",
  "rtl/mca_ecc_enc.sv",
  "rtl/mca_ecc_dec.sv",
  "rtl/mca_in.sv",
  "rtl/mca_bank.sv",
  "rtl/mca_table.sv",
  "rtl/mca_profile.sv",
  "rtl/mca_update.sv",
  "rtl/mca_dest.sv",
  "rtl/mca_admit.sv",
  "rtl/mca_pool.sv",
  "rtl/mca_outq.sv",
  "rtl/mca_ahb.sv",
  "rtl/mca_bridge.sv",
  "rtl/mca_regs.sv",
  "rtl/mca.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "fab_clk",
   "period_ns": 2.0,
   "target_ns": 2.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "fab_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "mca_tb",
  "files": [
   "tb/mca_model.sv",
   "tb/mca_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=backpressure",
   "+test=loop",
   "+test=prune",
   "+test=poolfull",
   "+test=ecc",
   "+test=extremes",
   "+test=ahb",
   "+test=core_reset",
   "+test=short_reset",
   "+test=fab_reset"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "tb/mca_model.sv",
 "macros": [
  "fakeram_256x64",
  "fakeram7_256x34",
  "fakeram7_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/mca_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_mpps",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}