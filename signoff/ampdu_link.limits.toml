kind = "block"
kit = "asap7"
cells = 48000  # twice the estimate of 24,000

[limits]
ir_drop_pct = 0.5  # partition share of 3% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM power for IR analysis
[power]
corner = "SS"
macro_mw.fakeram_256x64 = 5.0
macro_mw.fakeram7_128x64 = 3.0

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

# OUTLINE, FIXED AT RTL FREEZE
# 120.528 x 156.600 um at 54% of the core, with about 1% of room
[[goal]]
figure = "die_area_um2"
max = 19100
