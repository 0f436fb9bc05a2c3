{
 "top": "psc_engine",
 "files": [
  "build/grade/src/rtl/psc_engine.sv",
  "build/grade/src/rtl/psc_engine_ctrl.sv",
  "build/grade/src/rtl/psc_engine_decay.sv",
  "build/grade/src/rtl/psc_engine_load.sv",
  "build/grade/src/rtl/psc_engine_merge.sv",
  "build/grade/src/rtl/psc_engine_store.sv",
  "build/grade/src/rtl/psc_engine_walk.sv",
  "build/grade/src/rtl/psc_clock_gate.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 11.111,
   "target_ns": 11.111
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
   "build/grade/src/rtl/psc.sv",
   "build/grade/src/rtl/psc_ahb_regs.sv",
   "build/grade/src/rtl/psc_binner.sv",
   "build/grade/src/rtl/psc_binner_best8.sv",
   "build/grade/src/rtl/psc_binner_chunks.sv",
   "build/grade/src/rtl/psc_binner_search.sv",
   "build/grade/src/rtl/psc_coord.sv",
   "build/grade/src/rtl/psc_fb_arbiter.sv",
   "build/grade/src/rtl/psc_reset_sync.sv",
   "build/grade/src/rtl/psc_scheduler.sv",
   "build/grade/src/rtl/psc_scheduler_dispatch.sv",
   "build/grade/src/rtl/psc_scheduler_stream.sv",
   "build/grade/src/rtl/psc_spoke_in.sv",
   "build/grade/src/rtl/psc_sram_1024x8.sv",
   "build/grade/src/rtl/psc_sram_512x32.sv",
   "build/grade/src/rtl/psc_sync.sv",
   "build/grade/src/tb/psc_tb_pkg.sv",
   "build/grade/src/tb/psc_model.sv",
   "build/grade/src/tb/psc_tb_memory.sv",
   "build/grade/src/tb/psc_engine_watch.sv",
   "build/grade/src/tb/psc_tb.sv"
  ],
  "inc": [],
  "instance": "dut.u_engine0",
  "plusargs": [
   "+test=workload +alarm_level=96",
   "+test=density",
   "+test=merge",
   "+test=loadstall",
   "+test=core_reset",
   "+test=jitter",
   "+test=quiet_sea",
   "+test=decay128",
   "+test=widening",
   "+test=registers",
   "+test=floor"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/specification.rst",
 "model": "build/grade/src/tb/psc_model.sv",
 "macros": [],
 "platform": "sky130hd",
 "flow": {
  "config": "flow/engine/config_90mhz",
  "sdc": [
   "constraints/psc_engine_90mhz.sdc"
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
