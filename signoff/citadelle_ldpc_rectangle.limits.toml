kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3.0

[power]
macro_mw = { fakeram_256x64 = 3.0 }

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.940
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# PORTS
[[timing.port]]
name = ["llr_*"]
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name = ["dec_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# THROUGHPUT
[[goal]]
figure = "bench_codeword_cycles"
max = 6500

[[goal]]
figure = "bench_layer_cycles"
max = 180

[[goal]]
figure = "bench_iteration_cycles"
max = 1440

# OUTLINE
# The rectangle of the top that places four engines side by side: at most 234 x 156 um, 1.5 wide
# to 1 tall with no notch, sized for 50% starting utilisation of the free area.
[[goal]]
figure = "die_area_um2"
max = 36504
