# the mode files set mode (func, shift, or layout for the flow) and, for the
# timing views, port_driver 0

if {![info exists port_driver]} {
  set port_driver 1
}

# clock
set period [dict get {func 1111 layout 1111 shift 10000} $mode]
create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# the memories have typical views only, so they are derated twice as much
set memories [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# test controls
if {$mode eq "func"} {
  # the top ties test_mode and scan_en low outside test
  set_case_analysis 0 [get_ports {test_mode scan_en}]
} elseif {$mode eq "shift"} {
  # shift holds every clock gate open and every scan flop on its scan input
  set_case_analysis 1 [get_ports {test_mode scan_en}]
}

# drive and load
if {$port_driver} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

proc port_budget {outside direction budget ports {minimum 0}} {
  set_${direction}_delay {*}$outside -max $budget $ports
  set_${direction}_delay {*}$outside -min $minimum $ports
}

if {$mode eq "shift"} {
  # tester side of scan shift, every port
  port_budget $outside input 4000 [all_inputs -no_clocks]
  port_budget $outside output 4000 [all_outputs]
} else {
  # ingress, outer edge; the parser abuts the top
  port_budget $outside input 510 [get_ports {ing_valid ing_flow[*] ing_data[*]}]
  port_budget $outside output 510 [get_ports ing_ready]

  # egress, outer edge
  port_budget $outside output 560 [get_ports {egr_valid egr_flow[*] egr_data[*]}]

  # Grants, request updates, register bus and status on the inner edge. The
  # top's registers for them stand at the die's ends or in the channel, up to
  # 1.2 mm away, so the top keeps 900 ps for the wire and the slice meets
  # these ports within a few gates of its boundary flops.
  #
  # Their inputs keep 80 ps of minimum delay. The top launches each of them
  # from a register and closes hold at these pins against the slice's timing
  # view, so hold padding for a zero minimum would only cost the slice's
  # 181 ps. Flat timing checks the sum.
  port_budget $outside input 900 [get_ports {gnt_valid gnt_dest[*]}] 80
  port_budget $outside output 900 [get_ports {req_valid[*] req_dest[*] req_any[*] req_deep[*]}]
  port_budget $outside input 900 [get_ports {cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}] 80
  port_budget $outside output 900 [get_ports {cfg_done cfg_rdata[*] sts_ready sts_empty sts_error}]

  # reset from the top's sequencer register, synchronous to clk_core
  port_budget $outside input 600 [get_ports rst_core_n]

  # scan chain ends, inner edge
  port_budget $outside input 600 [get_ports {scan_in[*]}]
  port_budget $outside output 600 [get_ports {scan_out[*]}]
  if {$mode eq "layout"} {
    port_budget $outside input 600 [get_ports {test_mode scan_en}]
  }
}
