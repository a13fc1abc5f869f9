# Pokeweed-RCD ranging code detector: limits of the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# clocks by mode
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk_scan"]
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# tone stream from the adjacent demapper
[[timing.port]]
name = ["tone_*"]
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

# report stream to the MAC link
[[timing.port]]
name = ["rpt_*"]
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]

[[timing.port]]
name = ["rpt_*"]
load_ff = 20

[[timing.port]]
name = ["clk"]
driver = "sg13g2_buf_8"

# scan, test and reset ports, and every port in the test modes
[[timing.port]]
name = ["*"]
input_pct = [0, 25]
output_pct = [0, 25]
driver = "sg13g2_buf_2"
load_ff = 10

[[goal]]
figure = "bench_region_cycles"
max = 24000

# outline fixed at RTL freeze: 46% starting utilization, 1.3:1, south edge long
[[goal]]
figure = "die_area_um2"
max = 3215000
