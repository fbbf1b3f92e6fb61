include = "signoff/voq_top.limits.toml"
design = "designs/voq_top.json"

# The constraint audit searches from each input bit on its own, twice, at up
# to a second a search on the routed top, so the audit of one mode takes
# about two hours against the default time-out of one (runs/top_audit_1.rst).
patience = 4

[vars]
layout = "build/top"

[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# Power and drop at sustained full load: the workload's steady window, with
# eight cells in and eight out in every cycle. Each slice draws its memories
# at the specification's power (8 x 4 + 2 x 2 + 9 x 1 = 45 mW, every macro
# accessed every cycle) and its cells at the 13.39 mW of the busiest slice in
# the whole buffer's steady window (buffer_power_5), 58.39 mW in all.
[power]
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
macro_mw.voq_slice = 58.39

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

# Registers are word addressed and the slave ignores the protection type; the
# lanes' bits 29:22 are 0 by the interface (sch_rx lane); bits 15:8 carry the
# echo's marker number
[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_arprot", "axi_awprot", "sch_rx_data[22]", "sch_rx_data[23]", "sch_rx_data[24]", "sch_rx_data[25]", "sch_rx_data[26]", "sch_rx_data[27]", "sch_rx_data[28]", "sch_rx_data[29]", "sch_rx_data[54]", "sch_rx_data[55]", "sch_rx_data[56]", "sch_rx_data[57]", "sch_rx_data[58]", "sch_rx_data[59]", "sch_rx_data[60]", "sch_rx_data[61]"]
reason = "AXI4-Lite word addresses and an ignored protection type; reserved bits 29:22 of the sch_rx lanes (interface, Scheduler link)"

# Both resets are asserted at once and released through two synchronizer
# stages (interface, Resets). In the functional modes the port reaches the
# synchronizer and, through its clear and the AND of the test bypass, the
# reset pins and reset terms of the flops behind it; in shift the tester holds
# both ports released.
[[crossing]]
scheme = "reset"
from = ["rst_ctrl_n"]
to = ["u_clocking.u_ctrl_reset_sync.meta", "u_clocking.u_ctrl_reset_sync.release_n"]
reason = "the control domain's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_clocking.u_core_reset_sync.meta", "u_clocking.u_core_reset_sync.release_n"]
reason = "the core domain's reset synchronizer"

# The core reset port clears the core's reset tree, the ingress gates, the
# sequencer's centre stage and the slices' reset and isolation copies at
# once; set_max_delay bounds the clear, and each lets go on a clock edge at
# least two edges after the synchronizer's input rises. Their order against
# the slices' own reset is an open item (pending, core_reset_order).
[[crossing]]
scheme = "other"
from = ["rst_core_n"]
to = ["u_reset_tree.*", "u_ingress*.gate", "u_control_stage.*", "u_reset_copy.*", "u_isolation*.u_inner_copy.*", "u_isolation*.u_outer_copy.*"]
reason = "asynchronous clear of the core's reset tree, ingress gates, centre stage and slice copies, bounded by set_max_delay; the release is timed from the synchronizer"

# A port's fall also passes the synchronizer's bypass AND straight to the
# synchronous reset terms of its own domain, asserted without a clock and
# without a bound. That is an open item (pending, reset_assertion).
[[crossing]]
scheme = "other"
from = ["rst_core_n"]
to = ["u_clocking.phase", "u_clocking.u_ctrl_clock_gate.u_icg.ENA", "u_phase_stage.*"]
reason = "untimed assertion of the core reset through the synchronizer's bypass, an open item (pending, reset_assertion)"

[[crossing]]
scheme = "other"
from = ["rst_ctrl_n"]
to = ["u_axi.*", "u_registers.*", "u_marker_reset_stage.*", "u_phase_stage.*", "u_clocking.*"]
reason = "untimed assertion of the control reset through the synchronizer's bypass, an open item (pending, reset_assertion)"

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
