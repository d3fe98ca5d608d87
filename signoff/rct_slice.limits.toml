kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram7_256x32 = 2.0

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.94118
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_half"
modes = ["func"]
period_ns = 1.88236
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_quarter"
modes = ["func"]
period_ns = 3.76471
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_scan"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "link_*"
modes = ["func"]
input_ns = [0.0, 0.750]

[[timing.port]]
name = "north_in*"
modes = ["func"]
input_ns = [0.0, 0.850]

[[timing.port]]
name = "south_in*"
modes = ["func"]
input_ns = [0.0, 0.850]

[[timing.port]]
name = "north_out*"
modes = ["func"]
output_ns = [0.0, 0.850]

[[timing.port]]
name = "south_out*"
modes = ["func"]
output_ns = [0.0, 0.850]

[[timing.port]]
name = "result_*"
modes = ["func"]
output_ns = [0.0, 2.070]

[[timing.port]]
name = "crossing_strobe"
modes = ["func"]
input_ns = [0.0, 0.375]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[goal]]
figure = "macro_area_um2"
min = 7724
max = 7726

[[goal]]
figure = "bench_crossing_cycles"
max = 28

[[goal]]
figure = "bench_max_latency_cycles"
max = 68

[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0

[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.8
max = 2.2

# outline of the frozen netlist at the 54% starting utilization
[[goal]]
figure = "die_area_um2"
min = 35795
max = 35810
