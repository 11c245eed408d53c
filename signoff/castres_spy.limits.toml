kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x128 = 3.0
fakeram7_64x256 = 3.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.891
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.782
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

[[timing.port]]
name = ["lnk_data*", "lnk_valid*"]
modes = ["func"]
input_ns = [1.40, 1.40]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["live_data*", "live_tag*", "live_valid*"]
modes = ["func"]
input_ns = [0.45, 0.45]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["tc_arm", "tc_crossing_zero"]
modes = ["func"]
input_ns = [0.40, 0.40]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["tc_irq"]
modes = ["func"]
output_ns = [0.31, 0.31]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.71, 0.71]
output_ns = [0.71, 0.71]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_crossing_cycles"
max = 28.0

[[goal]]
figure = "die_area_um2"
max = 182960.0
