kind = "block"
kit = "sky130hd"
cells = 34000                  # twice the top's own estimate of 17,000 at 48 open bins

[limits]
ir_drop_pct = 2.0              # top's share of the 3% static drop per rail

[routing]
top_layer = "met5"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0   # per active SRAM, an estimate
macro_mw.sky130_sram_1kbyte_1rw1r_8x1024_8 = 5.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.35]

[[timing.port]]
name = "spoke_*"
modes = ["func"]
input_ns = [0.0, 4.4]

[[timing.port]]
name = "fb_*"
modes = ["func"]
input_ns = [0.0, 6.5]
output_ns = [0.0, 6.5]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 8.0]

# The engines' merge rate is taken at the partitions' pins, which the bench
# cannot see from the top's ports, so the project's own merge run holds it.
[[goal]]
figure = "bench_samples_per_cycle"   # binner acceptance on the workload run
min = 2.0

[[goal]]
figure = "bench_entry_percent"       # workload scene: share of the samples in the image at or above the threshold
min = 19.0

[[goal]]
figure = "die_area_um2"        # bounding box of the L at H = 2.2 mm (4.4 x 2.2 mm); the L itself is 7.26 mm2
max = 9680000
