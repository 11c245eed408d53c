kind = "block"
kit = "asap7"
cells = 50000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.891
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "lnk_clk*"
modes = ["func"]
period_ns = 3.118
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[goal]]
figure = "bench_crossing_cycles"
max = 28.0

[[goal]]
figure = "die_area_um2"
max = 9092.0
