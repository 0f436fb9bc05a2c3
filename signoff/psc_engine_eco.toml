include = ["signoff/psc_engine_eco.limits.toml", "build/psc_engine_eco/frozen.toml"]
design = "designs/psc_engine_eco.json"

[files]
synth = "build/psc_engine_eco/synth.v"
def = "build/psc_engine_eco/final.def"
gds = "build/psc_engine_eco/final.gds"

# MACROS
# The bench is the top's, and its memory wrappers hold the kit's SRAMs.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"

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

# ECO
# The routed partition before the late change is the start. The ECO stage
# writes the [frozen] table: pins, pin order, outline and placement are kept,
# but for the frozen cells that it lists as removed, resized or moved, each
# kind with its reason.
[[goal]]
figure = "cells_added"         # 532 in the release 1.1 build (R11b), with repair and antenna cells, and 10% in hand
max = 590

[[goal]]
figure = "cells_removed"       # 89 swept
max = 100

[[goal]]
figure = "cells_moved"         # resized clock-leaf drivers legalized at their new width (10 in E10)
max = 11

[[goal]]
figure = "cells_resized"       # clock-leaf drivers over the slew limit, none on the patched paths (12 in E10)
max = 13
