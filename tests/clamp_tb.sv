module clamp_tb;

  localparam int SLICES = 8;
  localparam int DESTINATIONS = 32;
  localparam int FLOWS = 4 * DESTINATIONS;
  localparam int ON = 5;

  localparam logic [15:0] TOP_ID = 16'h0000;
  localparam logic [15:0] PWR_CTRL = 16'h0004;
  localparam logic [15:0] PWR_STATUS = 16'h0008;
  localparam logic [15:0] TOP_ERROR = 16'h000C;
  localparam logic [15:0] GOOD_COUNT = 16'h0014;
  localparam logic [15:0] SLICE_STATUS = 16'h0018;

  logic clk_core = 1'b0;

  always #0.5555 clk_core = ~clk_core;

  // ports

  logic         rst_core_n = 1'b0;
  logic         rst_ctrl_n = 1'b0;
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
  logic         axi_rvalid;
  logic         axi_rready = 1'b0;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;

  logic         pwr_sw_en;
  logic         pwr_sw_good = 1'b0;

  initial begin
    for (int s = 0; s < SLICES; s++) begin
      ing_valid[s] = 1'b0;
      ing_flow[s] = '0;
      ing_data[s] = '0;
    end
  end

  voq_top dut (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .rst_ctrl_n   (rst_ctrl_n),
    .test_mode    (1'b0),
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
    .axi_awprot   (3'b000),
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
    .axi_arprot   (3'b000),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .pwr_sw_en    (pwr_sw_en),
    .pwr_sw_good  (pwr_sw_good)
  );

  // clamp outputs, switched resets, force and release, written per netlist
  `include "clamp_probes.svh"

  // failures

  longint cycle = 0;
  longint cycle_limit = 12000;
  int     errors = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  task automatic note(string message);
    $display("cycle %0d: %s", cycle, message);
  endtask

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  // unknowns

  bit     sampling = 1'b0;
  bit     forced = 1'b0;
  longint forced_from = -1;
  longint forced_until = -1;
  bit     unknown_seen [string];
  int     unknown_count [2] = '{0, 0};
  string  first_unknown [2] = '{"", ""};
  longint first_unknown_cycle [2] = '{-1, -1};

  // index 1 holds what was first seen unknown with slices 4 to 7 forced
  task automatic unknown_bit(string name);
    string key;
    key = {forced ? "forced " : "", name};
    if (unknown_seen.exists(key)) begin
      return;
    end
    unknown_seen[key] = 1'b1;
    unknown_count[forced]++;
    if (first_unknown_cycle[forced] < 0) begin
      first_unknown[forced] = name;
      first_unknown_cycle[forced] = cycle;
    end
    if (unknown_count[forced] <= 20) begin
      $display("cycle %0d: %s unknown%s", cycle, name, forced ? " with slices 4 to 7 forced" : "");
    end
  endtask

  task automatic check_port(string name, logic [511:0] value, int width);
    if (!$isunknown(value)) begin
      return;
    end
    for (int b = 0; b < width; b++) begin
      if ($isunknown(value[b])) begin
        unknown_bit(width == 1 ? name : $sformatf("%s[%0d]", name, b));
      end
    end
  endtask

  task automatic check_unknowns();
    for (int s = 0; s < SLICES; s++) begin
      check_port($sformatf("ing%0d_ready", s), 512'(ing_ready[s]), 1);
      check_port($sformatf("egr%0d_valid", s), 512'(egr_valid[s]), 1);
      check_port($sformatf("egr%0d_flow", s), 512'(egr_flow[s]), 8);
      check_port($sformatf("egr%0d_data", s), egr_data[s], 512);
    end
    check_port("sch_tx_valid", 512'(sch_tx_valid), 1);
    check_port("sch_tx_data", 512'(sch_tx_data), 64);
    check_port("axi_awready", 512'(axi_awready), 1);
    check_port("axi_wready", 512'(axi_wready), 1);
    check_port("axi_bvalid", 512'(axi_bvalid), 1);
    check_port("axi_bresp", 512'(axi_bresp), 2);
    check_port("axi_arready", 512'(axi_arready), 1);
    check_port("axi_rvalid", 512'(axi_rvalid), 1);
    check_port("axi_rdata", 512'(axi_rdata), 32);
    check_port("axi_rresp", 512'(axi_rresp), 2);
    check_port("pwr_sw_en", 512'(pwr_sw_en), 1);
    check_port("ctrl_phase", 512'(ctrl_phase), 1);

    // A scan chain ends in a flop that no reset reaches, so scan_out is left
    // out at the top, and past a clamp it counts only while the clamp holds.
    if ($isunknown(forced ? probe : probe & ~SCAN_PROBES)) begin
      for (int i = 0; i < PROBES; i++) begin
        if ($isunknown(probe[i]) && (forced || !SCAN_PROBES[i])) begin
          unknown_bit(PROBE_NAMES[i]);
        end
      end
    end
  endtask

  // cells

  function automatic logic [511:0] cell_data(int slice, int flow, int number);
    logic [511:0] data;
    for (int k = 0; k < 16; k++) begin
      data[32 * k +: 32] = {4'(slice), 4'(k), 8'(flow), 16'(number)} ^ (32'(k) * 32'h9E37_79B9);
    end
    return data;
  endfunction

  int     load [SLICES];
  bit     offering [SLICES];
  int     flow_base [SLICES];
  int     next_number [SLICES][FLOWS];
  int     held [SLICES][FLOWS][$];
  longint taken [SLICES];
  longint sent [SLICES];
  longint sent_forced [SLICES];

  initial begin
    for (int s = 0; s < SLICES; s++) begin
      load[s] = 0;
      offering[s] = 1'b0;
      flow_base[s] = s < 4 ? 0 : FLOWS / 2;
      taken[s] = 0;
      sent[s] = 0;
      sent_forced[s] = 0;
      for (int f = 0; f < FLOWS; f++) begin
        next_number[s][f] = 0;
      end
    end
  end

  function automatic int cells_held(int first, int last);
    int total = 0;
    for (int s = first; s <= last; s++) begin
      for (int f = 0; f < FLOWS; f++) begin
        total += held[s][f].size();
      end
    end
    return total;
  endfunction

  // distant scheduler

  int         credit_delay = 32;
  int         echo_delay = 16;
  longint     credit_time [$];
  int         credit_dest [$];
  int         due [DESTINATIONS];
  int         next_dest = 0;
  longint     echo_at = -1;
  logic [1:0] echo_number = '0;

  initial begin
    for (int d = 0; d < DESTINATIONS; d++) begin
      due[d] = 0;
    end
  end

  // regulator of VDD_SW

  int     rise_cycles = 24;
  int     fall_cycles = 12;
  logic   enable_seen = 1'b0;
  longint enable_change = 0;

  // Outputs are sampled in the middle of the cycle, and inputs change on the
  // rising edge, because the flop models of a netlist switch 20 ps after it.
  logic       phase_seen = 1'b0;
  logic       awready_seen = 1'b0;
  logic       wready_seen = 1'b0;
  logic       bvalid_seen = 1'b0;
  logic [1:0] bresp_seen = '0;
  logic       arready_seen = 1'b0;
  logic       rvalid_seen = 1'b0;
  logic [1:0] rresp_seen = '0;
  logic [31:0] rdata_seen = '0;

  always @(negedge clk_core) begin : monitor
    int flow;
    int number;
    logic [511:0] expected;
    phase_seen = ctrl_phase;
    awready_seen = axi_awready;
    wready_seen = axi_wready;
    bvalid_seen = axi_bvalid;
    bresp_seen = axi_bresp;
    arready_seen = axi_arready;
    rresp_seen = axi_rresp;
    rdata_seen = axi_rdata;
    rvalid_seen = axi_rvalid;

    if (sampling) begin
      check_unknowns();
    end

    // ingress transfers of this cycle
    for (int s = 0; s < SLICES; s++) begin
      if (ing_valid[s] && ing_ready[s] === 1'b1) begin
        flow = ing_flow[s];
        held[s][flow].push_back(next_number[s][flow]);
        next_number[s][flow]++;
        taken[s]++;
        offering[s] = 1'b0;
        if (forced && s >= 4) begin
          fail($sformatf("slice %0d took a cell while off", s));
        end
      end
    end

    // egress against the cells taken, in order per flow
    for (int s = 0; s < SLICES; s++) begin
      if (egr_valid[s] === 1'b1) begin
        sent[s]++;
        if (forced) begin
          sent_forced[s]++;
        end
        if (forced && s >= 4) begin
          fail($sformatf("egress on slice %0d while off", s));
        end else if ($isunknown(egr_flow[s]) || egr_flow[s] >= FLOWS) begin
          fail($sformatf("egress on slice %0d with flow %h", s, egr_flow[s]));
        end else if (held[s][egr_flow[s]].size() == 0) begin
          fail($sformatf("egress on slice %0d of flow %0d, which holds no cell", s, egr_flow[s]));
        end else begin
          flow = egr_flow[s];
          number = held[s][flow].pop_front();
          expected = cell_data(s, flow, number);
          if (egr_data[s] !== expected) begin
            fail($sformatf("slice %0d flow %0d cell %0d: data %h..%h, expected %h..%h", s, flow, number,
                           egr_data[s][511:480], egr_data[s][31:0], expected[511:480], expected[31:0]));
          end
        end
      end else if (egr_valid[s] === 1'b0 && (egr_flow[s] !== '0 || egr_data[s] !== '0)) begin
        fail($sformatf("egress %0d idle with flow %h data %h..%h", s, egr_flow[s], egr_data[s][511:480],
                       egr_data[s][31:0]));
      end
      if (forced && s >= 4 && ing_ready[s] === 1'b1) begin
        fail($sformatf("ing%0d_ready is 1 while slice %0d is off", s, s));
      end
    end

    // arrivals and reset markers for the scheduler
    if (sch_tx_valid === 1'b1) begin
      if (sch_tx_data[63:56] == 8'h7F) begin
        echo_at = cycle + echo_delay;
        echo_number = sch_tx_data[1:0];
        note($sformatf("reset marker %0d", sch_tx_data[1:0]));
      end else begin
        for (int s = 0; s < SLICES; s++) begin
          if (sch_tx_data[8 * s + 7]) begin
            credit_time.push_back(cycle + credit_delay);
            credit_dest.push_back(sch_tx_data[8 * s +: 6]);
          end
        end
      end
    end

    if (pwr_sw_en !== enable_seen) begin
      enable_seen = pwr_sw_en;
      enable_change = cycle;
      note($sformatf("pwr_sw_en %b", pwr_sw_en));
    end
  end

  always @(posedge clk_core) begin : driver
    logic [63:0] word;
    int lanes;
    int flow;
    int first;
    int d;

    // offers
    for (int s = 0; s < SLICES; s++) begin
      if (!offering[s] && load[s] > 0 && $urandom_range(99) < load[s]) begin
        flow = flow_base[s] + $urandom_range(FLOWS / 2 - 1);
        offering[s] = 1'b1;
        ing_flow[s] <= 8'(flow);
        ing_data[s] <= cell_data(s, flow, next_number[s][flow]);
      end
      ing_valid[s] <= offering[s];
    end

    // credits, two lanes a word
    while (credit_time.size() != 0 && credit_time[0] <= cycle) begin
      due[credit_dest.pop_front()]++;
      void'(credit_time.pop_front());
    end
    word = '0;
    if (echo_at >= 0 && cycle >= echo_at) begin
      word[31:0] = {2'b11, 28'd0, echo_number};
      echo_at = -1;
    end else begin
      lanes = 0;
      first = next_dest;
      for (int k = 0; k < DESTINATIONS && lanes < 2; k++) begin
        d = (first + k) % DESTINATIONS;
        if (due[d] != 0) begin
          word[32 * lanes +: 32] = {2'b10, 8'd0, 6'(d), 8'd0, 8'(due[d] > 255 ? 255 : due[d])};
          due[d] -= due[d] > 255 ? 255 : due[d];
          lanes++;
          next_dest = (d + 1) % DESTINATIONS;
        end
      end
    end
    sch_rx_valid <= word != '0;
    sch_rx_data <= word;

    // power good moves in the middle of a cycle, as an asynchronous input does
    if (enable_seen === 1'b1 && !pwr_sw_good && cycle - enable_change >= rise_cycles) begin
      pwr_sw_good <= #0.37 1'b1;
    end else if (enable_seen !== 1'b1 && pwr_sw_good && cycle - enable_change >= fall_cycles) begin
      pwr_sw_good <= #0.37 1'b0;
    end
  end

  // the supply is back when power good rises, before the sequencer lets the reset go
  always @(posedge pwr_sw_good) begin
    note("power good rose");
    if (forced) begin
      if (forced_known() != 0) begin
        fail($sformatf("%0d forced output ports of slices 4 to 7 not unknown before the release", forced_known()));
      end
      if (switched_reset_n != '0) begin
        fail("reset of slices 4 to 7 released before power good rose");
      end
      release_switched();
      forced = 1'b0;
      forced_until = cycle;
      note("switched outputs released");
    end
  end

  always @(negedge pwr_sw_good) begin
    note("power good fell");
  end

  // AXI4-Lite master on the edges of clk_ctrl

  task automatic ctrl_edge();
    do begin
      @(posedge clk_core);
    end while (phase_seen !== 1'b1);
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    int edges;
    ctrl_edge();
    axi_awaddr <= address;
    axi_wdata <= data;
    axi_wstrb <= 4'hF;
    axi_awvalid <= 1'b1;
    axi_wvalid <= 1'b1;
    edges = 0;
    do begin
      ctrl_edge();
      edges++;
    end while (!(awready_seen === 1'b1 && wready_seen === 1'b1) && edges < 64);
    axi_awvalid <= 1'b0;
    axi_wvalid <= 1'b0;
    if (edges >= 64) begin
      fail($sformatf("write of %h not taken", address));
      return;
    end
    axi_bready <= 1'b1;
    edges = 0;
    do begin
      ctrl_edge();
      edges++;
    end while (bvalid_seen !== 1'b1 && edges < 64);
    axi_bready <= 1'b0;
    if (bvalid_seen !== 1'b1) begin
      fail($sformatf("no response to the write of %h", address));
    end else if (bresp_seen !== 2'b00) begin
      fail($sformatf("write of %h to %h: response %b", data, address, bresp_seen));
    end
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    int edges;
    data = 'x;
    ctrl_edge();
    axi_araddr <= address;
    axi_arvalid <= 1'b1;
    edges = 0;
    do begin
      ctrl_edge();
      edges++;
    end while (arready_seen !== 1'b1 && edges < 64);
    axi_arvalid <= 1'b0;
    if (edges >= 64) begin
      fail($sformatf("read of %h not taken", address));
      return;
    end
    axi_rready <= 1'b1;
    edges = 0;
    do begin
      ctrl_edge();
      edges++;
    end while (rvalid_seen !== 1'b1 && edges < 64);
    axi_rready <= 1'b0;
    if (rvalid_seen !== 1'b1) begin
      fail($sformatf("no response to the read of %h", address));
    end else if (rresp_seen !== 2'b00) begin
      fail($sformatf("read of %h: response %b", address, rresp_seen));
    end else begin
      data = rdata_seen;
    end
  endtask

  task automatic reg_check(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask,
                           input string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s (%h) read %h, expected %h", what, address, data & mask, expected & mask));
    end
  endtask

  // test steps

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_all_on(int limit);
    logic [31:0] state;
    logic [31:0] ready;
    longint start = cycle;
    do begin
      reg_read(PWR_STATUS, state);
      reg_read(SLICE_STATUS, ready);
    end while (!(state[3:0] == ON && ready[7:0] == 8'hFF) && cycle - start < limit);
    if (state[3:0] != ON || ready[7:0] != 8'hFF) begin
      fail($sformatf("slices not all on %0d cycles after the request: PWR_STATUS %h, SLICE_STATUS %h",
                     limit, state, ready));
    end
  endtask

  task automatic set_load(int percent, int first, int last);
    for (int s = first; s <= last; s++) begin
      load[s] = percent;
    end
  endtask

  task automatic drain(int limit);
    longint start = cycle;
    set_load(0, 0, SLICES - 1);
    while ((cells_held(0, SLICES - 1) != 0 || offering.or() != 0) && cycle - start < limit) begin
      @(posedge clk_core);
    end
  endtask

  longint sent_before [SLICES];

  task automatic mark_sent();
    for (int s = 0; s < SLICES; s++) begin
      sent_before[s] = sent[s];
    end
  endtask

  // A slice passes traffic when it sends at least a quarter of the window's
  // cycles, half of what the default load of 50% offers.
  task automatic check_sent(int first, int last, longint window, string when);
    for (int s = first; s <= last; s++) begin
      if (sent[s] - sent_before[s] < window / 4) begin
        fail($sformatf("slice %0d sent %0d cells in %0d cycles %s", s, sent[s] - sent_before[s], window, when));
      end
    end
  endtask

  int traffic_cycles;
  int off_cycles;
  int percent;

  initial begin : run
    longint window_start;
    longint off_start;

    if (!$value$plusargs("traffic_cycles=%d", traffic_cycles)) traffic_cycles = 600;
    if (!$value$plusargs("off_cycles=%d", off_cycles)) off_cycles = 600;
    if (!$value$plusargs("load=%d", percent)) percent = 50;
    cycle_limit = 6000 + 2 * traffic_cycles + off_cycles;
    note($sformatf("%0d probes past the clamps of %0d switched slices", PROBES, SWITCHED));

    // power-on, configured as the top testbench does
    wait_cycles(6);
    #0.3;
    rst_ctrl_n = 1'b1;
    wait_cycles(10);
    #0.3;
    rst_core_n = 1'b1;
    wait_cycles(4);
    sampling = 1'b1;
    note("resets released, sampling every cycle");
    reg_write(GOOD_COUNT, 32'd32);
    reg_check(TOP_ID, 32'h564F5154, '1, "top ID");
    wait_all_on(3000);
    note("all eight slices on");

    // traffic through all eight slices
    set_load(percent, 0, SLICES - 1);
    mark_sent();
    window_start = cycle;
    wait_cycles(traffic_cycles);
    check_sent(0, SLICES - 1, cycle - window_start, "before the power-down");

    // power-down, forced once the reset of slices 4 to 7 is asserted
    set_load(0, 4, SLICES - 1);
    reg_write(PWR_CTRL, 32'd1);
    off_start = cycle;
    while (switched_reset_n != '0 && cycle - off_start < 8000) begin
      @(negedge clk_core);
    end
    if (switched_reset_n != '0) begin
      fail($sformatf("slices 4 to 7 still out of reset %0d cycles after the power-down request", cycle - off_start));
    end else begin
      if (pwr_sw_en !== 1'b1) begin
        fail("pwr_sw_en fell before the reset of slices 4 to 7");
      end
      if (cells_held(4, SLICES - 1) != 0) begin
        fail($sformatf("slices 4 to 7 went off with %0d cells held", cells_held(4, SLICES - 1)));
      end
      force_switched();
      forced = 1'b1;
      forced_from = cycle;
      #0.01;
      if (forced_known() != 0) begin
        fail($sformatf("%0d output ports of slices 4 to 7 not unknown under the force", forced_known()));
      end
      note("slices 4 to 7 in reset, their outputs forced unknown");
    end

    // slices 0 to 3 go on while 4 to 7 are off
    while (pwr_sw_good !== 1'b0 && cycle - forced_from < 200) begin
      @(posedge clk_core);
    end
    wait_cycles(off_cycles);
    reg_check(PWR_STATUS, 32'h0000_0010, 32'h0000_007F, "PWR_STATUS while off");

    // power-up
    reg_write(PWR_CTRL, 32'd0);
    while (forced && cycle - forced_from < off_cycles + 2000) begin
      @(posedge clk_core);
    end
    if (forced) begin
      fail("power good did not rise after the power-up request");
      release_switched();
      forced = 1'b0;
      forced_until = cycle;
    end
    for (int s = 0; s < 4; s++) begin
      if (sent_forced[s] < (forced_until - forced_from) / 4) begin
        fail($sformatf("slice %0d sent %0d cells in the %0d cycles while 4 to 7 were forced", s, sent_forced[s],
                       forced_until - forced_from));
      end
    end
    wait_all_on(2000);
    note("slices 4 to 7 on again");

    // traffic through slices 4 to 7 again
    set_load(percent, 4, SLICES - 1);
    mark_sent();
    window_start = cycle;
    wait_cycles(traffic_cycles);
    check_sent(0, SLICES - 1, cycle - window_start, "after the power-up");

    drain(3000);
    if (cells_held(0, SLICES - 1) != 0) begin
      fail($sformatf("%0d cells taken and never sent", cells_held(0, SLICES - 1)));
    end
    reg_check(TOP_ERROR, 32'd0, '1, "top ERROR");
    reg_check(PWR_STATUS, 32'h0000_0065, 32'h0000_007F, "PWR_STATUS at the end");
    wait_cycles(8);
    sampling = 1'b0;
    finish_test();
  end

  task automatic finish_test();
    string taken_list;
    string sent_list;
    string forced_list;
    taken_list = "";
    sent_list = "";
    forced_list = "";
    for (int s = 0; s < SLICES; s++) begin
      taken_list = {taken_list, $sformatf(" %0d", taken[s])};
      sent_list = {sent_list, $sformatf(" %0d", sent[s])};
      if (s < 4) begin
        forced_list = {forced_list, $sformatf(" %0d", sent_forced[s])};
      end
    end
    $display("cells taken per slice:%s", taken_list);
    $display("cells sent per slice:%s", sent_list);
    $display("cells sent by slices 0 to 3 while forced (cycles %0d to %0d):%s", forced_from, forced_until, forced_list);
    $display("probes past the clamps %0d, top outputs sampled in every cycle", PROBES);
    if (forced_from < 0) begin
      $display("CLAMP FAIL: slices 4 to 7 were never forced");
      $error("never forced");
    end else if (unknown_count[1] != 0) begin
      $display("CLAMP FAIL: unknown with slices 4 to 7 forced, first %s in cycle %0d (forced from cycle %0d), nets %0d, unknown at other times %0d",
               first_unknown[1], first_unknown_cycle[1], forced_from, unknown_count[1], unknown_count[0]);
      $error("unknown past a clamp");
    end else if (unknown_count[0] != 0) begin
      $display("CLAMP FAIL: unknown with no force, first %s in cycle %0d, nets %0d", first_unknown[0],
               first_unknown_cycle[0], unknown_count[0]);
      $error("unknown outputs");
    end else if (errors != 0) begin
      $display("CLAMP FAIL: %0d errors", errors);
      $error("check errors");
    end else begin
      $display("CLAMP PASS: no unknown in %0d cycles, %0d of them with slices 4 to 7 forced unknown", cycle,
               forced_until - forced_from);
    end
    $finish;
  endtask

  initial begin
    wait (cycle > cycle_limit);
    $display("CLAMP FAIL: watchdog at cycle %0d", cycle);
    $error("watchdog");
    $finish;
  end

endmodule
