# cc_engine_drop_fast: the 1.125 GHz speed grade of the final RTL drop
# (112.5 Gb/s lane rate over 100), with the drop's RTL, outline and pins

kind = "block"
kit = "asap7"

# twice the planned 50,000 cells of the drop, whose RTL this grade keeps
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"

# 3 mW a SRAM at 1.0625 GHz, scaled with the clock
[power]
macro_mw.fakeram_256x64 = 3.18

# functional clocks: core and the synchronous divided AXI4-Lite clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.888889
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.777778
uncertainty_ns = [0.008, 0.028]

# scan shift at 100 MHz on both clock ports
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# transport engine and scheduler: the neighbours' delays in ps are unchanged
[[timing.port]]
name = "ack_*"
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "rate_*"
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# AXI4-Lite, against axi_clk
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.940]
output_ns = [0.0, 0.940]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# core reset, clock ports and scan ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# every port during scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# one ACK a cycle with flows spread across banks (FIGURE acks_per_cycle)
[[goal]]
figure = "bench_acks_per_cycle"
min = 1.0

# ACK to rate update without contention (FIGURE latency_cycles)
[[goal]]
figure = "bench_latency_cycles"
max = 20

# the base's outline: 228 x 114 um
[[goal]]
figure = "die_area_um2"
max = 25992
