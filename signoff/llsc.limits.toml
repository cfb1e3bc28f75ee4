# Bocholt-LLSC top level, with the partitions as hardened blocks
kind = "block"
kit = "asap7"
cells = 32000

# 3% at 1.25 times power-virus power is 2.4% at the virus's own power, shared with a partition's 0.5%
[limits]
ir_drop_pct = 1.9

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram7_2048x39 = 5.0 }

[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "ctl_clk"
modes = ["func", "mbist"]
period_ns = 1.778
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Market-data decoder abuts the west edge
[[timing.port]]
name = "tick_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "reprice_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "axil_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.890]
output_ns = [0.0, 0.890]

# Sustained workload and idle latency, from the testbench's FIGURE lines
[[goal]]
figure = "bench_ticks_per_kcycle"
min = 1000

[[goal]]
figure = "bench_first_event_cycles"
max = 22

# Outline fixed at RTL freeze: 479.904 x 354.78 um bounding box of the L, from the partition outline,
# 12 um channels and the hub
[[goal]]
figure = "die_area_um2"
max = 170261
