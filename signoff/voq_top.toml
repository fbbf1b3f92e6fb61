include = "signoff/voq_top.limits.toml"
design = "designs/voq_top.json"

[vars]
layout = "build/top"

[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/voq_top_func.sdc"]

[[mode]]
name = "func_sw_off"
sdc = ["constraints/voq_top_func_sw_off.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/voq_top_shift.sdc"]

[[macro]]
name = "voq_slice"
lef = "build/slice/voq_slice.lef"
gds = "build/slice/final.gds"
lib = { slow = "build/slice/voq_slice_SS.lib", typical = "build/slice/voq_slice_TT.lib", fast = "build/slice/voq_slice_FF.lib" }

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
reason = "scan flops and chains are added in layout; the RTL ties the top's own chain ends low"

# test and regulator outputs in the functional modes, from the west edge's budget
[[timing.port]]
name = ["scan_in*", "scan_out*", "ctrl_phase", "pwr_sw_en"]
modes = ["func", "func_sw_off"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[crossing]]
scheme = "synchroniser"
from = ["pwr_sw_good"]
reason = "the regulator's power-good is asynchronous to clk_core"

# the slice is a hardened block with its own bench, whose mutant run catches
# 29 of 30 and 19 of 20; the top's draw is kept to the top's own logic, and
# the slice's submodules and memory wrappers exist only inside it
[[mutants.keep]]
module = "voq_slice"
reason = "hardened block, mutated and caught by its own bench at its own level"
