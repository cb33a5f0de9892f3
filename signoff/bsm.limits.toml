kind = "block"
kit = "ihp-sg13g2"
cells = 210000

[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "clk"
modes = ["func", "bist", "jtag"]
period_ns = 7.8125
uncertainty_ns = [0.05, 0.235]

[[timing.clock]]
name = "clk"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.235]

[[timing.clock]]
name = "tck"
modes = ["func", "bist", "jtag", "shift", "capture"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.235]

[[timing.port]]
name = "*"
modes = ["func", "bist", "jtag"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "cs*"
modes = ["func", "bist", "jtag"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = "pkt_*"
modes = ["func", "bist", "jtag"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

[[timing.port]]
name = "res_*"
modes = ["func", "bist", "jtag"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[goal]]
figure = "bench_frame_cycles"
max = 512

[[goal]]
figure = "bench_max_dose_interlock_cycles"
max = 12

[[goal]]
figure = "bench_max_fit_interlock_cycles"
max = 400

[[goal]]
figure = "die_area_um2"
min = 4969000
max = 4969200
