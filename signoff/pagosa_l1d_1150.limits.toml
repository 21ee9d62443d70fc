# PAGOSA-L1D sign-off limits of the 1150 MHz grade, from the specification:
# the block's targets with clk at 0.869 ns and the macro draw scaled with the clock

kind = "block"
kit = "asap7"

# planned size is about 84,000 instances; this is a ceiling at twice that
cells = 168000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# every macro counted as enabled: 2.5 and 1.0 mW at 1.05 GHz, times 1.151/1.05
[power]
macro_mw.fakeram_256x128 = 2.74
macro_mw.fakeram7_256x34 = 1.10

[timing]
# one period of clk bounds every crossing and asynchronous input
max_delay_ns = 0.869

# functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.869
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# scan shift, both clocks at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# core request and load-return ports, the same budget as at 1.05 GHz
[[timing.port]]
name = "core_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

# L2 refill, write-back and command channels, the same budget as at 1.05 GHz
[[timing.port]]
name = "l2_*"
modes = ["func"]
input_ns = [0.0, 0.475]
output_ns = [0.0, 0.475]

# APB3 register port on pclk
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# sustained accesses per cycle, same set and different quarters
[[goal]]
figure = "bench_ops_per_cycle"
min = 1.98

# cycles from request to load data, hits without bank conflict
[[goal]]
figure = "bench_max_load_latency"
max = 5

# the outline of release 1.1: 276.075 by 220.860 um
[[goal]]
figure = "die_area_um2"
max = 60974
