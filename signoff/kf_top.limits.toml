kind = "block"
kit = "asap7"
cells = 30000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x32 = 2.0
macro_mw.fakeram7_64x28 = 0.8

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.998
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.6, 0.6]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.3, 0.3]

[[timing.port]]
name = "hit_*"
modes = ["func"]
input_ns = [0.0, 0.35]

[[timing.port]]
name = "seed*"
modes = ["func"]
input_ns = [0.0, 0.35]

[[timing.port]]
name = "bx_start"
modes = ["func"]
input_ns = [0.0, 0.35]

[[timing.port]]
name = "trk_*"
modes = ["func"]
output_ns = [0.0, 0.54]

[[timing.port]]
name = "ring_in*"
modes = ["func"]
input_ns = [0.0, 8.0]

[[timing.port]]
name = "ring_out*"
modes = ["func"]
output_ns = [0.0, 8.0]

[[goal]]
figure = "bench_seeds_per_crossing"
min = 8.0

[[goal]]
figure = "bench_latency_cycles"
max = 114

[[goal]]
figure = "bench_latency_spread_cycles"
max = 0

[[goal]]
figure = "die_area_um2"
max = 175000

[[goal]]
figure = "width_over_height"
value = "die_width_um / die_height_um"
min = 2.97
max = 3.03
