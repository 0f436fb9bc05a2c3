{
 "top": "psc_engine",
 "files": [
  "rtl/psc_engine.sv",
  "rtl/psc_engine_ctrl.sv",
  "rtl/psc_engine_decay.sv",
  "rtl/psc_engine_load.sv",
  "rtl/psc_engine_merge.sv",
  "rtl/psc_engine_store.sv",
  "rtl/psc_engine_walk.sv",
  "rtl/psc_clock_gate.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 12.5,
   "target_ns": 12.5
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [],
 "bench": {
  "top": "psc_tb",
  "files": [
   "rtl/psc.sv",
   "rtl/psc_ahb_regs.sv",
   "rtl/psc_binner.sv",
   "rtl/psc_binner_best8.sv",
   "rtl/psc_binner_chunks.sv",
   "rtl/psc_binner_search.sv",
   "rtl/psc_coord.sv",
   "rtl/psc_fb_arbiter.sv",
   "rtl/psc_reset_sync.sv",
   "rtl/psc_scheduler.sv",
   "rtl/psc_scheduler_dispatch.sv",
   "rtl/psc_scheduler_stream.sv",
   "rtl/psc_spoke_in.sv",
   "rtl/psc_sram_1024x8.sv",
   "rtl/psc_sram_512x32.sv",
   "rtl/psc_sync.sv",
   "tb/psc_tb_pkg.sv",
   "tb/psc_model.sv",
   "tb/psc_tb_memory.sv",
   "tb/psc_engine_watch.sv",
   "tb/psc_tb.sv"
  ],
  "inc": [],
  "instance": "dut.u_engine0",
  "plusargs": [
   "+test=workload",
   "+test=density",
   "+test=merge",
   "+test=loadstall",
   "+test=core_reset",
   "+test=fabric_reset",
   "+test=jitter",
   "+test=quiet_sea",
   "+test=decay128",
   "+test=widening",
   "+test=registers"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/specification.rst",
 "model": "tb/psc_model.sv",
 "macros": [],
 "platform": "sky130hd",
 "flow": {
  "config": "flow/engine/config",
  "sdc": [
   "constraints/psc_engine.sdc"
  ]
 },
 "goal": {
  "figure": "cells",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}