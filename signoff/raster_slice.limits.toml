kind = "block"
kit = "ihp-sg13g2"

# twice the slice's own estimate of 23,000 cells at three lanes
cells = 46000

[limits]
size_ratio = 1.0
# the slice's share of 2% at 1.25 times the peak workload's power
ir_drop_pct = 0.64

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# core clock
[[timing.clock]]
name = ["clk"]
modes = ["func", "capture"]
period_ns = 6.451
uncertainty_ns = [0.05, 0.2]

# shift: the slice's clock pin carries its group clock
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

# outline at 62% utilization of the core less the banks and their halos: 909.6 x 1,247.4 um
[[goal]]
figure = "die_area_um2"
max = 1134636
