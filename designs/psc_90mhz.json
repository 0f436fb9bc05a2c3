{
 "top": "psc",
 "files": [
  "build/grade/src/rtl/psc.sv",
  "build/grade/src/rtl/psc_ahb_regs.sv",
  "build/grade/src/rtl/psc_binner.sv",
  "build/grade/src/rtl/psc_binner_best8.sv",
  "build/grade/src/rtl/psc_binner_chunks.sv",
  "build/grade/src/rtl/psc_binner_search.sv",
  "build/grade/src/rtl/psc_clock_gate.sv",
  "build/grade/src/rtl/psc_coord.sv",
  "build/grade/src/rtl/psc_engine.sv",
  "build/grade/src/rtl/psc_engine_ctrl.sv",
  "build/grade/src/rtl/psc_engine_decay.sv",
  "build/grade/src/rtl/psc_engine_load.sv",
  "build/grade/src/rtl/psc_engine_merge.sv",
  "build/grade/src/rtl/psc_engine_store.sv",
  "build/grade/src/rtl/psc_engine_walk.sv",
  "build/grade/src/rtl/psc_fb_arbiter.sv",
  "build/grade/src/rtl/psc_reset_sync.sv",
  "build/grade/src/rtl/psc_scheduler.sv",
  "build/grade/src/rtl/psc_scheduler_dispatch.sv",
  "build/grade/src/rtl/psc_scheduler_stream.sv",
  "build/grade/src/rtl/psc_spoke_in.sv",
  "build/grade/src/rtl/psc_sram_1024x8.sv",
  "build/grade/src/rtl/psc_sram_512x32.sv",
  "build/grade/src/rtl/psc_sync.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 11.111,
   "target_ns": 11.111
  },
  {
   "port": "hclk",
   "period_ns": 20.0,
   "target_ns": 20.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "hresetn",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "psc_tb",
  "files": [
   "build/grade/src/tb/psc_tb_pkg.sv",
   "build/grade/src/tb/psc_model.sv",
   "build/grade/src/tb/psc_tb_memory.sv",
   "build/grade/src/tb/psc_engine_watch.sv",
   "build/grade/src/tb/psc_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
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
   "+test=floor",
   "+test=cfg_clear"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/specification.rst",
 "model": "build/grade/src/tb/psc_model.sv",
 "macros": [
  "sky130_sram_2kbyte_1rw1r_32x512_8",
  "sky130_sram_1kbyte_1rw1r_8x1024_8",
  "psc_engine"
 ],
 "platform": "sky130hd",
 "flow": {
  "config": "flow/top/config_90mhz",
  "sdc": [
   "constraints/psc_90mhz.sdc"
  ]
 },
 "goal": {
  "figure": "bench_samples_per_cycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
