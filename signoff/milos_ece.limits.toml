# Milos-ECE sign-off limits, from the specification
kind = "block"
kit = "asap7"
cells = 164000

[limits]
ir_drop_pct = 3

[timing]
max_delay_ns = 0.68

# Clocks by mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.68
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# Port budgets by interface
[[timing.port]]
name = ["fab_*"]
modes = ["func"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.270]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = ["mc_*"]
modes = ["func"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Power and drop
[power]
corner = "SS"
macro_mw = { fakeram7_128x64 = 1.2, fakeregfile_64x64 = 0.9 }

[routing]
top_layer = "M7"

# Throughput
[[goal]]
figure = "bench_wr_block_cycles"
max = 128

[[goal]]
figure = "bench_rd_block_cycles"
max = 128

# Outline, fixed at RTL freeze: die 186.35 x 277.56 um
[[goal]]
figure = "die_area_um2"
min = 51700
max = 51750
