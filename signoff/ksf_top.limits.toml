kind = "block"
kit = "ihp-sg13g2"
cells = 83000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["apb_clk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["core_clk", "apb_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = ["hit_*"]
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = ["trk_*"]
modes = ["func"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[goal]]
figure = "bench_cycles_per_seed"
max = 10.0

[[goal]]
figure = "die_area_um2"
max = 9330000.0
