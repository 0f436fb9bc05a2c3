include = "signoff/psc_metal_eco.limits.toml"
design = "designs/psc_metal_eco.json"
patience = 3

[files]
synth = "build/psc_metal_eco/synth.v"
def = "build/psc_metal_eco/final.def"
gds = "build/psc_metal_eco/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/psc.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/psc.sdc"]

# MACROS
# The layout reads run-time copies of the SRAMs' LEF that state a gate area
# on each input pin, so that the antenna check sees the wires ending there.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "build/kit/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"

# The partition after the ECO, signed off by its own configuration.
[[macro]]
name = "psc_engine"
lef = "build/psc_engine_eco/views/psc_engine.lef"
gds = "build/psc_engine_eco/final.gds"
lib = { slow = "build/psc_engine_eco/views/psc_engine_ss_100C_1v60.lib", typical = "build/psc_engine_eco/views/psc_engine_tt_025C_1v80.lib", fast = "build/psc_engine_eco/views/psc_engine_ff_n40C_1v95.lib" }
report = "build/signoff/psc_engine_eco/report.json"

# PORT BUDGETS
# The locked entries give the interface budgets in the functional mode. These
# add the ports that they leave out and the shift mode, where every delay keeps
# its share of the 40 ns period.
[[timing.port]]
name = "spoke_ready"
modes = ["func"]
output_ns = [0.0, 4.4]

[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 9.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.125]
output_ns = [0.0, 3.125]

[[timing.port]]
name = "spoke_*"
modes = ["shift"]
input_ns = [0.0, 14.08]
output_ns = [0.0, 14.08]

[[timing.port]]
name = "fb_*"
modes = ["shift"]
input_ns = [0.0, 20.8]
output_ns = [0.0, 20.8]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]

[[timing.port]]
name = "hresetn"
modes = ["shift"]
input_ns = [0.0, 18.0]

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# The SRAMs' address and mask pins carry a 0.04 ns transition limit at the
# edge of their own tables, which no cell meets. The layout is flat, so each
# SRAM's instance name keeps its wrapper's name with a dot.
[[timing.macro_pin]]
name = ["u_bin_sram*.u_macro/addr0", "u_bin_sram*.u_macro/addr1", "u_bin_sram*.u_macro/wmask0", "u_age_sram.u_macro/addr0", "u_age_sram.u_macro/addr1", "u_age_sram.u_macro/wmask0", "u_pix_sram*.u_macro/addr0", "u_pix_sram*.u_macro/addr1", "u_pix_sram*.u_macro/wmask0"]
reason = "a 0.04 ns limit that no cell meets; held to the SDC's 0.5 ns, the view's own default for its other inputs"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after global placement"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["ahb_hrdata[10]", "ahb_hrdata[11]", "ahb_hrdata[12]", "ahb_hrdata[13]", "ahb_hrdata[15]", "ahb_hrdata[18]", "ahb_hrdata[19]"]
reason = "no register has a field in these read-data bits, and the ID value is 0 there too"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]"]
reason = "the slave decodes word accesses only and treats SEQ like NONSEQ, and no register has a field in write-data bits 8 to 19"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.acknowledge", "u_ahb_regs.cfg_valid", "u_ahb_regs.request", "u_ahb_regs.scan_toggle"]
reason = "the configuration handshake (request into clk, acknowledge and cfg_valid into hclk) and the scan-start toggle, each through psc_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.rst_out_n", "u_core_reset.stage1"]
reason = "rst_n is asserted asynchronously and released through psc_reset_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.held_copy"]
to = ["u_ahb_regs.cfg_alarm_level", "u_ahb_regs.cfg_decay_step", "u_ahb_regs.cfg_fb_base", "u_ahb_regs.cfg_pass_spokes", "u_ahb_regs.cfg_threshold"]
reason = "the held copy changes only while request and acknowledge are low, and the core captures it on the rise of its synchronized request"

