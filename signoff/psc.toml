include = "signoff/psc.limits.toml"
design = "designs/psc.json"
patience = 3

[files]
synth = "build/psc/synth.v"
def = "build/psc/final.def"
gds = "build/psc/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/psc.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/psc.sdc"]

# MACROS
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"

[[macro]]
name = "psc_engine"
lef = "build/psc_engine/views/psc_engine.lef"
gds = "build/psc_engine/final.gds"
lib = { slow = "build/psc_engine/views/psc_engine_ss_100C_1v60.lib", typical = "build/psc_engine/views/psc_engine_tt_025C_1v80.lib", fast = "build/psc_engine/views/psc_engine_ff_n40C_1v95.lib" }

# PORT BUDGETS
[[timing.port]]
name = "clk"
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name = "hclk"
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name = "*"
modes = ["func"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# The SRAMs' address and mask pins carry a 0.04 ns transition limit at the
# edge of their own tables, which no cell meets.
[[timing.macro_pin]]
name = ["u_bin_sram*/u_macro/addr0", "u_bin_sram*/u_macro/addr1", "u_bin_sram*/u_macro/wmask0", "u_age_sram/u_macro/addr0", "u_age_sram/u_macro/addr1", "u_age_sram/u_macro/wmask0", "u_pix_sram*/u_macro/addr0", "u_pix_sram*/u_macro/addr1", "u_pix_sram*/u_macro/wmask0"]
reason = "a 0.04 ns limit that no cell meets; held to the SDC's 0.5 ns, the view's own default for its other inputs"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after global placement"
