kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram_256x128 = 3.5
macro_mw.fakeram7_256x32 = 1.2

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.000
uncertainty_ns = [0.010, 0.034]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.034]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.034]

[[timing.port]]
name = ["desc_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["copy_*"]
modes = ["func"]
input_ns = [0.0, 0.505]
output_ns = [0.0, 0.505]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["credit_*"]
modes = ["func"]
input_ns = [0.0, 0.615]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["dec_*"]
modes = ["func"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["free_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["apb_p*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_copy_rate_pct"
min = 99.9

[[goal]]
figure = "bench_dec_rate_pct"
min = 99.9

[[goal]]
figure = "bench_copy_rate_line_pct"
min = 99.9

[[goal]]
figure = "bench_dec_rate_line_pct"
min = 99.9

[[goal]]
figure = "die_area_um2"
max = 26000

[[goal]]
figure = "bench_copy_rate_stress_pct"
min = 99.9

[[goal]]
figure = "bench_dec_rate_stress_pct"
min = 99.9

[[goal]]
figure = "bench_copy_rate_aligned_pct"
min = 99.9

[[goal]]
figure = "bench_dec_rate_aligned_pct"
min = 99.9
