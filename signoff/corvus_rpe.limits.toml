kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 9.709
uncertainty_ns = [0.05, 0.2913]

[[timing.clock]]
name = ["clk_cfg"]
modes = ["func"]
period_ns = 19.418
uncertainty_ns = [0.05, 0.5826]

[[timing.clock]]
name = ["clk_core", "clk_cfg"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = ["ing*", "egr_*", "scan_*"]
modes = ["func", "shift"]
input_pct = [0, 45]
output_pct = [0, 40]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["cfg_*"]
modes = ["func", "shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["clk_*", "rst_*"]
modes = ["func", "shift"]
driver = "sg13g2_buf_4"

[[goal]]
figure = "bench_fold_rate"
min = 3.0

[[goal]]
figure = "bench_egress_rate"
min = 1.0

# Outline fixed at RTL freeze from 56% starting utilization: 3717.12 x 2479.68 um core, 9.352 mm2 die
[[goal]]
figure = "die_area_um2"
max = 9.36e6
