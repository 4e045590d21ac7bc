# Currant-MSU: the specification's limits
kind = "block"
kit = "asap7"

# 50,000 placed instances planned; ceiling at twice that
cells = 100000

[limits]
ir_drop_pct = 3

# Functional clock, 1.0 GHz at SS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

# Scan shift, 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Commands and configuration, west edge
[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Source pixels, west edge
[[timing.port]]
name = "src_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Inter prediction, west edge
[[timing.port]]
name = "inter_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Reconstruction writeback, south edge, far neighbor
[[timing.port]]
name = "wb_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Result records, east edge
[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Drivers and loads of every other port, clock included
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Signals on M2 to M7; M8 and M9 belong to the chip's grid
[routing]
top_layer = "M7"
top_supply_layer = "M7"

# Macro power for IR analysis
[power.macro_mw]
fakeram7_256x256 = 6.0
fakeram_256x128 = 4.0
fakeram7_128x64 = 2.0

# Sustained throughput at 8 lanes
[[goal]]
figure = "bench_cycles_32x32"
max = 700

[[goal]]
figure = "bench_cycles_16x16"
max = 200

# Last writeback beat to first blended pixel of the dependent block
[[goal]]
figure = "bench_neighbor_loop_cycles"
max = 8

# Outline at 54% utilization, 1.5:1, sized on the frozen RTL's netlist
[[goal]]
figure = "die_area_um2"
max = 41225
