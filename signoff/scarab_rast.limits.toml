kind = "block"
kit = "ihp-sg13g2"

# twice the top's corrected estimate of 84,500 cells, which replaced the first estimate of 26,000
# after the geometry units were synthesized at size with three lanes per slice
cells = 169000

[limits]
size_ratio = 1.0
# the top grid's share of 2% at 1.25 times the peak workload's power
ir_drop_pct = 0.96

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# core clock
[[timing.clock]]
name = ["clk"]
modes = ["func", "capture"]
period_ns = 6.451
uncertainty_ns = [0.05, 0.2]

# shift: clk at five times the shift rate, one group in each cycle
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["shift_*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

# register port clock
[[timing.clock]]
name = ["reg_clk"]
modes = ["func", "capture", "shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.2]

# primitive stream
[[timing.port]]
name = ["prim_*"]
modes = ["func", "capture", "shift"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 20

# memory port
[[timing.port]]
name = ["mem_*"]
modes = ["func", "capture", "shift"]
input_ns = [0.0, 2.6]
output_ns = [0.0, 2.6]
driver = "sg13g2_buf_4"
load_ff = 20

# register port
[[timing.port]]
name = ["reg_*"]
modes = ["func", "capture", "shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 20

# scan ports
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 20

# clocks, resets and test_mode
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

# sustained workload, mean cycles per filled 1,200-pixel span
[[goal]]
figure = "bench_span_cycles"
max = 100

# outline: a 2:1 rectangle under 7 mm2
[[goal]]
figure = "die_area_um2"
max = 7000000
