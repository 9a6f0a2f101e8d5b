kind = "block"
kit = "asap7"
cells = 54000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.998
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[goal]]
figure = "bench_tile_latency_cycles"
max = 90

[[goal]]
figure = "bench_seeds_per_crossing"
min = 1.0

[[goal]]
figure = "die_area_um2"
max = 10700

[[goal]]
figure = "height_over_width"
value = "die_height_um / die_width_um"
min = 1.98
max = 2.02
