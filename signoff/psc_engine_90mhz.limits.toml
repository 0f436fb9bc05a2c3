kind = "block"
kit = "sky130hd"
cells = 28000                  # twice the partition's estimate of 14,000

[limits]
ir_drop_pct = 1.0              # partition's share of the 3% static drop per rail

[routing]
top_layer = "met4"
top_supply_layer = "met4"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 11.111
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.35]

[[goal]]
figure = "die_area_um2"        # grade partition outline at its RTL freeze, 416.079 x 278.719 um from 50% starting utilization
max = 116000
