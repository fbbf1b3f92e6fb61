module voq_top_tb;

  localparam int SLICES = 8;
  localparam int DESTINATIONS = 32;
  localparam int FLOWS = 256;
  localparam int FLOWS_USED = 4 * DESTINATIONS;
  localparam logic [63:0] MARKER = 64'h7F00_0000_0000_0000;
  localparam logic [63:0] MARKER_NUMBER = 64'h0000_0000_0000_FFFF;
  localparam int MARKER_PERIOD = 1024;
  // the internal core reset ends on the fifth edge after rst_core_n rises, and the marker follows within four cycles
  localparam int MARKER_DEADLINE = 8;
  localparam int GATE_AFTER_ECHO = 3;
  localparam int ISOLATION_AFTER_LOSS = 5;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // grant rule and slice latencies
  localparam int LANE_LAG = 4;
  localparam int GRANT_WINDOW = 5;
  localparam int DEEP_COUNT = 6;
  localparam int GRANT_TO_EGRESS = 6;
  localparam int LANE_0_EARLIEST = 2;
  localparam int LANE_0_LATEST = 6;

  // top registers
  localparam logic [15:0] TOP_ID = 16'h0000;
  localparam logic [15:0] PWR_CTRL = 16'h0004;
  localparam logic [15:0] PWR_STATUS = 16'h0008;
  localparam logic [15:0] TOP_ERROR = 16'h000C;
  localparam logic [15:0] DRAIN_TIMEOUT = 16'h0010;
  localparam logic [15:0] GOOD_COUNT = 16'h0014;
  localparam logic [15:0] SLICE_STATUS = 16'h0018;
  localparam logic [15:0] SCH_STATUS = 16'h001C;
  localparam logic [15:0] CREDITS = 16'h0100;

  // slice registers, byte offsets in the window
  localparam logic [15:0] SLICE_ID = 16'h000;
  localparam logic [15:0] SLICE_STATE = 16'h004;
  localparam logic [15:0] SLICE_ERROR = 16'h008;
  localparam logic [15:0] CELLS_IN = 16'h014;
  localparam logic [15:0] CELLS_OUT = 16'h018;
  localparam logic [15:0] DEST_STATE = 16'h100;
  localparam logic [15:0] FLOW_INCREMENT = 16'h400;
  localparam logic [15:0] FLOW_GRANT_STATE = 16'h800;
  localparam logic [15:0] FLOW_ENQ_STATE = 16'hC00;

  // sequencer states
  localparam int OFF = 0;
  localparam int WAIT_LOW = 1;
  localparam int RAMP = 2;
  localparam int INIT = 4;
  localparam int ON = 5;
  localparam int DRAIN = 6;

  function automatic logic [15:0] slice_address(int s, logic [15:0] offset);
    return 16'h8000 + 16'(s) * 16'h1000 + offset;
  endfunction

  // clock

  real period_ns = 1.111;
  logic clk_core = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  // ports

  logic         rst_core_n = 1'b0;
  logic         rst_ctrl_n = 1'b0;
  logic         test_mode = 1'b0;
  logic         ctrl_phase;
  logic [15:0]  scan_out;

  logic         ing_valid [SLICES];
  logic         ing_ready [SLICES];
  logic [7:0]   ing_flow  [SLICES];
  logic [511:0] ing_data  [SLICES];
  logic         egr_valid [SLICES];
  logic [7:0]   egr_flow  [SLICES];
  logic [511:0] egr_data  [SLICES];

  logic         sch_tx_valid;
  logic [63:0]  sch_tx_data;
  logic         sch_rx_valid = 1'b0;
  logic [63:0]  sch_rx_data = '0;

  logic         axi_awvalid = 1'b0;
  logic         axi_awready;
  logic [15:0]  axi_awaddr = '0;
  logic [2:0]   axi_awprot = '0;
  logic         axi_wvalid = 1'b0;
  logic         axi_wready;
  logic [31:0]  axi_wdata = '0;
  logic [3:0]   axi_wstrb = '0;
  logic         axi_bvalid;
  logic         axi_bready = 1'b0;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid = 1'b0;
  logic         axi_arready;
  logic [15:0]  axi_araddr = '0;
  logic [2:0]   axi_arprot = '0;
  logic         axi_rvalid;
  logic         axi_rready = 1'b0;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;

  logic         pwr_sw_en;
  logic         pwr_sw_good = 1'b0;

  initial
    for (int s = 0; s < SLICES; s++) begin
      ing_valid[s] = 1'b0;
      ing_flow[s] = '0;
      ing_data[s] = '0;
    end

  voq_top dut (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .rst_ctrl_n   (rst_ctrl_n),
    .test_mode    (test_mode),
    .scan_en      (1'b0),
    .scan_in      (16'h0000),
    .scan_out     (scan_out),
    .ctrl_phase   (ctrl_phase),
    .ing0_valid   (ing_valid[0]),
    .ing0_ready   (ing_ready[0]),
    .ing0_flow    (ing_flow[0]),
    .ing0_data    (ing_data[0]),
    .egr0_valid   (egr_valid[0]),
    .egr0_flow    (egr_flow[0]),
    .egr0_data    (egr_data[0]),
    .ing1_valid   (ing_valid[1]),
    .ing1_ready   (ing_ready[1]),
    .ing1_flow    (ing_flow[1]),
    .ing1_data    (ing_data[1]),
    .egr1_valid   (egr_valid[1]),
    .egr1_flow    (egr_flow[1]),
    .egr1_data    (egr_data[1]),
    .ing2_valid   (ing_valid[2]),
    .ing2_ready   (ing_ready[2]),
    .ing2_flow    (ing_flow[2]),
    .ing2_data    (ing_data[2]),
    .egr2_valid   (egr_valid[2]),
    .egr2_flow    (egr_flow[2]),
    .egr2_data    (egr_data[2]),
    .ing3_valid   (ing_valid[3]),
    .ing3_ready   (ing_ready[3]),
    .ing3_flow    (ing_flow[3]),
    .ing3_data    (ing_data[3]),
    .egr3_valid   (egr_valid[3]),
    .egr3_flow    (egr_flow[3]),
    .egr3_data    (egr_data[3]),
    .ing4_valid   (ing_valid[4]),
    .ing4_ready   (ing_ready[4]),
    .ing4_flow    (ing_flow[4]),
    .ing4_data    (ing_data[4]),
    .egr4_valid   (egr_valid[4]),
    .egr4_flow    (egr_flow[4]),
    .egr4_data    (egr_data[4]),
    .ing5_valid   (ing_valid[5]),
    .ing5_ready   (ing_ready[5]),
    .ing5_flow    (ing_flow[5]),
    .ing5_data    (ing_data[5]),
    .egr5_valid   (egr_valid[5]),
    .egr5_flow    (egr_flow[5]),
    .egr5_data    (egr_data[5]),
    .ing6_valid   (ing_valid[6]),
    .ing6_ready   (ing_ready[6]),
    .ing6_flow    (ing_flow[6]),
    .ing6_data    (ing_data[6]),
    .egr6_valid   (egr_valid[6]),
    .egr6_flow    (egr_flow[6]),
    .egr6_data    (egr_data[6]),
    .ing7_valid   (ing_valid[7]),
    .ing7_ready   (ing_ready[7]),
    .ing7_flow    (ing_flow[7]),
    .ing7_data    (ing_data[7]),
    .egr7_valid   (egr_valid[7]),
    .egr7_flow    (egr_flow[7]),
    .egr7_data    (egr_data[7]),
    .sch_tx_valid (sch_tx_valid),
    .sch_tx_data  (sch_tx_data),
    .sch_rx_valid (sch_rx_valid),
    .sch_rx_data  (sch_rx_data),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_awaddr   (axi_awaddr),
    .axi_awprot   (axi_awprot),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready),
    .axi_bresp    (axi_bresp),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_araddr   (axi_araddr),
    .axi_arprot   (axi_arprot),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .pwr_sw_en    (pwr_sw_en),
    .pwr_sw_good  (pwr_sw_good)
  );

  voq_top_ref model = new();

  // failures

  string test_name = "workload";
  int    errors = 0;
  longint cycle = 0;
  longint cycle_limit = 8000;

  task automatic fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors == 20) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, errors);
      $finish;
    end
  endtask

  task automatic note(string message);
    $display("cycle %0d: %s", cycle, message);
  endtask

  function automatic bit known(logic [1023:0] value);
    return !$isunknown(value);
  endfunction

  // traffic and scheduler settings

  int     offer_percent [SLICES];
  int     offer_count   [SLICES];
  bit     rotate_destinations = 0;
  int     flow_base     [SLICES];
  int     flow_span     [SLICES];
  longint single_time   [SLICES][$];
  int     single_flow   [SLICES][$];

  int     credit_delay = 40;
  int     due [DESTINATIONS];
  int     link_delay = 12;
  bit     credit_return = 1;
  bit     credit_hold [DESTINATIONS];
  bit     auto_echo = 1;
  int     echo_delay = 16;
  int     forward_delay = 0;
  int     markers_to_ignore = 0;
  logic [63:0] inject_word [$];
  logic [63:0] echo_extra = '0;

  int     rise_cycles = 24;
  int     fall_cycles = 12;
  bit     supply_fault = 0;
  int     glitch_after_rise = -1;
  int     glitch_length = 0;

  // monitor state

  bit     core_up = 0;
  longint core_fall = 0;
  longint core_rise = -100;
  bit     core_flushed = 1;
  bit     ctrl_up = 0;
  longint ctrl_fall = 0;
  longint ctrl_rise = -100;

  bit     marker_due = 0;
  bit [15:0] marker_number = 0;
  bit [15:0] waiting_number = 0;
  bit [3:0] slice_error [SLICES];
  bit     echo_wait = 1;
  longint echo_cycle = -100;
  bit     ready_at_open [SLICES];
  longint last_marker = -1;
  int     markers_seen = 0;
  logic [63:0] tx_expect [4];

  bit     good_level = 0;
  longint good_rise = 0;
  longint good_fall = 0;
  int     good_high_run = 0;
  bit     good_low_since_drop = 0;
  bit     ramp_complete = 0;
  bit     target_on = 1;
  int     good_count_setting = 256;
  bit     sw_closed = 1;
  bit     sw_isolated = 1;
  bit     power_up_due = 0;
  bit     loss_active = 0;
  longint loss_start = 0;
  bit     en_seen = 0;
  longint en_rise = -1;
  longint en_fall = -1;
  bit     down_pending = 0;

  bit     offering    [SLICES];
  bit     hold_idle_buses = 0;
  int     offer_seq   [SLICES];
  int     next_seq    [SLICES][FLOWS];
  bit     ready_seen  [SLICES];
  longint transfers   [SLICES];
  longint egresses    [SLICES];
  int     recent_flow [SLICES][16];
  longint dest_egress_cycle [DESTINATIONS][$];
  int     dest_egress_slice [DESTINATIONS][$];
  bit     log_egress = 0;
  logic   phase_before = 0;
  logic   test_before = 0;
  int     phase_changes = 0;
  logic   axi_out_before [5];
  logic [35:0] axi_data_before;

  initial begin
    for (int d = 0; d < DESTINATIONS; d++) begin
      credit_hold[d] = 0;
      due[d] = 0;
    end
    for (int k = 0; k < 4; k++)
      tx_expect[k] = '0;
    for (int k = 0; k < 5; k++)
      axi_out_before[k] = 0;
    axi_data_before = '0;
    for (int s = 0; s < SLICES; s++) begin
      offer_percent[s] = 0;
      ready_seen[s] = 0;
      offer_seq[s] = 0;
      offer_count[s] = 0;
      flow_base[s] = 16 * s;
      flow_span[s] = 16;
      offering[s] = 0;
      slice_error[s] = '0;
      transfers[s] = 0;
      egresses[s] = 0;
      for (int f = 0; f < FLOWS; f++)
        next_seq[s][f] = 0;
      for (int k = 0; k < 16; k++)
        recent_flow[s][k] = -1;
    end
  end

  // regulator of VDD_SW

  longint supply_rise = 0;
  longint supply_fall = 0;
  bit     supply_enabled = 0;

  always @(posedge clk_core) begin : regulator
    bit level;
    if (pwr_sw_en === 1'b1 && !supply_enabled) begin
      supply_enabled = 1;
      supply_rise = cycle;
    end else if (pwr_sw_en !== 1'b1 && supply_enabled) begin
      supply_enabled = 0;
      supply_fall = cycle;
    end
    if (supply_enabled)
      level = cycle - supply_rise >= rise_cycles;
    else
      level = good_level && cycle - supply_fall < fall_cycles;
    if (supply_enabled && glitch_after_rise >= 0 && cycle - supply_rise >= rise_cycles + glitch_after_rise
        && cycle - supply_rise < rise_cycles + glitch_after_rise + glitch_length)
      level = 0;
    if (supply_fault)
      level = 0;
    if (level != good_level) begin
      good_level <= level;
      // power good moves in the middle of a cycle, as an asynchronous input does
      pwr_sw_good <= #(0.37) level;
    end
  end

  // monitor

  always @(posedge clk_core) begin : monitor
    string message;
    int dest_count [DESTINATIONS];
    logic [63:0] expected_tx;
    bit transfer;

    // resets
    if (!rst_core_n && core_up) begin
      core_up = 0;
      core_fall = cycle;
      core_flushed = 0;
      echo_wait = 1;
      marker_due = 0;
      model.waiting_echo = 1;
      for (int k = 0; k < 4; k++)
        tx_expect[k] = '0;
      for (int s = 0; s < SLICES; s++)
        slice_error[s] = '0;
    end else if (rst_core_n && !core_up) begin
      core_up = 1;
      core_rise = cycle;
      marker_due = 1;
      power_up_due = target_on;
    end
    // the marker number survives a reset of either domain alone
    if (!rst_core_n && !rst_ctrl_n)
      marker_number = 0;
    if (!rst_ctrl_n && ctrl_up) begin
      ctrl_up = 0;
      ctrl_fall = cycle;
    end else if (rst_ctrl_n && !ctrl_up) begin
      ctrl_up = 1;
      ctrl_rise = cycle;
    end

    // nothing is judged before the resets have acted
    if (cycle < 5) begin
      cycle <= cycle + 1;
      disable monitor;
    end

    // Phase. scan_out is not judged: the RTL ties it to 0, but in a netlist
    // it carries the chains' last flops, which change in functional operation.
    if (ctrl_phase !== phase_before)
      phase_changes++;
    if (!known(ctrl_phase))
      fail("ctrl_phase unknown");
    else if (test_mode) begin
      if (ctrl_phase !== 1'b1)
        fail("ctrl_phase 0 in test mode");
    end else if (core_up && ctrl_up && !test_before && cycle > core_rise + 4 && cycle > ctrl_rise + 8
                 && ctrl_phase == phase_before)
      fail($sformatf("ctrl_phase stayed %b for two cycles", ctrl_phase));
    phase_before = ctrl_phase;

    // AXI outputs between clk_ctrl edges
    if (!known({axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid}))
      fail("AXI handshake output unknown");
    if (ctrl_phase === 1'b1 && !test_mode && !test_before && ctrl_up && cycle > ctrl_rise + 8) begin
      if ({axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid} !==
          {axi_out_before[0], axi_out_before[1], axi_out_before[2], axi_out_before[3], axi_out_before[4]}
          || ({axi_bresp, axi_rresp, axi_rdata} !== axi_data_before && (axi_bvalid || axi_rvalid)))
        fail("AXI outputs changed between clk_ctrl edges");
    end
    axi_out_before = '{axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid};
    test_before = test_mode;
    axi_data_before = {axi_bresp, axi_rresp, axi_rdata};
    if (!ctrl_up && cycle > ctrl_fall && {axi_awready, axi_wready, axi_arready} !== 3'b000)
      fail("AXI ready during control reset");
    if (!ctrl_up && cycle > ctrl_fall + 2 && {axi_bvalid, axi_rvalid} !== 2'b00)
      fail("AXI response during control reset");

    // power good
    if (good_level) begin
      good_high_run++;
      if (good_high_run == 1) begin
        good_rise = cycle;
        note("power good rose");
      end
    end else begin
      if (good_high_run != 0) begin
        good_fall = cycle;
        note("power good fell");
      end
      good_high_run = 0;
      if (cycle - good_fall >= 2)
        good_low_since_drop = 1;
    end

    // pwr_sw_en
    if (!known(pwr_sw_en))
      fail("pwr_sw_en unknown");
    else if (pwr_sw_en && !en_seen) begin
      if (!target_on)
        fail("pwr_sw_en rose while the target is off");
      if (!good_low_since_drop)
        fail("pwr_sw_en rose before power good was seen low");
      en_seen = 1;
      en_rise = cycle;
      ramp_complete = 0;
      note("pwr_sw_en rose");
    end else if (!pwr_sw_en && en_seen) begin
      en_seen = 0;
      en_fall = cycle;
      good_low_since_drop = 0;
      ramp_complete = 0;
      note("pwr_sw_en fell");
      if (loss_active || (!core_up && cycle - core_fall <= 3)) begin
        // cells and credits are settled by the loss or the reset
      end else if (down_pending) begin
        for (int s = 4; s < SLICES; s++)
          if (model.held_cells(s) != 0)
            fail($sformatf("power-down finished with %0d cells held in slice %0d", model.held_cells(s), s));
        for (int s = 4; s < SLICES; s++)
          model.reset_slice(s);
      end else
        fail("pwr_sw_en fell without cause");
      for (int s = 4; s < SLICES; s++)
        slice_error[s] = '0;
      down_pending = 0;
      power_up_due = target_on;
      sw_closed = 1;
      sw_isolated = 1;
    end
    if (!core_up && cycle - core_fall > 3 && pwr_sw_en !== 1'b0)
      fail("pwr_sw_en high during core reset");
    if (pwr_sw_en === 1'b1 && good_high_run >= good_count_setting + 3 && cycle - en_rise >= good_count_setting + 3)
      ramp_complete = 1;

    // loss of power good in a powered state
    if (pwr_sw_en === 1'b1 && ramp_complete && !good_level && !loss_active && core_up && !test_mode) begin
      loss_active = 1;
      loss_start = cycle;
    end
    if (loss_active && cycle == loss_start + ISOLATION_AFTER_LOSS) begin
      model.supply_loss(cycle);
      sw_closed = 1;
      sw_isolated = 1;
      target_on = 0;
      down_pending = 0;
      power_up_due = 0;
    end
    if (loss_active && cycle >= loss_start + ISOLATION_AFTER_LOSS) begin
      if (pwr_sw_en !== 1'b0)
        fail($sformatf("pwr_sw_en still high %0d cycles after power good fell", cycle - loss_start));
      if (cycle > loss_start + ISOLATION_AFTER_LOSS)
        loss_active = 0;
    end

    // earliest end of a power-up
    if (power_up_due && sw_closed && pwr_sw_en === 1'b1 && en_rise > en_fall && good_rise > en_rise
        && good_high_run >= good_count_setting + 16) begin
      sw_closed = 0;
      sw_isolated = 0;
      power_up_due = 0;
    end

    // core reset: cells still leaving in the first cycles are checked, then all are gone
    if (!core_up && !core_flushed && cycle >= core_fall + 2) begin
      core_flushed = 1;
      model.reset_core();
    end

    // egress
    for (int d = 0; d < DESTINATIONS; d++)
      dest_count[d] = 0;
    for (int s = 0; s < SLICES; s++) begin
      if (!known(egr_valid[s]))
        fail($sformatf("egr%0d_valid unknown", s));
      else if (egr_valid[s]) begin
        if (core_flushed && !core_up)
          fail($sformatf("egress on slice %0d during core reset", s));
        if (s >= 4 && sw_isolated && !(loss_active && cycle < loss_start + ISOLATION_AFTER_LOSS))
          fail($sformatf("egress on isolated slice %0d", s));
        if (!known(egr_flow[s]))
          fail($sformatf("egr%0d_flow unknown", s));
        else if (egr_flow[s] >= FLOWS_USED)
          fail($sformatf("egress %0d sent flow %0d, out of range", s, egr_flow[s]));
        else begin
          message = model.egress(s, egr_flow[s], egr_data[s], cycle);
          if (message != "")
            fail(message);
          dest_count[egr_flow[s] >> 2]++;
          if (log_egress) begin
            dest_egress_cycle[egr_flow[s] >> 2].push_back(cycle);
            dest_egress_slice[egr_flow[s] >> 2].push_back(s);
          end
          recent_flow[s][cycle % 16] = egr_flow[s];
        end
        egresses[s]++;
      end else begin
        recent_flow[s][cycle % 16] = -1;
        if (egr_flow[s] !== 8'h00 || egr_data[s] !== '0)
          fail($sformatf("egress %0d idle but flow %h data %h..%h", s, egr_flow[s], egr_data[s][511:480], egr_data[s][31:0]));
      end
    end
    for (int d = 0; d < DESTINATIONS; d++)
      if (dest_count[d] > 1)
        fail($sformatf("%0d cells of destination %0d left in one cycle", dest_count[d], d));

    // ingress transfers
    for (int s = 0; s < SLICES; s++) begin
      if (!known(ing_ready[s]))
        fail($sformatf("ing%0d_ready unknown", s));
      ready_seen[s] = ing_ready[s] === 1'b1;
      if (core_up && ing_ready[s] === 1'b1 && (echo_wait || cycle < echo_cycle + GATE_AFTER_ECHO))
        fail($sformatf("ing%0d_ready 1 %s", s, echo_wait ? "while waiting for the echo"
                       : $sformatf("%0d cycles after the echo", cycle - echo_cycle)));
      if (cycle == echo_cycle + GATE_AFTER_ECHO)
        ready_at_open[s] = ing_ready[s] === 1'b1;
      transfer = ing_valid[s] && ing_ready[s] === 1'b1;
      if (transfer) begin
        if (!core_up)
          fail($sformatf("slice %0d took a cell during core reset", s));
        else if (echo_wait)
          fail($sformatf("slice %0d took a cell before the echo of the reset marker", s));
        if (s >= 4 && sw_closed)
          fail($sformatf("slice %0d took a cell while its ingress gate must be closed", s));
        next_seq[s][ing_flow[s]]++;
        if (ing_flow[s] < FLOWS_USED) begin
          model.arrival(s, ing_flow[s], offer_seq[s], cycle);
          tx_expect[(cycle + 2) % 4][8 * s +: 8] = {2'b10, ing_flow[s][7:2]};
        end else
          slice_error[s][1] = 1;
        transfers[s]++;
        offering[s] = 0;
      end
    end

    // sch_tx
    expected_tx = tx_expect[cycle % 4];
    tx_expect[cycle % 4] = '0;
    if (!known({sch_tx_valid, sch_tx_data}))
      fail("sch_tx unknown");
    else if (!core_up) begin
      if (cycle > core_fall && (sch_tx_valid || sch_tx_data != '0))
        fail($sformatf("sch_tx %b %h during core reset", sch_tx_valid, sch_tx_data));
    end else if (marker_due) begin
      if (sch_tx_valid) begin
        if (sch_tx_data != (MARKER | 64'(marker_number))) begin
          fail($sformatf("first word after core reset %h, expected marker %0d", sch_tx_data, marker_number));
          // follow the number sent, so that one wrong number gives one message
          if ((sch_tx_data & ~MARKER_NUMBER) == MARKER)
            marker_number = sch_tx_data[15:0];
        end
        if (cycle > core_rise + MARKER_DEADLINE)
          fail($sformatf("marker in cycle %0d after rst_core_n rose, expected by %0d", cycle - core_rise, MARKER_DEADLINE));
        marker_due = 0;
        last_marker = cycle;
        markers_seen++;
        waiting_number = marker_number;
        model.marker_number = marker_number;
        marker_number++;
      end else if (sch_tx_data != '0)
        fail($sformatf("sch_tx_data %h while not valid", sch_tx_data));
      else if (cycle > core_rise + MARKER_DEADLINE) begin
        fail("no reset marker after core reset");
        marker_due = 0;
      end
    end else if (echo_wait) begin
      if (cycle == last_marker + MARKER_PERIOD && !(sch_tx_valid && sch_tx_data == (MARKER | 64'(waiting_number))))
        fail($sformatf("marker %0d not resent %0d cycles after the last, word %b %h", waiting_number, MARKER_PERIOD, sch_tx_valid, sch_tx_data));
      else if (sch_tx_valid && sch_tx_data == (MARKER | 64'(waiting_number))) begin
        if (cycle != last_marker + MARKER_PERIOD)
          fail($sformatf("marker resent after %0d cycles", cycle - last_marker));
        last_marker = cycle;
        markers_seen++;
      end else if (sch_tx_valid || sch_tx_data != '0)
        fail($sformatf("sch_tx %b %h while waiting for the echo", sch_tx_valid, sch_tx_data));
    end else if (sch_tx_valid !== (expected_tx != '0) || sch_tx_data !== expected_tx)
      fail($sformatf("sch_tx %b %h, expected %b %h", sch_tx_valid, sch_tx_data, expected_tx != '0, expected_tx));

    // sch_rx
    if (core_up && cycle > core_rise + 1) begin
      if (echo_wait && sch_rx_valid && ((sch_rx_data[31:30] == 2'b11 && sch_rx_data[15:0] == waiting_number)
                                        || (sch_rx_data[63:62] == 2'b11 && sch_rx_data[47:32] == waiting_number)))
      begin
        echo_wait = 0;
        echo_cycle = cycle;
      end
      model.credit_word(cycle, sch_rx_valid, sch_rx_data);
    end

    // next offers
    for (int s = 0; s < SLICES; s++) begin
      int flow;
      bit fresh;
      fresh = 0;
      if (!offering[s] && single_time[s].size() != 0 && single_time[s][0] <= cycle) begin
        flow = single_flow[s].pop_front();
        void'(single_time[s].pop_front());
        fresh = 1;
      end else if (!offering[s] && offer_percent[s] > 0 && $urandom_range(99) < offer_percent[s]) begin
        if (rotate_destinations) begin
          flow = flow_base[s] + 4 * (offer_count[s] % (flow_span[s] / 4)) + $urandom_range(3);
          offer_count[s]++;
        end else
          flow = flow_base[s] + $urandom_range(flow_span[s] - 1);
        fresh = 1;
      end
      if (fresh) begin
        offering[s] = 1;
        offer_seq[s] = next_seq[s][flow];
        ing_flow[s] <= 8'(flow);
        ing_data[s] <= voq_top_ref::cell_data(s, flow, offer_seq[s]);
      end else if (!offering[s] && !hold_idle_buses) begin
        ing_flow[s] <= 8'($urandom);
        for (int k = 0; k < 16; k++)
          ing_data[s][32 * k +: 32] <= $urandom;
      end
      ing_valid[s] <= offering[s];
    end

    if (cycle > cycle_limit) begin
      $display("BENCH FAIL %s: watchdog at cycle %0d", test_name, cycle);
      $finish;
    end
    cycle <= cycle + 1;
  end

  // Grant rule, judged at the ports. A slice sends a granted cell exactly
  // six cycles after the grant, so every egress dates its grant. The lane
  // updates that the top used for a grant in cycle c are from cycle c - 4 or
  // earlier, and lane 0 of a cell comes at least two cycles after its
  // transfer, so they count no cell taken after c - 6 and every grant served
  // up to c - 6. A grant that finds no cell gives no egress and shows in ERROR
  // bit 0 instead.

  int     arrived        [SLICES][DESTINATIONS];
  int     granted        [SLICES][DESTINATIONS];
  longint last_grant     [SLICES][DESTINATIONS];
  int     arrival_dest   [SLICES][16];
  int     grant_dest     [SLICES][16];
  longint last_transfer  [SLICES];
  longint grants_checked = 0;
  int     dry_in_flight = 0;

  function automatic void clear_rule_view(int s);
    for (int d = 0; d < DESTINATIONS; d++) begin
      arrived[s][d] = 0;
      granted[s][d] = 0;
      last_grant[s][d] = -100;
    end
    for (int k = 0; k < 16; k++) begin
      arrival_dest[s][k] = -1;
      grant_dest[s][k] = -1;
    end
  endfunction

  // cells of d in the ring of slice s over cycles cycle - first to cycle - last
  function automatic int ring_count(int ring [16], int d, int first, int last);
    int n = 0;
    for (int k = last; k <= first; k++)
      if (ring[(cycle - k) % 16] == d)
        n++;
    return n;
  endfunction

  initial
    for (int s = 0; s < SLICES; s++) begin
      clear_rule_view(s);
      last_transfer[s] = -1;
    end

  always @(posedge clk_core) begin : grant_rule
    int d;
    longint grant_cycle;
    int reportable;
    int arrived_by_grant;

    for (int s = 0; s < SLICES; s++) begin
      if (ing_valid[s] && ing_ready[s] === 1'b1)
        last_transfer[s] = cycle;
      if (!core_up || rst_core_n !== 1'b1 || test_mode || (s >= 4 && (sw_isolated || loss_active || supply_fault))) begin
        clear_rule_view(s);
        continue;
      end

      grant_dest[s][cycle % 16] = -1;
      if (egr_valid[s] === 1'b1 && known(egr_flow[s]) && egr_flow[s] < FLOWS_USED) begin
        d = egr_flow[s] >> 2;
        grant_cycle = cycle - GRANT_TO_EGRESS;
        reportable = arrived[s][d] - ring_count(arrival_dest[s], d, GRANT_TO_EGRESS + LANE_LAG + LANE_0_EARLIEST - 1, 1)
                     - (granted[s][d] - ring_count(grant_dest[s], d, LANE_LAG + 1, 1));
        if (reportable < 1)
          fail($sformatf("slice %0d granted destination %0d in cycle %0d with no cell that its lanes up to cycle %0d could report",
                         s, d, grant_cycle, grant_cycle - LANE_LAG));
        else if (grant_cycle - last_grant[s][d] <= GRANT_WINDOW && reportable < DEEP_COUNT)
          fail($sformatf("slice %0d granted destination %0d in cycles %0d and %0d with at most %0d cells reportable, so never deep",
                         s, d, last_grant[s][d], grant_cycle, reportable));
        arrived_by_grant = arrived[s][d] - ring_count(arrival_dest[s], d, GRANT_TO_EGRESS, 1);
        granted[s][d]++;
        if (granted[s][d] == arrived_by_grant && grant_cycle - last_grant[s][d] <= LANE_LAG + 2)
          dry_in_flight++;
        last_grant[s][d] = grant_cycle;
        grants_checked++;
        grant_dest[s][cycle % 16] = d;
      end

      arrival_dest[s][cycle % 16] = -1;
      if (ing_valid[s] && ing_ready[s] === 1'b1 && ing_flow[s] < FLOWS_USED) begin
        arrival_dest[s][cycle % 16] = ing_flow[s] >> 2;
        arrived[s][ing_flow[s] >> 2]++;
      end
    end
  end

  // distant scheduler

  longint demand_time [$];
  int     demand_dest [$];
  longint link_time [$];
  logic [63:0] link_word [$];
  longint forward_time [$];
  logic [63:0] forward_word [$];
  longint echo_time [$];
  bit [15:0] echo_number [$];

  // The scheduler sees sch_tx forward_delay cycles late. It clears the demand
  // at every marker, resent ones included, and echoes each with its number
  // after every credit word that it sent before it saw that marker.
  always @(posedge clk_core) begin : scheduler
    logic [63:0] word;
    logic [63:0] seen;
    int lanes;
    int d;
    int count;

    if (sch_tx_valid === 1'b1) begin
      forward_time.push_back(cycle + forward_delay);
      forward_word.push_back(sch_tx_data);
    end
    while (forward_time.size() != 0 && forward_time[0] <= cycle) begin
      seen = forward_word.pop_front();
      void'(forward_time.pop_front());
      if (seen[63:56] == 8'h7F) begin
        if (markers_to_ignore > 0)
          markers_to_ignore--;
        else begin
          for (int d = 0; d < DESTINATIONS; d++)
            due[d] = 0;
          demand_time.delete();
          demand_dest.delete();
          if (auto_echo) begin
            echo_time.push_back(cycle + echo_delay);
            echo_number.push_back(seen[15:0]);
          end
        end
      end else
        for (int s = 0; s < SLICES; s++)
          if (seen[8 * s + 7] && credit_return) begin
            demand_time.push_back(cycle + credit_delay);
            demand_dest.push_back(seen[8 * s +: 6]);
          end
    end
    while (demand_time.size() != 0 && demand_time[0] <= cycle) begin
      due[demand_dest[0]]++;
      void'(demand_time.pop_front());
      void'(demand_dest.pop_front());
    end

    word = '0;
    if (inject_word.size() != 0)
      word = inject_word.pop_front();
    else if (echo_time.size() != 0 && echo_time[0] <= cycle) begin
      word = {echo_extra[63:32], 16'hC000, echo_number.pop_front()};
      void'(echo_time.pop_front());
      echo_extra = '0;
    end else begin
      // each destination has one lane slot in a frame of 16 cycles, spread so that every slice gets credits every fourth cycle.
      // credits that come in bursts would leave a slice without a grant now and then, below one cell per cycle.
      lanes = 0;
      for (int j = 0; j < 2; j++) begin
        int slot;
        slot = 2 * (cycle % 16) + j;
        d = 4 * (slot % 8) + slot / 8;
        if (due[d] != 0 && !credit_hold[d]) begin
          count = due[d] > 255 ? 255 : due[d];
          word[32 * j +: 32] = {2'b10, 8'd0, 6'(d), 8'd0, 8'(count)};
          due[d] -= count;
          lanes++;
        end else
          word[32 * j +: 32] = {2'b00, 30'($urandom)};
      end
      if (lanes == 0)
        word = '0;
    end
    if (word != '0) begin
      link_time.push_back(cycle + link_delay);
      link_word.push_back(word);
    end

    if (link_time.size() != 0 && link_time[0] <= cycle) begin
      sch_rx_valid <= 1'b1;
      sch_rx_data <= link_word.pop_front();
      void'(link_time.pop_front());
    end else begin
      sch_rx_valid <= 1'b0;
      sch_rx_data <= {$urandom, $urandom};
    end
  end

  // AXI4-Lite master

  typedef struct {
    bit          write;
    bit          read;
    logic [15:0] address;
    logic [31:0] wdata;
    logic [3:0]  strobe;
  } axi_request_t;

  axi_request_t axi_queue [$];
  int          axi_issued = 0;
  int          axi_done = 0;
  logic [31:0] result_rdata [int];
  logic [1:0]  result_rresp [int];
  logic [1:0]  result_bresp [int];
  bit          result_aborted [int];
  longint      result_taken [int];
  longint      result_end [int];

  axi_request_t axi_current;
  bit     axi_active = 0;
  bit     write_open = 0;
  bit     read_open = 0;
  bit     write_taken = 0;
  bit     read_taken = 0;
  int     response_wait = 0;
  int     address_wait = 0;
  bit     slice_access = 0;
  bit     bresp_held = 0;
  bit     rresp_held = 0;
  logic [1:0]  bresp_before;
  logic [33:0] rresp_before;
  int     ready_percent = 70;

  always @(posedge clk_core) begin : axi_master
    bit take_write;
    bit take_read;
    if (ctrl_phase === 1'b1) begin
      if (!rst_ctrl_n) begin
        if (axi_active) begin
          result_aborted[axi_done] = 1;
          axi_done++;
        end
        axi_active = 0;
        write_open = 0;
        read_open = 0;
        write_taken = 0;
        read_taken = 0;
        bresp_held = 0;
        rresp_held = 0;
        axi_awvalid <= 1'b0;
        axi_wvalid <= 1'b0;
        axi_arvalid <= 1'b0;
        axi_bready <= 1'b0;
        axi_rready <= 1'b0;
      end else begin
        take_write = axi_awvalid && axi_awready === 1'b1;
        take_read = axi_arvalid && axi_arready === 1'b1;

        if (axi_awready !== axi_wready)
          fail("axi_awready and axi_wready differ");
        if ((take_write || take_read) && (write_taken || read_taken))
          fail("AXI slave took a transaction before the last response was accepted");
        if (take_write && take_read)
          fail("AXI slave took a write and a read in one cycle");
        if (axi_bvalid && !write_taken)
          fail("axi_bvalid without a write");
        if (axi_rvalid && !read_taken)
          fail("axi_rvalid without a read");
        if (bresp_held && (!axi_bvalid || axi_bresp !== bresp_before))
          fail("write response changed before it was accepted");
        if (rresp_held && (!axi_rvalid || {axi_rresp, axi_rdata} !== rresp_before))
          fail("read response changed before it was accepted");

        if (take_write) begin
          write_open = 0;
          write_taken = 1;
          result_taken[axi_done] = cycle;
          axi_awvalid <= 1'b0;
          axi_wvalid <= 1'b0;
        end
        if (take_read) begin
          read_open = 0;
          read_taken = 1;
          if (!axi_current.write)
            result_taken[axi_done] = cycle;
          axi_arvalid <= 1'b0;
        end
        if (write_open || read_open) begin
          address_wait++;
          if (address_wait == 64) begin
            fail($sformatf("AXI address %h not taken in 64 clk_ctrl cycles", axi_current.address));
            axi_awvalid <= 1'b0;
            axi_wvalid <= 1'b0;
            axi_arvalid <= 1'b0;
            write_open = 0;
            read_open = 0;
          end
        end
        if ((write_taken && axi_bvalid !== 1'b1) || (read_taken && axi_rvalid !== 1'b1)) begin
          response_wait++;
          if (response_wait > (slice_access ? 42 : 6)) begin
            fail($sformatf("no AXI response %0d clk_ctrl cycles after address %h was taken", response_wait, axi_current.address));
            write_taken = 0;
            read_taken = 0;
          end
        end

        if (write_taken && axi_bvalid === 1'b1 && axi_bready) begin
          if (!known(axi_bresp))
            fail("axi_bresp unknown");
          result_bresp[axi_done] = axi_bresp;
          write_taken = 0;
          bresp_held = 0;
        end else
          bresp_held = axi_bvalid === 1'b1;
        bresp_before = axi_bresp;
        if (read_taken && axi_rvalid === 1'b1 && axi_rready) begin
          if (!known({axi_rresp, axi_rdata}))
            fail("axi_rdata or axi_rresp unknown");
          if (axi_rresp == SLVERR && axi_rdata != '0)
            fail($sformatf("SLVERR with read data %h", axi_rdata));
          result_rresp[axi_done] = axi_rresp;
          result_rdata[axi_done] = axi_rdata;
          read_taken = 0;
          rresp_held = 0;
        end else
          rresp_held = axi_rvalid === 1'b1;
        rresp_before = {axi_rresp, axi_rdata};

        if (axi_active && !write_open && !read_open && !write_taken && !read_taken) begin
          result_end[axi_done] = cycle;
          result_aborted[axi_done] = 0;
          axi_done++;
          axi_active = 0;
        end

        if (!axi_active && axi_queue.size() != 0) begin
          axi_current = axi_queue.pop_front();
          response_wait = 0;
          address_wait = 0;
          axi_active = 1;
          slice_access = axi_current.address[15];
          write_open = axi_current.write;
          read_open = axi_current.read;
          result_bresp[axi_done] = 2'bxx;
          result_rresp[axi_done] = 2'bxx;
          result_rdata[axi_done] = 'x;
          axi_awvalid <= axi_current.write;
          axi_wvalid <= axi_current.write;
          axi_arvalid <= axi_current.read;
          axi_awaddr <= axi_current.write ? axi_current.address : 16'($urandom);
          axi_wdata <= axi_current.write ? axi_current.wdata : $urandom;
          axi_wstrb <= axi_current.strobe;
          axi_araddr <= axi_current.read ? axi_current.address : 16'($urandom);
          axi_awprot <= 3'($urandom);
          axi_arprot <= 3'($urandom);
        end
        axi_bready <= $urandom_range(99) < ready_percent;
        axi_rready <= $urandom_range(99) < ready_percent;
      end
    end
  end

  task automatic axi_access(input bit write, input bit read, input logic [15:0] address,
                            input logic [31:0] wdata, input logic [3:0] strobe, output int ticket);
    axi_request_t request;
    request.write = write;
    request.read = read;
    request.address = address;
    request.wdata = wdata;
    request.strobe = strobe;
    ticket = axi_issued;
    axi_issued++;
    axi_queue.push_back(request);
    while (axi_done <= ticket)
      @(posedge clk_core);
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data,
                           input logic [1:0] expected = OKAY, input logic [3:0] strobe = 4'hF);
    int ticket;
    axi_access(1, 0, address, data, strobe, ticket);
    if (result_aborted[ticket])
      fail($sformatf("write of %h aborted", address));
    else if (result_bresp[ticket] !== expected)
      fail($sformatf("write of %h to %h: response %b, expected %b", data, address, result_bresp[ticket], expected));
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data,
                          input logic [1:0] expected = OKAY);
    int ticket;
    axi_access(0, 1, address, '0, 4'hF, ticket);
    data = result_rdata[ticket];
    if (result_aborted[ticket])
      fail($sformatf("read of %h aborted", address));
    else if (result_rresp[ticket] !== expected)
      fail($sformatf("read of %h: response %b, expected %b", address, result_rresp[ticket], expected));
  endtask

  task automatic reg_check(input logic [15:0] address, input logic [31:0] expected,
                           input string what, input logic [31:0] mask = '1, input logic [1:0] response = OKAY);
    logic [31:0] data;
    reg_read(address, data, response);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s (%h) read %h, expected %h", what, address, data & mask, expected & mask));
  endtask

  // test steps

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk_core);
  endtask

  task automatic set_traffic(int percent, int first = 0, int last = SLICES - 1);
    for (int s = first; s <= last; s++)
      offer_percent[s] = percent;
  endtask

  task automatic offer_cells(int s, int flow, int count, longint at = 0);
    for (int k = 0; k < count; k++) begin
      single_time[s].push_back(at);
      single_flow[s].push_back(flow);
    end
  endtask

  task automatic wait_offers_taken(int first = 0, int last = SLICES - 1, int limit = 3000);
    longint start = cycle;
    for (int s = first; s <= last; s++)
      while ((offering[s] || single_time[s].size() != 0) && cycle - start < limit)
        @(posedge clk_core);
    if (cycle - start >= limit)
      fail("offered cells not taken");
  endtask

  task automatic wait_ready(int first = 0, int last = SLICES - 1, int limit = 2000);
    longint start = cycle;
    bit all;
    do begin
      @(posedge clk_core);
      all = !echo_wait;
      for (int s = first; s <= last; s++)
        all &= ready_seen[s] || offering[s];
    end while (!all && cycle - start < limit);
    if (!all)
      fail($sformatf("slices %0d to %0d not ready %0d cycles after reset", first, last, limit));
  endtask

  task automatic wait_en(bit level, int limit);
    longint start = cycle;
    while (pwr_sw_en !== level && cycle - start < limit)
      @(posedge clk_core);
    if (pwr_sw_en !== level)
      fail($sformatf("pwr_sw_en not %b within %0d cycles", level, limit));
  endtask

  task automatic power_target(bit on);
    target_on = on;
    if (on && !en_seen)
      power_up_due = 1;
    else if (!on && !sw_closed)
      down_pending = 1;
    reg_write(PWR_CTRL, {31'd0, !on});
  endtask

  task automatic power_down_request();
    power_target(0);
    wait_cycles(6);
    sw_closed = 1;
  endtask

  // drain every slice
  task automatic drain(int limit = 3000);
    longint start;
    int left;
    set_traffic(0);
    wait_offers_taken(0, SLICES - 1, limit);
    for (int d = 0; d < DESTINATIONS; d++)
      credit_hold[d] = 0;
    credit_return = 1;
    start = cycle;
    do begin
      @(posedge clk_core);
      left = 0;
      for (int s = 0; s < SLICES; s++)
        left += model.held_cells(s);
    end while (left != 0 && cycle - start < limit);
    if (left != 0)
      for (int s = 0; s < SLICES; s++)
        for (int d = 0; d < DESTINATIONS; d++)
          if (model.dest_cells(s, d) != 0)
            fail($sformatf("slice %0d still holds %0d cells of destination %0d, credits %0d",
                           s, model.dest_cells(s, d), d, model.held[d]));
    wait_cycles(credit_delay + link_delay + 16);
  endtask

  // registers at rest
  task automatic final_checks(int flows_per_slice = 2);
    logic [31:0] data;
    bit powered [SLICES];
    logic [7:0] ready_mask;
    logic [7:0] error_mask;
    model.apply_all_credits();
    for (int s = 0; s < SLICES; s++)
      powered[s] = s < 4 || !sw_isolated;
    ready_mask = sw_isolated ? 8'h0F : 8'hFF;
    for (int d = 0; d < DESTINATIONS; d++)
      reg_check(CREDITS + 16'(4 * d), model.credits(d), $sformatf("CREDITS[%0d]", d));
    for (int s = 0; s < SLICES; s++)
      error_mask[s] = powered[s] && slice_error[s] != 0;
    reg_check(SLICE_STATUS, {8'd0, error_mask, ready_mask, ready_mask}, "SLICE_STATUS");
    reg_check(SCH_STATUS, 32'd0, "SCH_STATUS");
    reg_check(TOP_ERROR, {27'd0, model.top_error}, "top ERROR");
    for (int s = 0; s < SLICES; s++) begin
      if (!powered[s]) begin
        reg_check(slice_address(s, SLICE_ID), 32'd0, "ID of a slice that is off", '1, SLVERR);
        continue;
      end
      reg_check(slice_address(s, SLICE_STATE), {24'h000020, 5'd0, slice_error[s] != 0, 2'b11}, $sformatf("slice %0d STATUS", s));
      reg_check(slice_address(s, SLICE_ERROR), {28'd0, slice_error[s]}, $sformatf("slice %0d ERROR", s));
      reg_check(slice_address(s, CELLS_IN), model.cells_in[s], $sformatf("slice %0d CELLS_IN", s));
      reg_check(slice_address(s, CELLS_OUT), model.cells_out[s], $sformatf("slice %0d CELLS_OUT", s));
      for (int k = 0; k < flows_per_slice; k++) begin
        int f = flow_base[s] + $urandom_range(flow_span[s] - 1);
        reg_check(slice_address(s, DEST_STATE + 16'(4 * (f >> 2))), model.dest_state(s, f >> 2),
                  $sformatf("slice %0d DEST_STATE[%0d]", s, f >> 2));
        reg_check(slice_address(s, FLOW_GRANT_STATE + 16'(4 * f)), model.flow_grant_state(s, f),
                  $sformatf("slice %0d FLOW_GRANT_STATE[%0d]", s, f));
        reg_check(slice_address(s, FLOW_ENQ_STATE + 16'(4 * f)), model.flow_enq_state(s, f),
                  $sformatf("slice %0d FLOW_ENQ_STATE[%0d]", s, f));
      end
    end
  endtask

  task automatic assert_core_reset(int length);
    #(0.3);
    rst_core_n = 1'b0;
    wait_cycles(length);
    #(0.3);
    rst_core_n = 1'b1;
  endtask

  // power-on
  task automatic start(int good_count = 32, int drain_timeout = 4096, bit check_core_alone = 0);
    rst_core_n = 1'b0;
    rst_ctrl_n = 1'b0;
    wait_cycles(6);
    #(0.3);
    rst_ctrl_n = 1'b1;
    if (check_core_alone)
      core_reset_alone();
    else
      wait_cycles(10);
    #(0.3);
    rst_core_n = 1'b1;
    note("resets released");
    reg_write(GOOD_COUNT, good_count);
    good_count_setting = good_count;
    reg_check(TOP_ID, 32'h564F5154, "top ID");
    reg_check(DRAIN_TIMEOUT, 32'd4096, "DRAIN_TIMEOUT after reset");
    reg_check(PWR_CTRL, 32'd0, "PWR_CTRL after reset");
    if (drain_timeout != 4096)
      reg_write(DRAIN_TIMEOUT, drain_timeout);
    wait_ready();
    note("slices ready");
  endtask

  // the control domain runs while only the core is in reset
  task automatic core_reset_alone();
    int changes;
    changes = phase_changes;
    wait_cycles(40);
    if (phase_changes - changes < 16)
      fail($sformatf("ctrl_phase changed %0d times in 40 cycles while only the core was in reset",
                     phase_changes - changes));
    else begin
      reg_check(TOP_ID, 32'h564F5154, "top ID during core reset");
      reg_check(slice_address(3, SLICE_ID), 32'd0, "slice ID during core reset", '1, SLVERR);
    end
  endtask

  // tests

  task automatic test_workload();
    longint window_start, window_cycles;
    longint in_start, out_start, in_total, out_total;
    credit_delay = 48;
    rotate_destinations = 1;
    start();
    set_traffic(100);
    wait_cycles(800);
    in_start = 0;
    out_start = 0;
    for (int s = 0; s < SLICES; s++) begin
      in_start += transfers[s];
      out_start += egresses[s];
    end
    window_start = cycle;
    $display("FIGURE steady_start_ns %0.1f", $realtime);
    wait_cycles(1000);
    $display("FIGURE steady_end_ns %0.1f", $realtime);
    window_cycles = cycle - window_start;
    in_total = -in_start;
    out_total = -out_start;
    for (int s = 0; s < SLICES; s++) begin
      in_total += transfers[s];
      out_total += egresses[s];
    end
    $display("FIGURE ingress_cells_per_cycle %0.3f", real'(in_total) / real'(window_cycles));
    $display("FIGURE egress_cells_per_cycle %0.3f", real'(out_total) / real'(window_cycles));
    if (in_total < 8 * window_cycles || out_total < 8 * window_cycles)
      fail($sformatf("steady window of %0d cycles took %0d cells and sent %0d, expected %0d each",
                     window_cycles, in_total, out_total, 8 * window_cycles));
    drain();

    // empty buffer, all slices on, for the idle power figure: the upstream
    // holds ing_flow and ing_data while ing_valid is 0, as the low-load rule
    // of the integration notes asks
    hold_idle_buses = 1;
    wait_cycles(20);
    $display("FIGURE idle_start_ns %0.1f", $realtime);
    wait_cycles(1000);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    hold_idle_buses = 0;
    final_checks();
  endtask

  function automatic logic [63:0] credit_lane(int d, int count, bit echo = 0);
    return {32'd0, 1'b1, echo, 8'd0, 6'(d), 8'd0, 8'(count)};
  endfunction

  function automatic logic [63:0] echo_lane(bit [15:0] number);
    return {32'd0, 2'b11, 14'd0, number};
  endfunction

  // the flow must be idle: a write that meets a stamping of the flow may be used on either side of it
  task automatic set_increment(int s, int f, logic [31:0] value);
    reg_write(slice_address(s, FLOW_INCREMENT + 16'(4 * f)), value);
    model.increment[s][f] = value[5:0] == 0 ? 6'd1 : value[5:0];
    note($sformatf("increment of slice %0d flow %0d set to %0d", s, f, model.increment[s][f]));
    reg_check(slice_address(s, FLOW_INCREMENT + 16'(4 * f)), {26'd0, model.increment[s][f]},
              $sformatf("slice %0d FLOW_INCREMENT[%0d]", s, f));
  endtask

  task automatic wait_dest_empty(int d, int limit);
    longint start = cycle;
    int left;
    do begin
      @(posedge clk_core);
      left = 0;
      for (int s = 0; s < SLICES; s++)
        left += model.dest_cells(s, d);
    end while (left != 0 && cycle - start < limit);
    if (left != 0)
      fail($sformatf("%0d cells of destination %0d still held after %0d cycles", left, d, limit));
  endtask

  int turn_first [SLICES] = '{0, 2, 4, 7, 10, 13, 15, 24};
  int turn_second [SLICES] = '{1, 3, 6, 8, 11, 14, 18, 25};

  // a shallow destination is held back for the grant window after its grant,
  // so the other one may be granted that many times in a row, and no more
  task automatic check_turns(int s, longint first [$], longint second [$]);
    int i, j, run, last, which;
    i = 0;
    j = 0;
    run = 0;
    last = -1;
    while (i < first.size() || j < second.size()) begin
      if (j >= second.size() || (i < first.size() && first[i] < second[j])) begin
        which = 0;
        i++;
      end else begin
        which = 1;
        j++;
      end
      run = which == last ? run + 1 : 1;
      last = which;
      if (run > GRANT_WINDOW && (which == 0 ? j < second.size() : i < first.size())) begin
        fail($sformatf("slice %0d sent destination %0d %0d times in a row while destination %0d waited", s,
                       which == 0 ? turn_first[s] : turn_second[s], run, which == 0 ? turn_second[s] : turn_first[s]));
        break;
      end
    end
  endtask

  // Slices 5 and 6 hold a backlog of destination 26, and slice 6 one of 27
  // as well. Slice 6 must get turns on 26 while slice 5 is served there. The
  // pass starts the credits on an even or odd cycle, because a pointer that
  // moved on a lost pick would fall in step with the rotating priority on one
  // of the two and never win.
  task automatic check_shared_destination(int pass);
    int left [2];
    int run;
    credit_hold[26] = 1;
    credit_hold[27] = 1;
    model.apply_all_credits();
    if (model.credits(26) != 0 || model.credits(27) != 0)
      fail("credits of destination 26 or 27 left over before the shared destination run");
    offer_cells(5, 104, 24);
    offer_cells(6, 105, 8);
    offer_cells(6, 108, 24);
    wait_offers_taken(5, 6);
    wait_cycles(40);
    left[0] = model.dest_cells(5, 26);
    left[1] = model.dest_cells(6, 26);
    dest_egress_cycle[26].delete();
    dest_egress_slice[26].delete();
    while (cycle % 2 != pass)
      @(posedge clk_core);
    log_egress = 1;
    inject_word.push_back(credit_lane(27, 24) << 32 | credit_lane(26, 32));
    wait_dest_empty(26, 300);
    wait_dest_empty(27, 400);
    log_egress = 0;

    run = 0;
    foreach (dest_egress_slice[26][k]) begin
      if (dest_egress_slice[26][k] == 5) begin
        run++;
        if (run > 8 && left[1] > 0) begin
          fail($sformatf("slice 5 got destination 26 %0d times in a row while slice 6 waited (pass %0d)", run, pass));
          break;
        end
        left[0]--;
      end else begin
        run = 0;
        left[1]--;
      end
    end
    credit_hold[26] = 0;
    credit_hold[27] = 0;
  endtask

  task automatic test_contention();
    int total [2];
    int run, run_slice, left [2];
    longint first, last, sent_at;
    start();
    set_increment(0, 20, 5);
    set_increment(0, 21, 40);
    set_increment(1, 22, 0);
    set_increment(1, 23, 63);

    // two slices on destination 5, credits held back until both have a backlog
    credit_hold[5] = 1;
    for (int s = 0; s < 2; s++) begin
      flow_base[s] = 20;
      flow_span[s] = 4;
    end
    set_traffic(60, 0, 1);
    while (transfers[0] < 40 || transfers[1] < 40)
      @(posedge clk_core);
    set_traffic(0, 0, 1);
    wait_offers_taken(0, 1);
    wait_cycles(credit_delay + 40);
    total[0] = model.dest_cells(0, 5);
    total[1] = model.dest_cells(1, 5);
    dest_egress_cycle[5].delete();
    dest_egress_slice[5].delete();
    log_egress = 1;
    credit_hold[5] = 0;
    wait_dest_empty(5, 600);
    log_egress = 0;
    left = total;
    run = 0;
    run_slice = -1;
    for (int k = 0; k < dest_egress_slice[5].size(); k++) begin
      int s = dest_egress_slice[5][k];
      if (s == run_slice)
        run++;
      else begin
        run = 1;
        run_slice = s;
      end
      if (left[0] > 0 && left[1] > 0 && run > 8)
        fail($sformatf("slice %0d got destination 5 %0d times in a row while slice %0d waited", s, run, 1 - s));
      left[s]--;
    end
    if (dest_egress_cycle[5].size() == total[0] + total[1]) begin
      first = dest_egress_cycle[5][0];
      last = dest_egress_cycle[5][$];
      if (last - first > total[0] + total[1] + 16)
        fail($sformatf("%0d cells of a deep destination took %0d cycles", total[0] + total[1], last - first + 1));
    end

    // one cell and three credits: one grant only, two credits kept
    credit_hold[9] = 1;
    offer_cells(2, 36, 1);
    wait_offers_taken(2, 2);
    wait_cycles(40);
    inject_word.push_back(credit_lane(9, 3));
    wait_cycles(link_delay + 40);
    if (model.dest_cells(2, 9) != 0)
      fail("cell of destination 9 not sent with three credits");
    model.apply_all_credits();
    reg_check(CREDITS + 16'(4 * 9), 32'd2, "CREDITS[9] after one grant");

    // held credits serve new cells at once
    offer_cells(2, 37, 2);
    sent_at = cycle;
    wait_offers_taken(2, 2);
    wait_cycles(24);
    if (model.dest_cells(2, 9) != 0)
      fail($sformatf("cells of destination 9 not sent within %0d cycles with credits held", cycle - sent_at));
    reg_check(CREDITS + 16'(4 * 9), 32'd0, "CREDITS[9] after three grants");
    credit_hold[9] = 0;

    // credit latency and back-to-back grants of a deep destination
    credit_hold[12] = 1;
    flow_base[3] = 48;
    flow_span[3] = 4;
    for (int k = 0; k < 12; k++)
      offer_cells(3, 48 + k % 4, 1);
    wait_offers_taken(3, 3);
    wait_cycles(40);
    dest_egress_cycle[12].delete();
    dest_egress_slice[12].delete();
    log_egress = 1;
    inject_word.push_back(credit_lane(12, 12));
    sent_at = cycle + link_delay + 1;
    wait_dest_empty(12, 200);
    log_egress = 0;
    if (dest_egress_cycle[12].size() == 12) begin
      if (dest_egress_cycle[12][0] - sent_at < voq_top_ref::CREDIT_TO_EGRESS
          || dest_egress_cycle[12][0] - sent_at > voq_top_ref::CREDIT_TO_EGRESS + 7)
        fail($sformatf("first egress %0d cycles after the credit word, expected %0d to %0d",
                       dest_egress_cycle[12][0] - sent_at, voq_top_ref::CREDIT_TO_EGRESS, voq_top_ref::CREDIT_TO_EGRESS + 7));
      for (int k = 1; k < 6; k++)
        if (dest_egress_cycle[12][k] != dest_egress_cycle[12][k - 1] + 1)
          fail($sformatf("deep destination not granted back to back: egress %0d in cycle %0d after %0d",
                         k, dest_egress_cycle[12][k], dest_egress_cycle[12][k - 1]));
    end
    credit_hold[12] = 0;

    // one cell and three credits on every other slice
    for (int s = 0; s < SLICES; s++)
      if (s != 2) begin
        credit_hold[16 + s] = 1;
        offer_cells(s, 4 * (16 + s) + s % 4, 1);
      end
    wait_offers_taken();
    wait_cycles(40);
    for (int s = 0; s < SLICES; s++)
      if (s != 2)
        inject_word.push_back(credit_lane(16 + s, 3));
    wait_cycles(link_delay + 48);
    model.apply_all_credits();
    for (int s = 0; s < SLICES; s++)
      if (s != 2) begin
        if (model.dest_cells(s, 16 + s) != 0)
          fail($sformatf("cell of slice %0d destination %0d not sent with three credits", s, 16 + s));
        reg_check(CREDITS + 16'(4 * (16 + s)), 32'd2, $sformatf("CREDITS[%0d] after one grant to slice %0d", 16 + s, s));
      end

    // two deep destinations of one slice take turns
    for (int s = 0; s < SLICES; s++) begin
      credit_hold[turn_first[s]] = 1;
      credit_hold[turn_second[s]] = 1;
      dest_egress_cycle[turn_first[s]].delete();
      dest_egress_cycle[turn_second[s]].delete();
      dest_egress_slice[turn_first[s]].delete();
      dest_egress_slice[turn_second[s]].delete();
      for (int k = 0; k < 10; k++) begin
        offer_cells(s, 4 * turn_first[s] + k % 4, 1);
        offer_cells(s, 4 * turn_second[s] + k % 4, 1);
      end
    end
    wait_offers_taken();
    wait_cycles(40);
    log_egress = 1;
    for (int s = 0; s < SLICES; s++)
      inject_word.push_back(credit_lane(turn_second[s], 10) << 32 | credit_lane(turn_first[s], 10));
    for (int s = 0; s < SLICES; s++) begin
      wait_dest_empty(turn_first[s], 200);
      wait_dest_empty(turn_second[s], 200);
    end
    log_egress = 0;
    for (int s = 0; s < SLICES; s++)
      check_turns(s, dest_egress_cycle[turn_first[s]], dest_egress_cycle[turn_second[s]]);

    // one cell of every slice and destination, credits held until every
    // request bit is set
    for (int d = 0; d < DESTINATIONS; d++)
      credit_hold[d] = 1;
    for (int d = 0; d < DESTINATIONS; d++)
      for (int s = 0; s < SLICES; s++)
        offer_cells(s, 4 * d + s % 4, 1);
    wait_offers_taken();
    wait_cycles(40);
    for (int d = 0; d < DESTINATIONS; d++)
      credit_hold[d] = 0;
    for (int d = 0; d < DESTINATIONS; d++)
      wait_dest_empty(d, 400);

    // two slices on destination 26, one of them also on 27
    for (int pass = 0; pass < 2; pass++)
      check_shared_destination(pass);

    // Every destination gets two spare credits, then each slice and
    // destination in turn gets one cell. The spare credit leaves only the
    // shallow rule to stop a second grant, which would find no cell and set
    // the slice's ERROR bit 0.
    for (int d = 0; d < DESTINATIONS; d += 2)
      inject_word.push_back(credit_lane(d + 1, 2) << 32 | credit_lane(d, 2));
    wait_cycles(link_delay + 20);
    for (int r = 0; r < DESTINATIONS; r++) begin
      for (int s = 0; s < SLICES; s++)
        offer_cells(s, 4 * ((r + 4 * s) % DESTINATIONS) + s % 4, 1);
      wait_offers_taken();
      for (int s = 0; s < SLICES; s++)
        wait_dest_empty((r + 4 * s) % DESTINATIONS, 100);
      wait_cycles(8);
    end
    for (int s = 0; s < SLICES; s++)
      reg_check(slice_address(s, SLICE_ERROR), {28'd0, slice_error[s]},
                $sformatf("slice %0d ERROR after one cell of each destination", s));

    // an idle request lane shows destination 0, so every slice holds a cell
    // of destination 0 until its credits come
    for (int s = 0; s < SLICES; s++)
      offer_cells(s, s % 4, 1);
    wait_offers_taken();
    wait_cycles(40);
    inject_word.push_back(credit_lane(0, SLICES));
    wait_dest_empty(0, 200);

    // an echo lane while not waiting is ignored, the other lane counts
    inject_word.push_back({credit_lane(31, 3)} << 32 | credit_lane(30, 7, 1) | 64'(waiting_number));
    wait_cycles(link_delay + 20);
    drain();
    final_checks();
  endtask

  task automatic test_registers();
    int ticket;
    logic [31:0] patterns [4] = '{32'hFFFF_FFFF, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h0000_0000};
    start();
    flow_base[2] = 36;
    flow_span[2] = 12;
    flow_base[6] = 104;
    flow_span[6] = 12;
    flow_base[7] = 116;
    flow_span[7] = 12;
    set_traffic(30);

    // read-only and unmapped
    reg_write(TOP_ID, 32'hFFFF_FFFF);
    reg_check(TOP_ID, 32'h564F5154, "top ID after a write");
    reg_write(16'h0F00, 32'h1234_5678);
    reg_check(16'h0F00, 32'd0, "unmapped top register");
    reg_write(16'h4000, 32'h1234_5678);
    reg_check(16'h4000, 32'd0, "unmapped window");
    reg_write(SLICE_STATUS, 32'hFFFF_FFFF);

    // every bit of the read-write registers
    foreach (patterns[k]) begin
      reg_write(DRAIN_TIMEOUT, patterns[k]);
      reg_write(GOOD_COUNT, ~patterns[k]);
      reg_check(DRAIN_TIMEOUT, patterns[k], "DRAIN_TIMEOUT");
      reg_check(GOOD_COUNT, ~patterns[k], "GOOD_COUNT");
    end
    reg_write(DRAIN_TIMEOUT, 32'd4096);
    reg_write(GOOD_COUNT, good_count_setting);
    reg_write(DRAIN_TIMEOUT, 32'd123, SLVERR, 4'h7);
    reg_check(DRAIN_TIMEOUT, 32'd4096, "DRAIN_TIMEOUT after a partial write");
    reg_write(slice_address(2, FLOW_INCREMENT + 16'(4 * 70)), 32'd9, SLVERR, 4'hE);
    reg_check(slice_address(2, FLOW_INCREMENT + 16'(4 * 70)), 32'd16, "increment after a partial write");

    // a write and a read offered together: the write goes first
    axi_access(1, 1, GOOD_COUNT, 32'd77, 4'hF, ticket);
    if (result_bresp[ticket] !== OKAY || result_rresp[ticket] !== OKAY || result_rdata[ticket] !== 32'd77)
      fail($sformatf("write and read of GOOD_COUNT together: %b %b %h, expected the new value 77",
                     result_bresp[ticket], result_rresp[ticket], result_rdata[ticket]));
    reg_write(GOOD_COUNT, good_count_setting);
    reg_check(GOOD_COUNT, good_count_setting, "GOOD_COUNT written back to back");

    // status
    reg_check(PWR_CTRL, 32'd0, "PWR_CTRL");
    reg_check(PWR_STATUS, 32'h0000_0065, "PWR_STATUS while on");
    reg_check(SCH_STATUS, 32'd0, "SCH_STATUS");
    reg_check(TOP_ERROR, 32'd0, "top ERROR");
    for (int s = 0; s < SLICES; s++) begin
      reg_check(slice_address(s, SLICE_ID), 32'h564F5131, $sformatf("slice %0d ID", s));
      reg_write(slice_address(s, 16'h01C), 32'hFFFF_FFFF);
      reg_check(slice_address(s, 16'h01C), 32'd0, $sformatf("slice %0d unmapped word", s));
      reg_check(slice_address(s, 16'h010), 32'd0, $sformatf("slice %0d BIST_STATUS", s));
    end

    // increments, then traffic that depends on them
    set_increment(1, 40, 32'd0);
    set_increment(1, 41, 32'hFFFF_FFEA);
    set_increment(1, 42, 32'd63);
    set_increment(1, 43, 32'd7);
    set_increment(6, 101, 32'd2);
    set_increment(6, 102, 32'd50);

    // a write through each clamp of the switched slices, to a flow without traffic
    for (int s = 4; s < SLICES; s++)
      set_increment(s, s < 6 ? 120 + s : 56 + s, 32'hFFFF_FFE0 | 32'(s + 8 * (s % 2)));
    flow_base[1] = 40;
    flow_span[1] = 4;
    flow_base[6] = 100;
    flow_span[6] = 4;
    set_traffic(50, 1, 1);
    set_traffic(70, 6, 6);
    wait_cycles(300);

    // cells waiting for credits show in DEST_STATE
    credit_hold[29] = 1;
    offer_cells(2, 116, 3);
    offer_cells(2, 117, 4);
    wait_offers_taken(2, 2);
    wait_cycles(20);
    reg_check(slice_address(2, DEST_STATE + 16'(4 * 29)), model.dest_state(2, 29), "slice 2 DEST_STATE[29] with 7 cells");
    credit_hold[29] = 0;

    // a flow out of range is taken, dropped and flagged, and a credit lane out of range is ignored
    offer_cells(3, 130, 1);
    wait_offers_taken(3, 3);
    inject_word.push_back(credit_lane(40, 9));
    wait_cycles(link_delay + 30);
    model.apply_all_credits();
    reg_check(slice_address(3, SLICE_ERROR), 32'd2, "slice 3 ERROR after a flow out of range");
    reg_check(SLICE_STATUS, 32'h0008_0000, "SLICE_STATUS error bits", 32'h00FF_0000);
    reg_check(CREDITS + 16'(4 * 8), model.credits(8), "CREDITS[8] after a lane for destination 40");
    reg_write(slice_address(3, SLICE_ERROR), 32'd2);
    slice_error[3] = '0;

    // credit overflow saturates and sets a sticky bit
    for (int k = 0; k < 17; k++)
      inject_word.push_back(credit_lane(28, 255));
    wait_cycles(link_delay + 40);
    model.apply_all_credits();
    reg_check(CREDITS + 16'(4 * 28), 32'd4095, "CREDITS[28] saturated");
    reg_check(TOP_ERROR, 32'd1, "top ERROR after overflow");
    reg_write(TOP_ERROR, 32'd0);
    reg_check(TOP_ERROR, 32'd1, "top ERROR after writing 0");
    reg_write(TOP_ERROR, 32'd1);
    model.top_error[0] = 0;
    reg_check(TOP_ERROR, 32'd0, "top ERROR after clearing");

    drain();
    final_checks(4);
  endtask

  // grant-side reads under full load: the top withholds one grant, none is lost
  task automatic test_reads();
    longint issued;
    int s, f, low, high, recent;
    logic [31:0] data;
    credit_delay = 48;
    rotate_destinations = 1;
    start();
    set_traffic(100);
    wait_cycles(300);
    for (int k = 0; k < 60; k++) begin
      s = $urandom_range(SLICES - 1);
      f = flow_base[s] + $urandom_range(flow_span[s] - 1);
      issued = cycle;
      recent = 0;
      for (int j = 0; j < 2; j++)
        if (recent_flow[s][(issued - j) % 16] == f)
          recent++;
      low = model.sent[s][f] - recent;
      if (k % 4 == 3) begin
        reg_check(slice_address(s, FLOW_INCREMENT + 16'(4 * f)), {26'd0, model.increment[s][f]},
                  $sformatf("slice %0d FLOW_INCREMENT[%0d] under load", s, f));
        continue;
      end
      reg_read(slice_address(s, FLOW_GRANT_STATE + 16'(4 * f)), data);
      wait_cycles(8);
      high = model.sent[s][f];
      if (16'(data[31:16] - 16'(low)) > 16'(high - low))
        fail($sformatf("slice %0d FLOW_GRANT_STATE[%0d] sent %0d, expected %0d to %0d", s, f, data[31:16], low, high));
    end
    drain();
    final_checks();
  endtask

  // credits on the link across a core reset are discarded until the echo
  task automatic test_credit_reset();
    logic [31:0] data;
    int ticket;
    credit_delay = 30;
    start();
    set_traffic(40);
    wait_cycles(300);
    markers_to_ignore = 1;
    echo_extra = credit_lane(7, 5) << 32;
    fork
      assert_core_reset(6);
      begin
        wait_cycles(2);
        for (int k = 0; k < 10; k++)
          inject_word.push_back(credit_lane(k, 3));
      end
    join
    // first cycle after the reset: a slice access, a credit word and the waiting cells
    axi_access(0, 1, slice_address(1, SLICE_ID), '0, 4'hF, ticket);
    if (!(result_rresp[ticket] === SLVERR && result_rdata[ticket] === 32'd0)
        && !(result_rresp[ticket] === OKAY && result_rdata[ticket] === 32'h564F5131))
      fail($sformatf("slice ID read just after core reset: %b %h", result_rresp[ticket], result_rdata[ticket]));
    reg_check(SCH_STATUS, 32'd1, "SCH_STATUS while waiting for the echo");

    // a late echo of the marker before is ignored
    inject_word.push_back(echo_lane(waiting_number - 16'd1));
    wait_cycles(link_delay + 20);
    reg_check(SCH_STATUS, 32'd1, "SCH_STATUS after an echo of an older marker");
    wait_cycles(200);
    reg_check(CREDITS + 16'(4 * 3), 32'd0, "CREDITS[3] before the echo");
    inject_word.push_back(credit_lane(3, 9));
    wait_cycles(900);
    wait_ready();
    if (markers_seen < 2)
      fail("reset marker not resent");
    for (int s = 0; s < 4; s++)
      if (!ready_at_open[s])
        fail($sformatf("ing%0d_ready not 1 %0d cycles after the echo", s, GATE_AFTER_ECHO));
    wait_cycles(400);
    drain();
    final_checks();
  endtask

  task automatic test_core_reset();
    int ticket;
    credit_delay = 40;
    start(32, 4096, 1);
    reg_write(DRAIN_TIMEOUT, 32'd5000);
    set_traffic(60);
    wait_cycles(400);
    fork
      begin
        axi_access(0, 1, slice_address(2, FLOW_GRANT_STATE + 16'(4 * 70)), '0, 4'hF, ticket);
        if (result_rresp[ticket] === SLVERR && result_rdata[ticket] !== 32'd0)
          fail("SLVERR with data for the read cut by core reset");
      end
      begin
        wait_cycles(3);
        #(0.3);
        rst_core_n = 1'b0;
      end
    join
    reg_check(TOP_ID, 32'h564F5154, "top ID during core reset");
    reg_check(DRAIN_TIMEOUT, 32'd5000, "DRAIN_TIMEOUT kept over core reset");
    reg_check(slice_address(5, SLICE_ID), 32'd0, "slice ID during core reset", '1, SLVERR);
    wait_cycles(3);
    #(0.3);
    rst_core_n = 1'b1;
    axi_access(0, 1, slice_address(0, CELLS_IN), '0, 4'hF, ticket);
    if (!(result_rresp[ticket] === SLVERR && result_rdata[ticket] === 32'd0)
        && !(result_rresp[ticket] === OKAY && result_rdata[ticket] === 32'd0))
      fail($sformatf("CELLS_IN just after core reset: %b %h", result_rresp[ticket], result_rdata[ticket]));
    wait_ready();
    reg_check(CREDITS + 16'(4 * 20), 32'd0, "CREDITS[20] after core reset");
    wait_cycles(300);
    drain();
    final_checks();
  endtask

  // control reset alone, with a weight write in flight, while traffic runs
  task automatic test_ctrl_reset();
    int ticket;
    logic [31:0] data;
    start();
    set_traffic(50);
    wait_cycles(200);
    for (int k = 0; k < 4; k++) begin
      int f = 120 + k;
      fork
        axi_access(1, 0, slice_address(0, FLOW_INCREMENT + 16'(4 * f)), 32'(30 + k), 4'hF, ticket);
        begin
          while (!write_taken)
            @(posedge clk_core);
          wait_cycles(2 * k);
          #(0.3);
          rst_ctrl_n = 1'b0;
          wait_cycles(5);
          #(0.3);
          rst_ctrl_n = 1'b1;
        end
      join
      if (!result_aborted[ticket])
        fail($sformatf("write cut by control reset got a response %b", result_bresp[ticket]));
      reg_read(slice_address(0, FLOW_INCREMENT + 16'(4 * f)), data);
      if (data !== 32'd16 && data !== 32'(30 + k))
        fail($sformatf("increment of flow %0d after a cut write: %h, expected 16 or %0d", f, data, 30 + k));
      model.increment[0][f] = data[5:0];
      good_count_setting = 256;
      reg_check(GOOD_COUNT, 32'd256, "GOOD_COUNT after control reset");
      reg_check(DRAIN_TIMEOUT, 32'd4096, "DRAIN_TIMEOUT after control reset");
      reg_check(PWR_CTRL, 32'd0, "PWR_CTRL after control reset");
      reg_check(TOP_ERROR, 32'd0, "top ERROR after control reset");
    end

    // a grant-side read cut by control reset
    fork
      axi_access(0, 1, slice_address(1, FLOW_GRANT_STATE + 16'(4 * 40)), '0, 4'hF, ticket);
      begin
        while (!read_taken)
          @(posedge clk_core);
        #(0.3);
        rst_ctrl_n = 1'b0;
        wait_cycles(4);
        #(0.3);
        rst_ctrl_n = 1'b1;
      end
    join
    reg_write(GOOD_COUNT, 32'd32);
    good_count_setting = 32;

    // slices 4 to 7 off, then a control reset returns the target to on
    power_down_request();
    wait_en(0, 3000);
    wait_cycles(40);
    target_on = 1;
    power_up_due = 1;
    good_count_setting = 256;
    #(0.3);
    rst_ctrl_n = 1'b0;
    wait_cycles(4);
    #(0.3);
    rst_ctrl_n = 1'b1;
    wait_ready(4, 7, 1500);

    flow_base[0] = 120;
    flow_span[0] = 4;
    wait_cycles(300);
    drain();
    final_checks();
  endtask

  // power-down with light traffic, a cell offered at each offset around the request
  task automatic test_power_down();
    longint base;
    credit_delay = 20;
    start();
    reg_write(DRAIN_TIMEOUT, 32'd2000);
    set_traffic(10);
    wait_cycles(100);
    for (int k = 0; k < 4; k++) begin
      base = cycle + 4;
      for (int j = 0; j < 4; j++)
        offer_cells(4 + j, flow_base[4 + j] + k, 1, base + 4 * k + j - 4);
      power_down_request();
      wait_en(0, 2500);
      reg_check(PWR_STATUS, 32'h0000_0010, "PWR_STATUS when off", 32'h0000_003F);
      reg_check(slice_address(4 + k, SLICE_ID), 32'd0, "ID of a slice that is off", '1, SLVERR);
      reg_check(SLICE_STATUS, 32'h0000_000F, "SLICE_STATUS when off", 32'h00FF_F0FF);
      wait_cycles(30);
      power_target(1);
      wait_offers_taken(4, 7, 2000);
    end
    wait_cycles(100);
    drain();
    final_checks();
  endtask

  // drain time-out, a request before power good fell, and a target change during a sequence
  task automatic test_refused();
    longint requested;
    credit_delay = 20;
    start(32, 300);
    set_traffic(10, 0, 3);
    credit_hold[26] = 1;
    offer_cells(6, 104, 5);
    wait_offers_taken(6, 6);
    wait_cycles(60);
    requested = cycle;
    power_down_request();
    offer_cells(4, 66, 2);
    reg_check(PWR_STATUS, 32'h0000_0066, "PWR_STATUS while draining");
    while (cycle < requested + 300 - 20)
      @(posedge clk_core);
    sw_closed = 0;
    down_pending = 0;
    wait_offers_taken(4, 4, 60);
    target_on = 1;
    model.top_error[2] = 1;
    reg_check(PWR_CTRL, 32'd0, "PWR_CTRL after a refused power-down");
    reg_check(TOP_ERROR, 32'd4, "top ERROR after a refused power-down");
    reg_write(TOP_ERROR, 32'd4);
    model.top_error[2] = 0;
    credit_hold[26] = 0;
    wait_dest_empty(26, 300);

    // power-up asked for while power good is still high
    fall_cycles = 150;
    power_down_request();
    wait_en(0, 500);
    power_target(1);
    reg_check(PWR_STATUS, 32'h0000_0051, "PWR_STATUS waiting for power good to fall", 32'h0000_007F);
    wait_ready(4, 7, 1500);
    fall_cycles = 12;

    // a new target during a power-down is acted on afterwards
    credit_hold[27] = 1;
    offer_cells(5, 108, 3);
    wait_offers_taken(5, 5);
    wait_cycles(40);
    power_down_request();
    wait_cycles(20);
    target_on = 1;
    reg_write(PWR_CTRL, 32'd0);
    credit_hold[27] = 0;
    wait_en(0, 500);
    wait_ready(4, 7, 1500);
    reg_check(PWR_CTRL, 32'd0, "PWR_CTRL after the second request");
    drain();
    final_checks();
  endtask

  // power-up with a glitch of power good in RAMP, then losses in RESET and INIT
  task automatic test_power_up();
    logic [31:0] data;
    int state, last_state;
    bit seen [8];
    for (int k = 0; k < 8; k++)
      seen[k] = 0;
    start();
    power_down_request();
    wait_en(0, 500);
    wait_cycles(30);
    glitch_after_rise = 16;
    glitch_length = 3;
    power_target(1);
    last_state = 0;
    do begin
      reg_read(PWR_STATUS, data);
      state = int'(data[3:0]);
      seen[state] = 1;
      if (state > RAMP && state <= ON && cycle < good_rise + good_count_setting)
        fail($sformatf("sequencer in state %0d %0d cycles after power good last rose, GOOD_COUNT %0d",
                       state, cycle - good_rise, good_count_setting));
      if (state < last_state)
        fail($sformatf("sequencer went from state %0d to %0d during power-up", last_state, state));
      if (state == INIT) begin
        reg_read(SLICE_STATUS, data);
        if (data[7:4] != 4'h0 && data[7:4] != 4'hF)
          fail($sformatf("SLICE_STATUS ready %h during INIT", data[7:0]));
      end
      last_state = state;
    end while (state != ON && cycle < cycle_limit - 100);
    if (!seen[RAMP] || !seen[INIT])
      fail("power-up passed RAMP or INIT without being seen");
    reg_check(TOP_ERROR, 32'd0, "top ERROR after a power-up with a glitch");
    glitch_after_rise = -1;
    set_traffic(50, 4, 7);
    wait_cycles(200);
    set_traffic(0, 4, 7);
    wait_offers_taken(4, 7);
    wait_cycles(100);

    // power good lost in RESET, then in INIT
    for (int k = 0; k < 2; k++) begin
      power_down_request();
      wait_en(0, 500);
      wait_cycles(30);
      glitch_after_rise = k == 0 ? good_count_setting + 8 : good_count_setting + 60;
      glitch_length = 4;
      power_target(1);
      wait_en(1, 200);
      wait_en(0, 400);
      wait_cycles(10);
      reg_check(PWR_CTRL, 32'd1, "PWR_CTRL after power good was lost");
      reg_check(TOP_ERROR, 32'd2, "top ERROR after power good was lost");
      reg_write(TOP_ERROR, 32'd2);
      model.top_error[1] = 0;
      glitch_after_rise = -1;
      power_target(1);
      wait_ready(4, 7, 1500);
    end
    set_traffic(30);
    wait_cycles(200);
    drain();
    final_checks();
  endtask

  // VDD_SW lost with cells waiting for credits, while on and while draining
  task automatic test_supply_loss();
    logic [31:0] data;
    credit_delay = 30;
    start();
    for (int d = 20; d < 24; d++)
      credit_hold[d] = 1;
    for (int d = 28; d < 32; d++)
      credit_hold[d] = 1;
    flow_base[0] = 80;
    flow_span[0] = 8;
    set_traffic(40);
    wait_cycles(300);
    supply_fault = 1;
    wait_cycles(20);
    reg_check(PWR_CTRL, 32'd1, "PWR_CTRL after power good was lost");
    reg_check(PWR_STATUS, 32'h0000_0010, "PWR_STATUS after power good was lost", 32'h0000_003F);
    reg_check(TOP_ERROR, {27'd0, model.top_error}, "top ERROR after power good was lost");
    model.apply_all_credits();
    for (int d = 20; d < 24; d++)
      reg_check(CREDITS + 16'(4 * d), model.credits(d), $sformatf("CREDITS[%0d] after the loss", d));
    for (int d = 16; d < 32; d++)
      credit_hold[d] = 0;
    wait_cycles(200);

    // Spare credits go to destinations that only slices 5 and 7 had. A request
    // bit kept from before the loss would then draw a grant after power-up,
    // which finds no cell and sets the slice's ERROR bit 0.
    inject_word.push_back(credit_lane(23, 2) << 32 | credit_lane(22, 2));
    inject_word.push_back(credit_lane(29, 2) << 32 | credit_lane(28, 2));
    inject_word.push_back(credit_lane(31, 2) << 32 | credit_lane(30, 2));
    supply_fault = 0;
    wait_cycles(20);
    power_target(1);
    wait_ready(4, 7, 1500);
    do
      reg_read(PWR_STATUS, data);
    while (data[3:0] != ON && cycle < cycle_limit - 100);
    wait_cycles(40);
    for (int s = 4; s < SLICES; s++)
      reg_check(slice_address(s, SLICE_ERROR), {28'd0, slice_error[s]}, $sformatf("slice %0d ERROR after power-up", s));
    wait_cycles(160);

    // lost again while draining
    for (int d = 20; d < 24; d++)
      credit_hold[d] = 1;
    wait_cycles(100);
    power_down_request();
    wait_cycles(40);
    supply_fault = 1;
    wait_cycles(20);
    for (int d = 16; d < 32; d++)
      credit_hold[d] = 0;
    reg_write(TOP_ERROR, 32'h1F);
    model.top_error = '0;
    supply_fault = 0;
    wait_cycles(20);
    power_target(1);
    wait_ready(4, 7, 1500);
    wait_cycles(200);

    // lost again with every slice on every destination and credits flowing
    for (int s = 0; s < SLICES; s++) begin
      flow_base[s] = 0;
      flow_span[s] = FLOWS_USED;
    end
    wait_cycles(400);
    supply_fault = 1;
    wait_cycles(20);
    reg_write(TOP_ERROR, 32'h1F);
    model.top_error = '0;
    supply_fault = 0;
    wait_cycles(20);
    power_target(1);
    wait_ready(4, 7, 1500);
    wait_cycles(200);
    drain();
    final_checks();
  endtask

  // test mode after a core reset: the sequencer and the copies of its controls
  // hold their reset values, so every slice stays in reset and slices 4 to 7
  // stay off although the target is on
  task automatic test_test_mode();
    logic [31:0] data;
    longint held_from;
    rst_core_n = 1'b0;
    rst_ctrl_n = 1'b0;
    wait_cycles(6);
    #(0.3);
    rst_ctrl_n = 1'b1;
    wait_cycles(10);
    #(0.3);
    test_mode = 1'b1;
    wait_cycles(4);
    #(0.3);
    rst_core_n = 1'b1;
    note("core reset released in test mode");
    held_from = cycle;

    for (int s = 0; s < SLICES; s++)
      reg_check(slice_address(s, SLICE_ID), 32'd0, $sformatf("slice %0d ID with its reset held", s), '1, SLVERR);
    reg_write(slice_address(2, SLICE_ERROR), 32'hF, SLVERR);
    reg_check(PWR_CTRL, 32'd0, "PWR_CTRL in test mode");
    wait_cycles(300);
    reg_check(PWR_STATUS, 32'h0000_0010, "PWR_STATUS in test mode");
    reg_check(SLICE_STATUS, 32'd0, "SLICE_STATUS in test mode");
    reg_check(slice_address(3, SLICE_ID), 32'd0, "slice 3 ID with its reset held", '1, SLVERR);
    for (int s = 0; s < SLICES; s++)
      if (ing_ready[s] !== 1'b0)
        fail($sformatf("ing%0d_ready %b in test mode with the slice in reset", s, ing_ready[s]));
    if (en_rise >= held_from)
      fail("pwr_sw_en rose in test mode");

    // leave test mode inside a core reset, then power on as usual
    #(0.3);
    rst_core_n = 1'b0;
    wait_cycles(4);
    #(0.3);
    test_mode = 1'b0;
    wait_cycles(4);
    start();
    set_traffic(40);
    wait_cycles(300);

    drain();

    // power good lost in test mode with slices 4 to 7 on and cells waiting
    // for credits: the sequencer holds, so nothing is isolated or cancelled.
    // test mode opens the slices' clock gates and spoils their state, so a
    // core reset follows
    credit_hold[16] = 1;
    offer_cells(4, 64, 6);
    wait_offers_taken(4, 4);
    wait_cycles(40);
    #(0.3);
    test_mode = 1'b1;
    supply_fault = 1;
    wait_cycles(40);
    if (pwr_sw_en !== 1'b1)
      fail("pwr_sw_en fell in test mode");
    supply_fault = 0;
    wait_cycles(40);
    #(0.3);
    test_mode = 1'b0;
    wait_cycles(8);
    reg_check(PWR_STATUS, 32'h0000_0065, "PWR_STATUS after power good dropped in test mode");
    reg_check(TOP_ERROR, 32'd0, "top ERROR after power good dropped in test mode");
    credit_hold[16] = 0;
    assert_core_reset(4);
    wait_ready();
    set_traffic(40);
    wait_cycles(300);
    drain();
    final_checks();
  endtask

  // one slice granted one destination every cycle, with credits to spare
  task automatic test_back_to_back();
    int s;
    int d;
    longint in_start, out_start, window_start;
    int in_total, out_total, longest;
    s = 3;
    d = 13;
    cycle_limit = cycle + 12000;
    start();
    credit_hold[d] = 1;
    flow_base[s] = 4 * d;
    flow_span[s] = 4;
    set_traffic(100, s, s);
    wait_cycles(60);
    for (int k = 0; k < 6; k++)
      inject_word.push_back(credit_lane(d, 255));
    wait_cycles(200);

    dest_egress_cycle[d].delete();
    dest_egress_slice[d].delete();
    log_egress = 1;
    in_start = transfers[s];
    out_start = egresses[s];
    window_start = cycle;
    wait_cycles(1000);
    log_egress = 0;
    in_total = int'(transfers[s] - in_start);
    out_total = int'(egresses[s] - out_start);
    longest = 0;
    for (int k = 1; k < dest_egress_cycle[d].size(); k++)
      if (dest_egress_cycle[d][k] - dest_egress_cycle[d][k - 1] - 1 > longest)
        longest = int'(dest_egress_cycle[d][k] - dest_egress_cycle[d][k - 1] - 1);
    $display("FIGURE back_to_back_ingress_cells_per_cycle %0.3f", real'(in_total) / 1000.0);
    $display("FIGURE back_to_back_egress_cells_per_cycle %0.3f", real'(out_total) / 1000.0);
    $display("FIGURE back_to_back_longest_gap_cycles %0d", longest);
    if (in_total != 1000 || out_total != 1000 || longest != 0)
      fail($sformatf("slice %0d took %0d cells and sent %0d in 1000 cycles with a gap of %0d, expected 1000 each",
                     s, in_total, out_total, longest));
    if (grants_checked == 0)
      fail("no grant dated from the egress");
    credit_hold[d] = 0;
    drain();
    final_checks();
  endtask

  // Every slice sends short bursts to its own destination with credits to
  // spare, so the grant rule alone decides when a queue that runs dry may be
  // granted again.
  task automatic test_in_flight();
    longint at;
    int d;
    int flow;
    int count;
    cycle_limit = cycle + 12000;
    start();
    for (int s = 0; s < SLICES; s++)
      inject_word.push_back(credit_lane(2 * s + 1, 200) << 32 | credit_lane(2 * s, 200));
    wait_cycles(link_delay + 8);
    for (int s = 0; s < SLICES; s++) begin
      at = cycle + 4;
      while (at < cycle + 1500) begin
        d = 2 * s + $urandom_range(1);
        flow = 4 * d + $urandom_range(3);
        count = 1 + $urandom_range(9);
        offer_cells(s, flow, count, at);
        at += count + $urandom_range(14);
      end
    end
    wait_offers_taken();
    wait_cycles(40);
    $display("FIGURE queues_emptied_with_grants_in_flight %0d", dry_in_flight);
    $display("FIGURE grants_checked %0d", grants_checked);
    for (int s = 0; s < SLICES; s++)
      reg_check(slice_address(s, SLICE_ERROR), 32'd0, $sformatf("slice %0d ERROR after the bursts", s));
    drain();
    final_checks();
  endtask

  // every slice holds cells of every destination, and credits arrive at half the egress rate
  task automatic test_all_pairs();
    int passed [SLICES][DESTINATIONS];
    int served [SLICES][DESTINATIONS];
    int seen [DESTINATIONS];
    int worst, s, given, out_total, unused;
    longint out_start, window_start;
    cycle_limit = cycle + 14000;
    start();
    for (int d = 0; d < DESTINATIONS; d++) begin
      credit_hold[d] = 1;
      seen[d] = 0;
      dest_egress_cycle[d].delete();
      dest_egress_slice[d].delete();
      for (int k = 0; k < SLICES; k++) begin
        passed[k][d] = 0;
        served[k][d] = 0;
      end
    end
    for (int k = 0; k < SLICES; k++) begin
      flow_base[k] = 0;
      flow_span[k] = FLOWS_USED;
    end
    set_traffic(100);
    wait_cycles(240);

    log_egress = 1;
    worst = 0;
    given = 0;
    out_start = 0;
    for (int k = 0; k < SLICES; k++)
      out_start -= egresses[k];
    window_start = cycle;
    for (int t = 0; t < 1600; t++) begin
      inject_word.push_back(credit_lane(2 * (t % 16) + 1, 2) << 32 | credit_lane(2 * (t % 16), 2));
      given += 4;
      @(posedge clk_core);
      for (int d = 0; d < DESTINATIONS; d++)
        for (; seen[d] < dest_egress_slice[d].size(); seen[d]++) begin
          s = dest_egress_slice[d][seen[d]];
          served[s][d]++;
          passed[s][d] = 0;
          for (int k = 0; k < SLICES; k++)
            if (k != s && model.dest_cells(k, d) > 0) begin
              passed[k][d]++;
              if (passed[k][d] > worst)
                worst = passed[k][d];
            end
        end
    end
    log_egress = 0;
    out_total = int'(out_start);
    for (int k = 0; k < SLICES; k++)
      out_total += egresses[k];
    $display("FIGURE all_pairs_egress_cells_per_cycle %0.3f", real'(out_total) / real'(cycle - window_start));
    $display("FIGURE all_pairs_credits_per_cycle %0.3f", real'(given) / real'(cycle - window_start));
    $display("FIGURE all_pairs_longest_wait_grants %0d", worst);
    // credits of the last link and grant latency are not spent in the window, and each destination may hold two
    unused = (given / 1600) * (link_delay + voq_top_ref::CREDIT_TO_EGRESS) + 2 * DESTINATIONS;
    if (out_total < given - unused)
      fail($sformatf("%0d cells sent for %0d credits", out_total, given));
    for (int k = 0; k < SLICES; k++)
      for (int d = 0; d < DESTINATIONS; d++)
        if (served[k][d] == 0)
          fail($sformatf("slice %0d never sent destination %0d under contention", k, d));
    set_traffic(0);
    drain();
    final_checks();
  endtask

  // Slice 0 holds one cell of destination 0 and the top two credits. Slice 1
  // takes its cell of destination 0 only after slice 0's grant, so five
  // cycles after that grant slice 0 still shows its request, a credit is left,
  // and only the window holds a second grant back.
  task automatic test_top_grant_window();
    longint sampled_at, granted_at;
    start();
    credit_hold[0] = 1;
    offer_cells(0, 1, 1);
    wait_offers_taken(0, 0);
    wait_cycles(40);
    dest_egress_cycle[0].delete();
    dest_egress_slice[0].delete();
    log_egress = 1;
    inject_word.push_back(credit_lane(0, 2));
    sampled_at = cycle + link_delay + 1;
    while (dest_egress_cycle[0].size() == 0 && cycle < sampled_at + 40)
      @(posedge clk_core);
    if (dest_egress_cycle[0].size() == 0) begin
      fail("slice 0 not granted destination 0 with two credits");
      return;
    end
    granted_at = dest_egress_cycle[0][0] - GRANT_TO_EGRESS;
    offer_cells(1, 2, 1);
    wait_offers_taken(1, 1);
    if (last_transfer[1] < granted_at)
      fail($sformatf("slice 1 took its cell in cycle %0d, before the grant to slice 0 in cycle %0d", last_transfer[1],
                     granted_at));
    else
      note($sformatf("slice 0 granted destination 0 in cycle %0d with %0d credits sampled in cycle %0d; in cycle %0d its lane update was still to come, one credit was left and slice 1's cell (taken in cycle %0d) was not yet reported",
                     granted_at, 2, sampled_at, granted_at + GRANT_WINDOW, last_transfer[1]));
    wait_dest_empty(0, 100);
    log_egress = 0;
    if (dest_egress_slice[0].size() != 2 || dest_egress_slice[0][1] != 1)
      fail($sformatf("%0d cells of destination 0 sent, expected slice 0's and then slice 1's", dest_egress_slice[0].size()));
    model.apply_all_credits();
    reg_check(slice_address(0, SLICE_ERROR), 32'd0, "slice 0 ERROR after one cell and two credits");
    reg_check(CREDITS, model.credits(0), "CREDITS[0] after both cells");
    drain();
    final_checks();
  endtask

  // Slice 0 holds five cells of destination 1, one short of deep, and the top
  // six credits. Slice 1 takes a cell of destination 1 for the sixth credit
  // once slice 0 is served. Slice 0's grants must stay a window apart, and a
  // sixth grant would find no cell.
  task automatic test_top_deep_threshold();
    longint sampled_at;
    longint grants [$];
    start();
    credit_hold[1] = 1;
    for (int k = 0; k < 5; k++)
      offer_cells(0, 4 + k % 4, 1);
    wait_offers_taken(0, 0);
    wait_cycles(40);
    dest_egress_cycle[1].delete();
    dest_egress_slice[1].delete();
    log_egress = 1;
    inject_word.push_back(credit_lane(1, 6));
    sampled_at = cycle + link_delay + 1;
    wait_dest_empty(1, 200);
    wait_cycles(2 * GRANT_WINDOW + 4);
    foreach (dest_egress_cycle[1][k])
      grants.push_back(dest_egress_cycle[1][k] - GRANT_TO_EGRESS);
    if (grants.size() == 5)
      note($sformatf("slice 0 held five cells of destination 1 and six credits from cycle %0d, granted in cycles %0d to %0d",
                     sampled_at + voq_top_ref::CREDIT_TO_GRANT, grants[0], grants[4]));
    else
      fail($sformatf("%0d grants of slice 0's five cells of destination 1", grants.size()));
    for (int k = 1; k < grants.size(); k++)
      if (grants[k] - grants[k - 1] <= GRANT_WINDOW)
        fail($sformatf("slice 0 granted destination 1 in cycles %0d and %0d with five cells", grants[k - 1], grants[k]));
    reg_check(slice_address(0, SLICE_ERROR), 32'd0, "slice 0 ERROR after five cells and six credits");
    offer_cells(1, 5, 1);
    wait_offers_taken(1, 1);
    wait_dest_empty(1, 100);
    log_egress = 0;
    model.apply_all_credits();
    reg_check(CREDITS + 16'(4 * 1), model.credits(1), "CREDITS[1] after slice 1's cell");
    drain();
    final_checks();
  endtask

  // Slice 4 takes a cell of destination d just before power good falls. The
  // passes move the transfer over every lane latency that the slice may have,
  // so in one of them its lane 0 is the last to pass the clamps, which close
  // in the fifth cycle after the fall. Slice 0 takes a cell of d after the
  // loss, so its credit outlives the cancellation, and two spare credits
  // follow the power-up. A request bit left from the lost cell would draw a
  // grant to slice 4 that finds no cell and sets its ERROR bit 0.
  task automatic test_top_supply_loss_lane_in_flight();
    int d;
    longint fault_at;
    int offset;
    bit covered [int];
    logic [31:0] data;
    cycle_limit = cycle + 14000;
    start();
    for (int pass = 0; pass < 6; pass++) begin
      d = 8 + pass;
      credit_hold[d] = 1;
      fault_at = cycle + 30;
      offer_cells(4, 4 * d + pass % 4, 1, fault_at + pass - 2);
      while (cycle < fault_at)
        @(posedge clk_core);
      supply_fault = 1;
      wait_cycles(ISOLATION_AFTER_LOSS + 6);
      if (single_time[4].size() != 0 || offering[4]) begin
        single_time[4].delete();
        single_flow[4].delete();
        offering[4] = 0;
        note($sformatf("pass %0d: slice 4's cell not taken before isolation", pass));
      end else begin
        offset = int'(last_transfer[4] - loss_start);
        covered[offset] = 1;
        note($sformatf("pass %0d: slice 4 took a cell of destination %0d in cycle %0d, %0d cycles from the power good fall in cycle %0d",
                       pass, d, last_transfer[4], offset, loss_start));
      end
      offer_cells(0, 4 * d + 3, 1);
      wait_offers_taken(0, 0);
      wait_cycles(20);
      reg_write(TOP_ERROR, 32'h1F);
      model.top_error = '0;
      supply_fault = 0;
      wait_cycles(20);
      power_target(1);
      wait_ready(4, 7, 1500);
      do
        reg_read(PWR_STATUS, data);
      while (data[3:0] != ON && cycle < cycle_limit - 100);
      inject_word.push_back(credit_lane(d, 2));
      credit_hold[d] = 0;
      wait_dest_empty(d, 200);
      wait_cycles(credit_delay + link_delay + 20);
      reg_check(slice_address(4, SLICE_ERROR), 32'd0, $sformatf("slice 4 ERROR after power-up, pass %0d", pass));
      model.apply_all_credits();
      reg_check(CREDITS + 16'(4 * d), model.credits(d), $sformatf("CREDITS[%0d] after pass %0d", d, pass));
    end

    // the last lane to pass the clamps is in the cycle before they close
    for (int k = ISOLATION_AFTER_LOSS - 1 - LANE_0_LATEST; k <= ISOLATION_AFTER_LOSS - 1 - LANE_0_EARLIEST; k++)
      if (!covered.exists(k))
        fail($sformatf("no pass with slice 4's transfer %0d cycles from the power good fall", k));
    drain();
    final_checks();
  endtask

  // Power-on over a link whose round trip (1,116 cycles) is longer than the
  // resend period, so marker 0 is resent before its echo arrives and the echo
  // of the resent copy is still owed when the wait ends. Slice 0 then takes 40
  // cells of d, whose credits the scheduler sends after that owed echo.
  task automatic owed_echo_start(int d, output longint resent);
    int markers;
    forward_delay = 700;
    link_delay = 400;
    credit_delay = 4;
    markers = markers_seen;
    start();
    resent = last_marker;
    if (markers_seen - markers != 2)
      fail($sformatf("%0d markers sent before the echo, expected marker 0 and its resent copy", markers_seen - markers));
    for (int k = 0; k < 40; k++)
      offer_cells(0, 4 * d + k % 4, 1);
    wait_offers_taken(0, 0);
    wait_cycles(100);
  endtask

  // the wait ends at the echo of the last marker alone, so the 40 credits sent for the lost cells are discarded
  task automatic check_owed_credits(int d, longint resent);
    longint last;
    while (marker_due || !core_up)
      @(posedge clk_core);
    last = last_marker;
    if (last >= resent + forward_delay + echo_delay + link_delay)
      fail($sformatf("last marker in cycle %0d, after the echo of the resent marker of cycle %0d could arrive", last, resent));
    wait_ready(0, SLICES - 1, 2500);
    note($sformatf("wait for the marker of cycle %0d ended in cycle %0d", last, echo_cycle));
    // every credit word sent before the last marker's echo has arrived
    while (cycle < last + forward_delay + echo_delay + link_delay + 40)
      @(posedge clk_core);
    reg_check(CREDITS + 16'(4 * d), 32'd0,
              $sformatf("CREDITS[%0d] after the echo of the last marker, with 40 credits sent for cells lost in the core reset", d));
    model.apply_all_credits();
    reg_check(CREDITS + 16'(4 * d), model.credits(d), $sformatf("CREDITS[%0d]", d));
    reg_check(SCH_STATUS, 32'd0, "SCH_STATUS after the echo");
  endtask

  // a control reset alone, then a core reset, while the echo of marker 0 is owed
  task automatic test_marker_ctrl_reset();
    int d;
    longint resent;
    d = 2;
    owed_echo_start(d, resent);
    #(0.3);
    rst_ctrl_n = 1'b0;
    wait_cycles(4);
    #(0.3);
    rst_ctrl_n = 1'b1;
    good_count_setting = 256;
    wait_cycles(8);
    assert_core_reset(4);
    check_owed_credits(d, resent);
  endtask

  // four core resets 33 cycles apart while the echo of marker 0 is owed
  task automatic test_marker_core_resets();
    int d;
    longint resent;
    d = 3;
    owed_echo_start(d, resent);
    for (int k = 0; k < 4; k++) begin
      assert_core_reset(4);
      if (k < 3)
        wait_cycles(29);
    end
    check_owed_credits(d, resent);
  endtask

  // A write of 1 to BIST_CTRL of slice 2 while its port offers a cell k cycles
  // after the write's handshake, for k = 2, 3 and so on until the run starts
  // before the cell is taken. The write's cfg_valid reaches the slice at a
  // fixed distance from the handshake, so one k puts the cell in the cycle
  // after it. Every cell taken must leave, and no run may start with it held.
  task automatic test_top_bist_race();
    int s;
    int d;
    int ticket;
    int ignored;
    longint handshake;
    logic [31:0] data;
    s = 2;
    d = 9;
    ignored = 0;
    credit_delay = 4;
    start();
    for (int k = 2; k < 24; k++) begin
      fork
        axi_access(1, 0, slice_address(s, 16'h00C), 32'd1, 4'hF, ticket);
        begin
          do begin
            @(posedge clk_core);
            #(0.3);
          end while (!write_taken);
          handshake = result_taken[axi_done];
          offer_cells(s, 4 * d + k % 4, 1, handshake + k - 1);
        end
      join
      if (result_bresp[ticket] !== OKAY)
        fail($sformatf("BIST_CTRL write of slice %0d: response %b", s, result_bresp[ticket]));
      while (cycle < handshake + k + 4)
        @(posedge clk_core);
      reg_read(slice_address(s, 16'h00C), data);

      if (!offering[s] && last_transfer[s] == handshake + k) begin
        if (data[0]) begin
          fail($sformatf("slice %0d took a cell in cycle %0d, %0d cycles after the BIST_CTRL write's handshake, and started the memory test, which overwrites it",
                         s, handshake + k, k));
          break;
        end
        wait_dest_empty(d, 200);
        ignored++;
      end else if (offering[s] && data[0]) begin
        note($sformatf("memory test started before the cell offered %0d cycles after the handshake", k));
        if (ignored == 0)
          fail("the first offset already missed the start, so the cycle after cfg_valid was not tried");
        single_time[s].delete();
        single_flow[s].delete();
        offering[s] = 0;
        break;
      end else begin
        fail($sformatf("cell offered %0d cycles after the handshake: taken in cycle %0d, BIST_CTRL %h", k,
                       last_transfer[s], data));
        break;
      end
      reg_check(slice_address(s, SLICE_ERROR), 32'd0, $sformatf("slice %0d ERROR after the cell offered %0d cycles after the handshake", s, k));
    end
    reg_check(slice_address(s, SLICE_ERROR), 32'd0, $sformatf("slice %0d ERROR", s));
  endtask

  // A control reset that falls one to three cycles after the handshake of a
  // slice write: the write completes in the slice, with no response. Three
  // increment writes to slice 0, and writes of 1 to BIST_CTRL of the idle
  // slices 1 and 2, which must start their runs.
  task automatic test_ctrl_reset_write();
    int ticket;
    int s;
    int after;
    longint handshake;
    logic [15:0] address;
    logic [31:0] value;
    start();
    for (int k = 0; k < 5; k++) begin
      if (k < 3) begin
        s = 0;
        after = k + 1;
        address = slice_address(0, FLOW_INCREMENT + 16'(4 * (120 + k)));
        value = 32'(40 + k);
      end else begin
        s = k - 2;
        after = k - 2;
        address = slice_address(s, 16'h00C);
        value = 32'd1;
      end
      fork
        axi_access(1, 0, address, value, 4'hF, ticket);
        begin
          do begin
            @(posedge clk_core);
            #(0.3);
          end while (!write_taken);
          handshake = result_taken[axi_done];
          while (cycle < handshake + after) begin
            @(posedge clk_core);
            #(0.3);
          end
          if (cycle != handshake + after)
            fail($sformatf("control reset in cycle %0d, %0d after the handshake, expected %0d", cycle, cycle - handshake, after));
          rst_ctrl_n = 1'b0;
          note($sformatf("rst_ctrl_n fell in cycle %0d, the write to %h taken at the edge that ends cycle %0d", cycle, address, handshake));
          wait_cycles(4);
          #(0.3);
          rst_ctrl_n = 1'b1;
        end
      join
      if (!result_aborted[ticket])
        fail($sformatf("write cut by control reset got a response %b", result_bresp[ticket]));
      good_count_setting = 256;
      wait_cycles(100);
      if (k < 3) begin
        reg_check(address, value, $sformatf("FLOW_INCREMENT[%0d] of slice 0 written before a control reset %0d cycles after the handshake",
                                            120 + k, after));
        model.increment[0][120 + k] = value[5:0];
      end else
        reg_check(address, 32'd1, $sformatf("BIST_CTRL of slice %0d written with 1 before a control reset %0d cycles after the handshake",
                                            s, after));
    end
    reg_check(GOOD_COUNT, 32'd256, "GOOD_COUNT after control reset");
  endtask

  // Five losses of VDD_SW, each with 255 cells of d held in each of slices 4
  // to 7 and no credit, owe 5,100 credits. The scheduler then sends them in
  // ten words.
  task automatic test_top_debt();
    int d;
    d = 20;
    start();
    credit_hold[d] = 1;
    for (int round = 0; round < 5; round++) begin
      for (int s = 4; s < SLICES; s++)
        for (int k = 0; k < 255; k++)
          offer_cells(s, 4 * d + k % 4, 1);
      wait_offers_taken(4, SLICES - 1, 1000);
      wait_cycles(10);
      supply_fault = 1;
      wait_cycles(20);
      reg_write(TOP_ERROR, 32'h1F);
      model.top_error = '0;
      supply_fault = 0;
      wait_cycles(20);
      power_target(1);
      wait_ready(4, SLICES - 1, 1500);
    end
    model.apply_all_credits();
    note($sformatf("destination %0d owes %0d credits, the scheduler holds %0d", d, model.owed[d], due[d]));
    if (model.owed[d] != 5100)
      fail($sformatf("bench: %0d credits owed, expected 5,100", model.owed[d]));

    for (int k = 0; k < 10; k++)
      inject_word.push_back(credit_lane(d, 255) << 32 | credit_lane(d, 255));
    wait_cycles(link_delay + 40);
    reg_check(CREDITS + 16'(4 * d), 32'd0, $sformatf("CREDITS[%0d] after 5,100 credits paid a debt of 5,100", d));
    inject_word.push_back(credit_lane(d, 3));
    wait_cycles(link_delay + 30);
    reg_check(CREDITS + 16'(4 * d), 32'd3, $sformatf("CREDITS[%0d] after 3 more credits", d));
    reg_check(TOP_ERROR, 32'd0, "top ERROR after the debt was paid");
    model.apply_all_credits();
    reg_check(CREDITS + 16'(4 * d), model.credits(d), $sformatf("CREDITS[%0d]", d));
  endtask

  // Twenty-five losses of VDD_SW, each with 255 cells of d held in each of
  // slices 4 to 7 and no credit, owe 25,500 credits, a debt whose counter
  // lies within 8,192 of the bound of 32,768. Each credit word then pays the
  // debt down by 510, and the last 3 credits count.
  task automatic test_top_debt_bound();
    int d;
    d = 21;
    start();
    cycle_limit = cycle + 60000;
    credit_hold[d] = 1;
    for (int round = 0; round < 25; round++) begin
      for (int s = 4; s < SLICES; s++)
        for (int k = 0; k < 255; k++)
          offer_cells(s, 4 * d + k % 4, 1);
      wait_offers_taken(4, SLICES - 1, 1000);
      wait_cycles(10);
      supply_fault = 1;
      wait_cycles(20);
      reg_write(TOP_ERROR, 32'h1F);
      model.top_error = '0;
      supply_fault = 0;
      wait_cycles(20);
      power_target(1);
      wait_ready(4, SLICES - 1, 1500);
    end
    model.apply_all_credits();
    note($sformatf("destination %0d owes %0d credits, the scheduler holds %0d", d, model.owed[d], due[d]));
    if (model.owed[d] != 25500)
      fail($sformatf("bench: %0d credits owed, expected 25,500", model.owed[d]));
    reg_check(TOP_ERROR, 32'd0, "top ERROR with a debt of 25,500, under its bound");

    for (int k = 0; k < 50; k++)
      inject_word.push_back(credit_lane(d, 255) << 32 | credit_lane(d, 255));
    wait_cycles(link_delay + 80);
    reg_check(CREDITS + 16'(4 * d), 32'd0, $sformatf("CREDITS[%0d] after 25,500 credits paid a debt of 25,500", d));
    inject_word.push_back(credit_lane(d, 3));
    wait_cycles(link_delay + 30);
    reg_check(CREDITS + 16'(4 * d), 32'd3, $sformatf("CREDITS[%0d] after 3 more credits", d));
    reg_check(TOP_ERROR, 32'd0, "top ERROR after the debt was paid");
    model.apply_all_credits();
    reg_check(CREDITS + 16'(4 * d), model.credits(d), $sformatf("CREDITS[%0d]", d));
  endtask

  task automatic run_one(string name);
    case (name)
      "workload": test_workload();
      "contention": test_contention();
      "registers": test_registers();
      "reads": test_reads();
      "credit_reset": test_credit_reset();
      "core_reset": test_core_reset();
      "ctrl_reset": test_ctrl_reset();
      "power_down": test_power_down();
      "refused": test_refused();
      "power_up": test_power_up();
      "supply_loss": test_supply_loss();
      "test_mode": test_test_mode();
      "back_to_back": test_back_to_back();
      "in_flight": test_in_flight();
      "all_pairs": test_all_pairs();
      "top_grant_window": test_top_grant_window();
      "top_deep_threshold": test_top_deep_threshold();
      "top_supply_loss_lane_in_flight": test_top_supply_loss_lane_in_flight();
      "marker_ctrl_reset": test_marker_ctrl_reset();
      "marker_core_resets": test_marker_core_resets();
      "top_bist_race": test_top_bist_race();
      "ctrl_reset_write": test_ctrl_reset_write();
      "top_debt": test_top_debt();
      "top_debt_bound": test_top_debt_bound();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // settings of the scheduler, traffic and supply as a test finds them
  task automatic restore_settings();
    credit_delay = 40;
    link_delay = 12;
    credit_return = 1;
    auto_echo = 1;
    echo_delay = 16;
    forward_delay = 0;
    markers_to_ignore = 0;
    inject_word.delete();
    echo_extra = '0;
    rise_cycles = 24;
    fall_cycles = 12;
    supply_fault = 0;
    glitch_after_rise = -1;
    glitch_length = 0;
    rotate_destinations = 0;
    ready_percent = 70;
    log_egress = 0;
    target_on = 1;
    for (int d = 0; d < DESTINATIONS; d++)
      credit_hold[d] = 0;
    for (int s = 0; s < SLICES; s++) begin
      offer_percent[s] = 0;
      offer_count[s] = 0;
      flow_base[s] = 16 * s;
      flow_span[s] = 16;
      single_time[s].delete();
      single_flow[s].delete();
      offering[s] = 0;
    end
    forward_time.delete();
    forward_word.delete();
    echo_time.delete();
    echo_number.delete();
    link_time.delete();
    link_word.delete();
    demand_time.delete();
    demand_dest.delete();
    for (int d = 0; d < DESTINATIONS; d++)
      due[d] = 0;
    model.top_error = '0;
  endtask

  // A run may name several tests, separated by commas. Each starts from its
  // own power-on, since start() resets both domains.
  task run_test();
    string names [$];
    int from = 0;
    for (int k = 0; k <= test_name.len(); k++)
      if (k == test_name.len() || test_name[k] == ",") begin
        names.push_back(test_name.substr(from, k - 1));
        from = k + 1;
      end
    foreach (names[k]) begin
      if (k > 0) begin
        #(0.3);
        restore_settings();
      end
      cycle_limit = cycle + 8000;
      note($sformatf("test %s", names[k]));
      run_one(names[k]);
    end
  endtask

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    run_test();
    wait_cycles(8);
    note("end of test");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  end

endmodule
