kind = "block"
kit = "asap7"
cells = 32000  # twice the estimate of 16,000

[limits]
ir_drop_pct = 2.5  # top share of 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for IR analysis
[power]
corner = "SS"
macro_mw.fakeram_256x128 = 8.0
macro_mw.fakeram_256x64 = 5.0
macro_mw.fakeram7_128x64 = 3.0

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

# PORT BUDGETS
[[timing.port]]
name = "qm_desc_*"
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

[[timing.port]]
name = "mpdu*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "ba*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# THROUGHPUT, FROM THE WORKLOAD RUN
[[goal]]
figure = "bench_grant_interval_cycles"
max = 2.0

[[goal]]
figure = "bench_grant_latency_cycles"
max = 8

[[goal]]
figure = "bench_bank_update_interval_cycles"
max = 2.0

[[goal]]
figure = "bench_ba_resolve_cycles"
max = 26  # at 64 bitmap bits a cycle

# BLOCK-ACK RESOLUTION, THE LONGEST OVER EVERY RUN
# Each run prints its own longest resolution as FIGURE ba_resolve_cycles.
[[goal]]
figure = "bench_max_ba_resolve_cycles"
max = 26

# OUTLINE, FIXED AT RTL FREEZE
# 540.000 x 270.000 um, 2:1, with about 1% of room
[[goal]]
figure = "die_area_um2"
max = 147500
