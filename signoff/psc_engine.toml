include = "signoff/psc_engine.limits.toml"
design = "designs/psc_engine.json"

[files]
synth = "build/psc_engine/synth.v"
def = "build/psc_engine/final.def"
gds = "build/psc_engine/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/psc_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/psc_engine.sdc"]

# PORT BUDGETS
[[timing.port]]
name = "clk"
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name = "pix_dout1*"
modes = ["func"]
input_ns = [0.3, 1.75]
driver = "sky130_fd_sc_hd__buf_8"

[[timing.port]]
name = "pix_*"
modes = ["func"]
output_ns = [0.0, 2.65]
load_ff = 20

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 7.5]
output_ns = [0.0, 7.5]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after global placement"
