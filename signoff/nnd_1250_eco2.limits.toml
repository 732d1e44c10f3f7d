kind = "block"
kit = "asap7"
cells = 42000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 4.6
macro_mw.fakeram7_64x256 = 2.3

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.6
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = ["fe_*"]
modes = ["func"]
input_ns = [0.0, 0.32]

[[timing.port]]
name = ["ext_*", "llr_*"]
modes = ["func"]
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.41]

[[timing.port]]
name = ["s_axi_*", "irq"]
modes = ["func"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]

[[goal]]
figure = "bench_first_llr_cycles"
max = 20

[[goal]]
figure = "bench_pass_cycles"
max = 4608

[[goal]]
figure = "sustained_llr_per_cycle"
value = "36864 / bench_cycles"
min = 0.99

[[goal]]
figure = "die_area_um2"
min = 26000
max = 26151
