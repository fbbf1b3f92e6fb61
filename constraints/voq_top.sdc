# the mode files set mode (func, func_sw_off, shift, or layout for the flow)
# and, for the timing views, port_driver 0

if {![info exists port_driver]} {
  set port_driver 1
}

# clk_core
set period [dict get {func 1111 func_sw_off 1111 layout 1111 shift 10000} $mode]
create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# clk_ctrl
set ctrl_gate [get_pins u_clocking.u_ctrl_clock_gate.u_icg/GCLK]
if {$mode eq "shift"} {
  # test mode holds the divider's clock gate open, so clk_ctrl runs at the shift rate
  create_generated_clock -name clk_ctrl -source [get_ports clk_core] -divide_by 1 $ctrl_gate
} else {
  # the divider's clock gate passes every second pulse of clk_core
  create_generated_clock -name clk_ctrl -source [get_ports clk_core] -edges {1 2 5} $ctrl_gate
}
set_clock_uncertainty -setup 60 [get_clocks clk_ctrl]
set_clock_uncertainty -hold 10 [get_clocks clk_ctrl]

# credit read between clk_ctrl and clk_core, which shift leaves single-cycle
# since the divider's gate is open there
if {$mode ne "shift"} {
  set credit_read [get_cells u_credits.read_value*]
  # read_value is on clk_core at the east end but loads only at the edges at
  # which clk_ctrl rises, and read_index changes only at those edges. The way
  # from the west end therefore has a clk_ctrl period. An assertion in
  # u_credits checks both in every testbench run.
  set_multicycle_path 2 -setup -end -from [get_clocks clk_ctrl] -to $credit_read
  # hold stays at the edge that launches read_index
  set_multicycle_path 1 -hold -end -from [get_clocks clk_ctrl] -to $credit_read
  # read_value changes only at clk_ctrl edges, so the AXI slave samples it a
  # clk_ctrl period later
  set_multicycle_path 2 -setup -start -from $credit_read -to [get_clocks clk_ctrl]
  # hold stays at the edge at which read_value changes
  set_multicycle_path 1 -hold -start -from $credit_read -to [get_clocks clk_ctrl]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# the memories have typical views only, so they are derated twice as much
set memories [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# test controls
if {$mode in {func func_sw_off}} {
  # the tester ties test_mode and scan_en low outside test
  set_case_analysis 0 [get_ports {test_mode scan_en}]
} elseif {$mode eq "shift"} {
  # shift holds every clock gate open and every scan flop on its scan input
  set_case_analysis 1 [get_ports {test_mode scan_en}]
}

# scan inputs of the flops
# A scan flop takes its scan input only while its SE is high, and every SE is
# on the scan_en tree, which the scan shift check proves by shifting through
# every chain. The cells have no condition on those arcs, so the timer would
# still time the chains' die-long hops at the core period.
set scan_inputs [get_pins -quiet */SI]
if {$mode in {func func_sw_off} && [llength $scan_inputs] > 0} {
  # scan_en is 0 in these modes, so no scan input reaches its flop
  set_false_path -to $scan_inputs
} elseif {$mode eq "layout" && [llength $scan_inputs] > 0} {
  # the chains shift at 10 ns, and their hold stays at the launching edge
  set_max_delay 10000 -to $scan_inputs
}

# isolation enables of the clamps of slices 4 to 7, and their ingress gates;
# the sts_ready clamps follow the slices' resets instead and stay free
set clamp_enables [get_pins {u_ingress4.u_gate_*/B u_ingress5.u_gate_*/B u_ingress6.u_gate_*/B u_ingress7.u_gate_*/B}]
foreach pin [get_pins u_isolation*.u_clamp_*/B] {
  if {![string match *u_clamp_sts_ready* [get_full_name $pin]]} {
    lappend clamp_enables $pin
  }
}
if {$mode eq "func_sw_off"} {
  # slices 4 to 7 are off and isolated, so their clamped outputs hold at 0
  set_case_analysis 0 $clamp_enables
} elseif {$mode eq "shift"} {
  # the sequencer holds isolation off in test mode, so that chains 8 to 15
  # pass the clamps
  set_case_analysis 1 $clamp_enables
}

# drive and load
if {$port_driver} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set ctrl [at_mean_arrival clk_ctrl]

proc port_budget {outside direction budget ports} {
  set_${direction}_delay {*}$outside -max $budget $ports
  set_${direction}_delay {*}$outside -min 0 $ports
}

proc slice_ports {pattern} {
  set ports {}
  for {set slice 0} {$slice < 8} {incr slice} {
    lappend ports {*}[get_ports [string map [list @ $slice] $pattern]]
  }
  return $ports
}

if {$mode eq "shift"} {
  # tester side of scan shift, every port but the asynchronous power-good
  set tester_inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ne "pwr_sw_good"} {
      lappend tester_inputs $port
    }
  }
  port_budget $core input 4000 $tester_inputs
  port_budget $core output 4000 [all_outputs]

  # The tester holds both resets released while it shifts, since a reset
  # would clear the chains' flops.
  set_case_analysis 1 [get_ports {rst_core_n rst_ctrl_n}]

  # Power-good arrives asynchronously in shift too, and goes straight to its
  # synchronizer beside its pin, as in the functional modes.
  set_max_delay 500 -ignore_clock_latency -from [get_ports pwr_sw_good] -to [get_cells u_sequencer.u_good_sync.meta*]
  # no hold check on an asynchronous input
  set_false_path -hold -from [get_ports pwr_sw_good]
} else {
  # ingress cells, outer edges, the parser abutting; ready returns with the
  # same budget
  port_budget $core input 450 [slice_ports {ing@_valid ing@_flow[*] ing@_data[*]}]
  port_budget $core output 450 [slice_ports ing@_ready]

  # egress cells, outer edges
  port_budget $core output 500 [slice_ports {egr@_valid egr@_flow[*] egr@_data[*]}]

  # scheduler links, east edge
  port_budget $core input 550 [get_ports {sch_rx_valid sch_rx_data[*]}]
  port_budget $core output 550 [get_ports {sch_tx_valid sch_tx_data[*]}]

  # AXI4-Lite on clk_ctrl, west edge
  port_budget $ctrl input 1000 [get_ports {axi_awvalid axi_awaddr[*] axi_awprot[*] axi_wvalid axi_wdata[*]
    axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_arprot[*] axi_rready}]
  port_budget $ctrl output 1000 [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready
    axi_rvalid axi_rdata[*] axi_rresp[*]}]

  # phase of clk_ctrl, for an AXI master on clk_core, and the regulator
  # enable, which the regulator takes asynchronously
  port_budget $core output 500 [get_ports {ctrl_phase pwr_sw_en}]

  # scan chain ends, west edge
  port_budget $core input 500 [get_ports {scan_in[*]}]
  port_budget $core output 500 [get_ports {scan_out[*]}]
  if {$mode eq "layout"} {
    # Both are static in functional operation, and shift runs at 10 ns. Timed
    # from the edge, they get buffer trees that span the die in a cycle, and
    # the scan paths get hold repair.
    port_budget $core input 0 [get_ports {test_mode scan_en}]
  }

  set asynchronous [get_ports {rst_core_n rst_ctrl_n pwr_sw_good}]
  set synchronizers [get_cells {u_clocking.u_core_reset_sync.meta* u_clocking.u_core_reset_sync.release_n*
    u_clocking.u_ctrl_reset_sync.meta* u_clocking.u_ctrl_reset_sync.release_n* u_sequencer.u_good_sync.meta*}]
  # The resets and power-good arrive asynchronously and go straight to the
  # synchronizers beside their pins at the west end. The bound keeps that
  # wire short. It ends at the synchronizers, since what follows them is
  # timed from their clock.
  set_max_delay 500 -ignore_clock_latency -from $asynchronous -to $synchronizers
  # The core reset port also clears the flops of the core's reset tree, the
  # ingress gates, the centre stage of the sequencer's controls and the
  # copies of the slices' resets and isolation, up to 1.3 mm away. The
  # synchronizer holds the trunk's input low for two edges after the port
  # rises, so a branch's input is low until the third edge and a leaf's until
  # the fourth, and the clear has two nanoseconds to let go. The inputs of the
  # control stage and the copies come from the sequencer, which the tree
  # holds in reset longer still.
  set_max_delay 2000 -ignore_clock_latency -from [get_ports rst_core_n] \
    -to [get_cells {u_reset_tree.trunk_n* u_reset_tree.*_branch_n* u_reset_tree.west_rst_n*
      u_reset_tree.column_rst_n* u_reset_tree.east_rst_n* u_ingress*.gate* u_control_stage.q*
      u_reset_copy.q* u_isolation*.u_inner_copy.q* u_isolation*.u_outer_copy.q*}]
  # The gate's clear also closes ing<i>_ready at once, so that no cell is
  # taken on the first edge of a core reset. The timer does not follow a
  # clear through a flop to its output, so that path has no bound of its own;
  # the clear itself is bounded above with the tree's.
  # no hold check on an asynchronous input
  set_false_path -hold -from $asynchronous
}
