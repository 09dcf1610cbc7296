kind = "block"
kit = "asap7"
cells = 98000
related_clocks = [["core_clk", "cfg_clk"]]

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x64 = 3.0
fakeram7_64x256 = 3.0
fakeregfile_32x46 = 3.0
fakeregfile_128x64 = 3.0

# CLOCKS

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 1.886
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# PORTS IN FUNCTIONAL MODE

[[timing.port]]
name = ["noc_*"]
modes = ["func"]
input_ns = [0.0, 0.396]
output_ns = [0.0, 0.396]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["mc_*"]
modes = ["func"]
input_ns = [0.0, 0.377]
output_ns = [0.0, 0.377]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["csr_*"]
modes = ["func"]
input_ns = [0.0, 0.940]
output_ns = [0.0, 0.940]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# PORTS IN SCAN SHIFT

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# BENCH FIGURES

[[goal]]
figure = "bench_cycles_per_chunk"
max = 64.5

[[goal]]
figure = "bench_max_read_forward_cycles"
max = 3

[[goal]]
figure = "bench_max_verdict_cycles"
max = 8

# OUTLINE
# The L-shaped outline at 50% utilization at RTL freeze: 298.08 x 149.04 um bounding box.

[[goal]]
figure = "die_area_um2"
max = 44426
