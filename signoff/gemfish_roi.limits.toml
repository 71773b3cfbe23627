# gemfish_roi sign-off limits
kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 2.0

[timing]
max_delay_ns = 7.14

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.14
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.75, 0.75]

[[timing.clock]]
name = "clk_core"
modes = ["scan"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = "clk_reg"
modes = ["scan"]
period_ns = 40.0
uncertainty_ns = [0.75, 0.75]

[[timing.port]]
name = "hit_*"
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 12.5]
output_ns = [0.0, 12.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["scan"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 20

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[[goal]]
figure = "bench_event_cycles"
max = 1400

[[goal]]
figure = "lane_cycles"
value = "bench_event_cycles * bench_lanes"
max = 16000

[[goal]]
figure = "bench_window_latency"
max = 1800

[[goal]]
figure = "die_area_um2"
max = 4444400
