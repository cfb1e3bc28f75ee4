# Bocholt-LLSC partition, hardened four times in the top
kind = "block"
kit = "asap7"
cells = 50000

# 3% at 1.25 times power-virus power is 2.4% at the virus's own power, shared with the top's 1.9%
[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M5"
top_supply_layer = "M6"

# Macro power at one access per cycle; the accumulator macros see a read and a write every cycle
[power]
macro_mw = { fakeram_256x128 = 4.0, fakeregfile_128x64 = 6.0 }

[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Outline fixed at RTL freeze: 113.4 x 164.16 um, sized for 52% utilization on the final layout
[[goal]]
figure = "die_area_um2"
max = 18616
