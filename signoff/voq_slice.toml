include = "signoff/voq_slice.limits.toml"
design = "designs/voq_slice.json"

[vars]
layout = "build/slice"

[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# power and drop at sustained full load: the workload's steady window, in
# which a cell enters and one leaves in every cycle
[power]
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"

[[mode]]
name = "func"
sdc = ["constraints/voq_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/voq_slice_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in layout; the RTL ties scan_out low"

# port budgets: the top's budgets less the top's buffer and wire, derived in the plan
[[timing.port]]
name = ["ing_valid", "ing_flow*", "ing_data*", "ing_ready"]
modes = ["func"]
input_ns = [0.0, 0.51]
output_ns = [0.0, 0.51]

[[timing.port]]
name = ["egr*"]
modes = ["func"]
output_ns = [0.0, 0.56]

# the top drives the inner-edge inputs from registers and closes their hold
# at the slice pins, so they keep 80 ps of minimum delay (plan, Timing budgets)
[[timing.port]]
name = ["gnt*", "cfg_*"]
modes = ["func"]
input_ns = [0.08, 0.9]

[[timing.port]]
name = ["req*", "sts*", "cfg_done", "cfg_rdata*"]
modes = ["func"]
output_ns = [0.0, 0.9]

[[timing.port]]
name = ["rst_core_n", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["gnt*", "cfg_*"]
modes = ["shift"]
input_ns = [0.08, 4.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# the widest writable field of the slice's registers is the 6-bit increment,
# so the register bus's upper data bits are not read
[[allow]]
what = "unread_input"
names = ["cfg_wdata[6]", "cfg_wdata[7]", "cfg_wdata[8]", "cfg_wdata[9]", "cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no slice register has a writable bit above bit 5 (interface, slice registers)"
