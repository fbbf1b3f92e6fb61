kind = "block"
kit = "asap7"

# about 13,000 cells of its own planned, and synthesis may hold 1.5 times this figure, twice the plan
cells = 17400

[limits]
# 3% per rail at 1.25 times full-load power is 2.4% at the workload's power, shared as 2.0% here and 0.4% in the slice
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[power]
corner = "SS"

[[timing.clock]]
name = ["clk_core"]
modes = ["func", "func_sw_off"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["clk_ctrl"]
modes = ["func", "func_sw_off"]
period_ns = 2.222
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# in shift the divider's clock gate is held open, so a clk_ctrl declared there runs at the shift rate
[[timing.clock]]
name = ["clk_ctrl"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.060]
optional = true

# ingress cell ports, parser abutting; ing*_ready returns to the parser with the same budget
[[timing.port]]
name = ["ing*"]
modes = ["func", "func_sw_off"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["egr*"]
modes = ["func", "func_sw_off"]
output_ns = [0.0, 0.5]

# scheduler links to the distant scheduler
[[timing.port]]
name = ["sch*"]
modes = ["func", "func_sw_off"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

# AXI4-Lite, on clk_ctrl
[[timing.port]]
name = ["axi*"]
modes = ["func", "func_sw_off"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# tester side of scan shift at 100 MHz
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_ingress_cells_per_cycle"
min = 8.0

[[goal]]
figure = "bench_egress_cells_per_cycle"
min = 8.0

# die at RTL freeze: 1,323.088 x 268.92 um, from the slice outline, two rows of four and channels of at most 12 um
[[goal]]
figure = "die_area_um2"
max = 355806
