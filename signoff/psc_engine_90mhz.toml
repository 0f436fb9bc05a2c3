include = "signoff/psc_engine_90mhz.limits.toml"
design = "designs/psc_engine_90mhz.json"

[files]
synth = "build/psc_engine_90mhz/synth.v"
def = "build/psc_engine_90mhz/final.def"
gds = "build/psc_engine_90mhz/final.gds"

# MACROS
# The bench is the top's, and its memory wrappers hold the kit's SRAMs.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"

[[mode]]
name = "func"
sdc = ["constraints/psc_engine_90mhz.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/psc_engine_90mhz.sdc"]

# PORT BUDGETS
# The 40/20/40 split on the 11.111 ns period, as in the grade's SDC.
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
output_ns = [0.0, 2.372]
load_ff = 20

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 2.222]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 6.667]
output_ns = [0.0, 6.667]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# Shift mode keeps the 40/20/40 split on its 40 ns period. The read data and
# the pixel outputs keep their fixed SRAM budgets.
[[timing.port]]
name = "pix_dout1*"
modes = ["shift"]
input_ns = [0.3, 1.75]
driver = "sky130_fd_sc_hd__buf_8"

[[timing.port]]
name = "pix_*"
modes = ["shift"]
output_ns = [0.0, 8.15]
load_ff = 20

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 8.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 24.0]
output_ns = [0.0, 24.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["entry_data[20]", "entry_data[21]", "entry_data[22]", "entry_data[23]", "entry_data[24]", "entry_data[25]",
    "entry_data[26]", "entry_data[27]", "entry_data[28]", "entry_data[29]", "entry_data[30]", "entry_data[31]"]
reason = "entry bits 31:20 are zero in the entry format, so the engine keeps only bits 19:0"

[[allow]]
what = "constant_output"
names = ["pix_web0"]
reason = "port 0 of the pixel SRAM only ever writes, so the RTL ties its write enable low"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after global placement"
