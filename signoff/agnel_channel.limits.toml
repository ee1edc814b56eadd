kind = "block"
kit = "ihp-sg13g2"
cells = 32000

[timing]
max_delay_ns = 7.5

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "clk_core*"
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "clk_rx*"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.225]

[[goal]]
figure = "die_area_um2"
max = 1011000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"
