kind = "block"
kit = "asap7"
cells = 100000                  # twice the planned 50,000; synthesis settings alone move the count by half

[limits]
ir_drop_pct = 1.5             # the block's share of the chip's 3% per rail; the top keeps the other 1.5%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"                   # the targets' corner
macro_mw.fakeram_256x128 = 3.0  # assumed, not characterized
macro_mw.fakeram7_64x256 = 3.0
macro_mw.fakeram7_256x32 = 1.5

[timing]
max_delay_ns = 1.0              # crossings and asynchronous inputs

# CLOCKS, FUNCTIONAL MODE
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# CLOCKS, SCAN SHIFT
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "fab_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.060]

# PORTS, FUNCTIONAL MODE
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["clip_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["rast_*"]
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# PORTS, SCAN SHIFT
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# THROUGHPUT AND LATENCY, FROM THE WORKLOAD RUN
[[goal]]
figure = "bench_latency_cycles"
max = 40

[[goal]]
figure = "bench_multiplier_share"
min = 1
max = 2

[[goal]]
figure = "cycles_per_copy_per_share"
value = "bench_cycles_per_copy / bench_multiplier_share"
max = 3.0

# OUTLINE, FROM 54% STARTING UTILIZATION AT RTL FREEZE
# 203.5 x 136.4 um, 27,744 um2, with 2% for a rebuilt netlist
[[goal]]
figure = "die_area_um2"
min = 27200
max = 28300

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.47
max = 1.53
