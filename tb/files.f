rtl/psc_ahb_regs.sv
rtl/psc_binner.sv
rtl/psc_binner_best8.sv
rtl/psc_binner_chunks.sv
rtl/psc_binner_search.sv
rtl/psc_clock_gate.sv
rtl/psc_coord.sv
rtl/psc_engine.sv
rtl/psc_engine_ctrl.sv
rtl/psc_engine_decay.sv
rtl/psc_engine_load.sv
rtl/psc_engine_merge.sv
rtl/psc_engine_store.sv
rtl/psc_engine_walk.sv
rtl/psc_fb_arbiter.sv
rtl/psc_reset_sync.sv
rtl/psc_scheduler.sv
rtl/psc_scheduler_dispatch.sv
rtl/psc_scheduler_stream.sv
rtl/psc_spoke_in.sv
rtl/psc_sram_1024x8.sv
rtl/psc_sram_512x32.sv
rtl/psc_sync.sv
rtl/psc.sv
${PDK_ROOT}/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
${PDK_ROOT}/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_8x1024_8.v
tb/cells/sky130_fd_sc_hd__sdlclkp_1.sv
tb/psc_tb_pkg.sv
tb/psc_model.sv
tb/psc_tb_memory.sv
tb/psc_engine_watch.sv
tb/psc_tb.sv
tb/psc_engine_bind.sv
