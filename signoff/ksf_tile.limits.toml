kind = "block"
kit = "ihp-sg13g2"
cells = 84000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal4"
top_supply_layer = "Metal5"

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[goal]]
figure = "die_area_um2"
max = 1380000.0
