kind = "block"
kit = "asap7"

# about 24,000 cells planned, and synthesis may hold 1.5 times this figure, twice the plan
cells = 32000

[limits]
# 3% per rail at 1.25 times full-load power is 2.4% at the workload's power, shared as 0.4% here and 2.0% at the top
ir_drop_pct = 0.4

[routing]
top_layer = "M6"

[power]
corner = "SS"
# the specification's memory power for IR, each macro accessed every cycle; sign-off adds it to the models' own power, so the slice's figure is above the specification's
macro_mw.fakeram7_64x256 = 4.0
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeregfile_64x64 = 1.0

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[goal]]
figure = "bench_ingress_cells_per_cycle"
min = 1.0

[[goal]]
figure = "bench_egress_cells_per_cycle"
min = 1.0

[[goal]]
figure = "bench_grant_latency_cycles"
max = 8

# outline at RTL freeze: 311.472 x 118.8 um, from 53% utilization
[[goal]]
figure = "die_area_um2"
max = 37003
