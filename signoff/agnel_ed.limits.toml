kind = "block"
kit = "ihp-sg13g2"
cells = 24000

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

[[timing.clock]]
name = "pclk*"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.225]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["rx0_*", "rx1_*", "rx2_*", "rx3_*"]
modes = ["func"]
input_ns = [4.5, 4.5]
against = "pin"

[[timing.port]]
name = ["tx_in*", "tx_out*"]
modes = ["func"]
input_ns = [3.4, 3.4]
output_ns = [3.4, 3.4]

[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr*", "pwdata*", "prdata*", "pready", "pslverr"]
modes = ["func"]
input_ns = [8.0, 8.0]
output_ns = [8.0, 8.0]

[[goal]]
figure = "bench_lane_mwords_per_s"
min = 100

[[goal]]
figure = "upat_lock_bound"
value = "bench_max_upat_lock_words * bench_rotations"
max = 8192

[[goal]]
figure = "die_area_um2"
max = 5511000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"
