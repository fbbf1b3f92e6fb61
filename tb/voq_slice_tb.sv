module voq_slice_tb;
  import voq_slice_ref_pkg::*;

  localparam int DESTINATIONS = 32;
  localparam int FLOWS = 4 * DESTINATIONS;
  localparam int CFG_LIMIT = 70;
  localparam int INIT_LIMIT = 300;
  localparam int BIST_LIMIT = 65536 + 300;
  localparam int REPORT_LIMIT = 6;
  localparam int FULL_MARK = 185;
  localparam int PORT_WAIT = 64;
  localparam int STATUS_LAG = 8;
  localparam int READ_LAG = 8;
  localparam int FAILURE_LIMIT = 20;

  typedef enum logic [1:0] {
    PHASE_RESET,
    PHASE_INIT,
    PHASE_READY,
    PHASE_BIST
  } phase_t;

  typedef struct {
    longint cycle;
    int dest;
    int flow;
  } served_t;

  typedef struct {
    longint cycle;
    int dest;
    bit any;
    bit deep;
  } lane_update_t;

  // clock
  real period_ns = 1.111;
  logic clk_core = 0;

  initial begin
    real high_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk_core = 1;
      #(high_ns) clk_core = 0;
    end
  end

  // slice
  logic rst_core_n = 0;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [7:0] scan_in = 0;
  logic [7:0] scan_out;
  logic ing_valid = 0;
  logic ing_ready;
  logic [7:0] ing_flow = 0;
  logic [511:0] ing_data = 0;
  logic egr_valid;
  logic [7:0] egr_flow;
  logic [511:0] egr_data;
  logic gnt_valid = 0;
  logic [5:0] gnt_dest = 0;
  logic [1:0] req_valid;
  logic [11:0] req_dest;
  logic [1:0] req_any;
  logic [1:0] req_deep;
  logic cfg_valid = 0;
  logic cfg_write = 0;
  logic [9:0] cfg_addr = 0;
  logic [31:0] cfg_wdata = 0;
  logic cfg_done;
  logic [31:0] cfg_rdata;
  logic sts_ready;
  logic sts_empty;
  logic sts_error;

  voq_slice dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .ing_valid(ing_valid),
    .ing_ready(ing_ready),
    .ing_flow(ing_flow),
    .ing_data(ing_data),
    .egr_valid(egr_valid),
    .egr_flow(egr_flow),
    .egr_data(egr_data),
    .gnt_valid(gnt_valid),
    .gnt_dest(gnt_dest),
    .req_valid(req_valid),
    .req_dest(req_dest),
    .req_any(req_any),
    .req_deep(req_deep),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_done(cfg_done),
    .cfg_rdata(cfg_rdata),
    .sts_ready(sts_ready),
    .sts_empty(sts_empty),
    .sts_error(sts_error)
  );

  voq_slice_model model = new(DESTINATIONS);

  // random numbers, own generator so every simulator repeats a run
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int below(int limit);
    return int'(random32() % unsigned'(limit));
  endfunction

  function automatic logic [511:0] random_data();
    logic [511:0] data;
    for (int w = 0; w < 16; w++)
      data[32 * w +: 32] = random32();
    return data;
  endfunction

  // failures
  longint cycle = 0;
  int failures = 0;

  function automatic void fail(string text);
    failures++;
    $display("BENCH FAIL cycle %0d: %s", cycle, text);
    if (failures >= FAILURE_LIMIT) begin
      $display("BENCH FAIL stopped after %0d failures", failures);
      $finish;
    end
  endfunction

  function automatic void expect_that(bit condition, string text);
    if (!condition)
      fail(text);
  endfunction

  // checker state
  event checked;
  phase_t phase = PHASE_RESET;
  longint phase_since = 0;
  bit reset_previous = 1;
  bit ready_previous = 0;
  bit init_late_reported = 0;
  longint bist_issue = 0;
  longint bist_write = -100;
  longint bist_deadline = 0;
  bit bist_decided = 1;
  int bist_refused = 0;
  bit bist_low_seen = 0;
  int bist_runs = 0;
  int bist_index = -1;
  longint bist_error_cycle = -1;
  longint idle_since = -1;

  bit cfg_busy = 0;
  longint cfg_issue = 0;
  longint cfg_free = -1;
  bit cfg_is_write = 0;
  int cfg_held_address = 0;
  logic [31:0] cfg_held_data = 0;
  phase_t cfg_phase = PHASE_RESET;
  bit cfg_late_reported = 0;
  logic [31:0] cfg_result = 0;
  int cfg_completions = 0;
  longint cfg_done_cycle = 0;

  longint port_issue = -1000;
  longint busy_since = 0;
  longint last_handshake = -100;
  longint port_done = -1000;
  bit port_stall_used = 0;
  int port_stalls = 0;
  longint last_dropped = -100;

  bit seen_any[64];
  bit seen_deep[64];
  lane_update_t lane_history[$];
  bit rule_any[64];
  bit rule_deep[64];
  longint rule_grant[64];
  lane_update_t rule_lanes[$];
  bit grant_outside_rule = 0;
  int grants_checked = 0;
  int reported_total[64];
  int granted_total[64];
  int queued_total[64];
  longint issued_at[64];

  longint transfer_total = 0;
  longint egress_total = 0;
  longint egress_ring[8];
  bit ing_taken = 0;
  longint last_egress_cycle = -1;
  longint last_transfer[256];
  served_t served_log[$];

  bit observed_error[32];
  bit expected_error[32];
  bit error_known[32];
  logic [2:0] observed_status[128];

  int unsigned serial = 0;

  // stimulus state
  int ing_queue[$];
  bit ing_auto = 0;
  int ing_rate = 100;
  int flow_first = 0;
  int flow_last = FLOWS - 1;
  int backlog_cap = 1000;

  bit grant_auto = 0;
  int grant_rate = 100;
  bit grant_random = 0;
  bit grant_to_rule = 0;
  bit grant_mask[64];
  int grant_fifo[$];
  int grant_script[longint];
  int grant_force[longint];
  longint block_until[64];
  bit hold_grants = 0;

  bit reset_hold = 0;
  bit cfg_request = 0;
  bit request_write = 0;
  int request_address = 0;
  logic [31:0] request_data = 0;
  bit request_holds_grant = 0;

  string test_name = "workload";
  bit trace = 0;
  int seed = 1;
  longint max_cycles = 20000;

  initial begin
    for (int d = 0; d < 64; d++) begin
      grant_mask[d] = 1;
      issued_at[d] = -100;
      block_until[d] = -1;
    end
  end

  // grant rule on the top's view
  function automatic bit legal(int d);
    return seen_any[d] && (seen_deep[d] || cycle - issued_at[d] > GRANT_WINDOW);
  endfunction

  function automatic void apply_lanes();
    lane_update_t update;
    while (lane_history.size() > 0 && lane_history[0].cycle <= cycle - LANE_LAG) begin
      update = lane_history.pop_front();
      seen_any[update.dest] = update.any;
      seen_deep[update.dest] = update.deep;
    end
  endfunction

  // the grant rule again, from the lanes and grants at the ports
  function automatic void check_grant_rule();
    lane_update_t update;
    int d;
    while (rule_lanes.size() > 0 && rule_lanes[0].cycle <= cycle - LANE_LAG) begin
      update = rule_lanes.pop_front();
      rule_any[update.dest] = update.any;
      rule_deep[update.dest] = update.deep;
    end
    if (gnt_valid && !grant_outside_rule) begin
      d = gnt_dest;
      grants_checked++;
      if (!rule_any[d])
        fail($sformatf("grant to destination %0d with no request in lane updates up to cycle %0d", d,
                       cycle - LANE_LAG));
      else if (!rule_deep[d] && cycle - rule_grant[d] <= GRANT_WINDOW)
        fail($sformatf("grant to shallow destination %0d %0d cycles after the last", d, cycle - rule_grant[d]));
      rule_grant[d] = cycle;
    end
    for (int lane = 0; lane < 2; lane++)
      if (req_valid[lane])
        rule_lanes.push_back('{cycle: cycle, dest: req_dest[6 * lane +: 6], any: req_any[lane],
                               deep: req_deep[lane]});
  endfunction

  function automatic int available(int d);
    return reported_total[d] - granted_total[d];
  endfunction

  function automatic int backlog(int d);
    return queued_total[d] - granted_total[d];
  endfunction

  function automatic void clear_view();
    for (int d = 0; d < 64; d++) begin
      seen_any[d] = 0;
      seen_deep[d] = 0;
      reported_total[d] = 0;
      granted_total[d] = 0;
      queued_total[d] = 0;
      issued_at[d] = -100;
      block_until[d] = -1;
      rule_any[d] = 0;
      rule_deep[d] = 0;
      rule_grant[d] = -100;
    end
    lane_history.delete();
    rule_lanes.delete();
  endfunction

  function automatic string describe(logic [511:0] data);
    return $sformatf("cell %0d of flow %0d", data[31:0], data[39:32]);
  endfunction

  function automatic string register_name(int address);
    if (address == ADDR_ID) return "ID";
    if (address == ADDR_STATUS) return "STATUS";
    if (address == ADDR_ERROR) return "ERROR";
    if (address == ADDR_BIST_CTRL) return "BIST_CTRL";
    if (address == ADDR_BIST_STATUS) return "BIST_STATUS";
    if (address == ADDR_CELLS_IN) return "CELLS_IN";
    if (address == ADDR_CELLS_OUT) return "CELLS_OUT";
    if (address >= ADDR_DEST_STATE && address < ADDR_DEST_STATE + 64)
      return $sformatf("DEST_STATE[%0d]", address - ADDR_DEST_STATE);
    if (address >= ADDR_FLOW_INCREMENT && address < ADDR_FLOW_GRANT_STATE)
      return $sformatf("FLOW_INCREMENT[%0d]", address - ADDR_FLOW_INCREMENT);
    if (address >= ADDR_FLOW_GRANT_STATE && address < ADDR_FLOW_ENQ_STATE)
      return $sformatf("FLOW_GRANT_STATE[%0d]", address - ADDR_FLOW_GRANT_STATE);
    if (address >= ADDR_FLOW_ENQ_STATE)
      return $sformatf("FLOW_ENQ_STATE[%0d]", address - ADDR_FLOW_ENQ_STATE);
    return "unmapped";
  endfunction

  // outputs in reset
  function automatic void check_reset_outputs();
    if (ing_ready || egr_valid || egr_flow != 0 || egr_data != 0 || req_valid != 0 || req_dest != 0
        || req_any != 0 || req_deep != 0 || cfg_done || cfg_rdata != 0 || sts_ready || sts_empty
        || sts_error)
      fail($sformatf("output not 0 in reset: ing_ready %b egr_valid %b req_valid %b cfg_done %b sts %b%b%b",
                     ing_ready, egr_valid, req_valid, cfg_done, sts_ready, sts_empty, sts_error));
  endfunction

  // egress port
  function automatic void check_egress();
    egress_t expected;
    if (model.egress.size() > 0 && model.egress[0].cycle < cycle) begin
      fail("reference egress queue out of order");
      void'(model.egress.pop_front());
    end
    if (model.egress.size() > 0 && model.egress[0].cycle == cycle) begin
      expected = model.egress.pop_front();
      if (!egr_valid)
        fail($sformatf("no egress, expected flow %0d cell %0d", expected.flow, expected.serial));
      else if (egr_flow !== 8'(expected.flow) || egr_data !== expected.data)
        fail($sformatf("egress flow %0d %s, expected flow %0d cell %0d",
                       egr_flow, describe(egr_data), expected.flow, expected.serial));
      model.egressed(cycle);
      egress_total++;
      last_egress_cycle = cycle;
    end else if (egr_valid) begin
      fail($sformatf("unexpected egress flow %0d %s", egr_flow, describe(egr_data)));
    end else if (egr_flow != 0 || egr_data != 0) begin
      fail("egr_flow or egr_data not 0 while egr_valid is 0");
    end
  endfunction

  // request lanes
  function automatic void check_lane_values(int lane, int d);
    int count;
    count = model.count[d];
    if (req_dest[6 * lane +: 6] != 6'(d))
      fail($sformatf("lane %0d names destination %0d, expected %0d", lane, req_dest[6 * lane +: 6], d));
    else if (req_any[lane] != (count != 0) || req_deep[lane] != (count >= DEEP_COUNT))
      fail($sformatf("lane %0d destination %0d any %b deep %b, count %0d", lane, d, req_any[lane],
                     req_deep[lane], count));
  endfunction

  function automatic void check_lane_idle(int lane);
    if (req_dest[6 * lane +: 6] != 0 || req_any[lane] || req_deep[lane])
      fail($sformatf("lane %0d not 0 while req_valid is 0", lane));
  endfunction

  function automatic void check_lanes();
    int grant_dest;
    int report_dest;
    update_t report;
    grant_dest = -1;
    report_dest = -1;

    if (phase != PHASE_READY) begin
      if (req_valid != 0)
        fail("request update while the slice is not ready");
      check_lane_idle(0);
      check_lane_idle(1);
      return;
    end

    // grant side
    if (model.grant_updates.size() > 0 && model.grant_updates[0].cycle == cycle) begin
      grant_dest = model.grant_updates.pop_front().dest;
      model.count_change(cycle, grant_dest, -1);
    end

    // enqueue side
    if (req_valid[0]) begin
      if (model.unreported.size() == 0) begin
        fail($sformatf("lane 0 reports destination %0d with no cell to report", req_dest[5:0]));
      end else begin
        report = model.unreported.pop_front();
        report_dest = report.dest;
        if (cycle - report.cycle < UPDATE_LATENCY)
          fail($sformatf("cell of cycle %0d reported too early", report.cycle));
        model.count_change(cycle, report.dest, 1);
        reported_total[report.dest]++;
      end
    end else if (model.unreported.size() > 0 && model.unreported[0].cycle + REPORT_LIMIT <= cycle) begin
      report = model.unreported.pop_front();
      fail($sformatf("cell of cycle %0d for destination %0d not reported", report.cycle, report.dest));
      model.count_change(cycle, report.dest, 1);
      reported_total[report.dest]++;
    end

    for (int d = 0; d < 64; d++)
      if (model.count[d] < 0) begin
        fail($sformatf("destination %0d granted more cells than reported", d));
        model.count[d] = 0;
      end

    if (req_valid[0] && report_dest >= 0)
      check_lane_values(0, report_dest);
    else if (!req_valid[0])
      check_lane_idle(0);

    if (grant_dest >= 0) begin
      if (!req_valid[1])
        fail($sformatf("no lane 1 update for the grant to destination %0d", grant_dest));
      else
        check_lane_values(1, grant_dest);
    end else if (req_valid[1]) begin
      fail($sformatf("unexpected lane 1 update for destination %0d", req_dest[11:6]));
    end else begin
      check_lane_idle(1);
    end
  endfunction

  // register reads
  function automatic bit status_seen(logic [2:0] value, longint first, longint last);
    for (longint c = first; c <= last; c++)
      if (c >= 0 && c > cycle - 128 && observed_status[c % 128] == value)
        return 1;
    return 0;
  endfunction

  function automatic void check_read(int address, logic [31:0] value);
    bit good;
    longint first;
    logic [31:0] expected;
    first = cfg_issue - READ_LAG;
    good = 0;
    expected = model.current(address);
    if (!model.mapped(address)) begin
      expected = 0;
      good = value == 0;
    end else if (model.memory_backed(address) && (cfg_phase != PHASE_READY || phase != PHASE_READY)) begin
      expected = 0;
      good = value == 0 || (phase == PHASE_READY && model.held(address, value, first, cycle));
    end else if (address == ADDR_ID) begin
      expected = ID_VALUE;
      good = value == ID_VALUE;
    end else if (address == ADDR_STATUS) begin
      expected = {16'b0, 8'(DESTINATIONS), 5'b0, observed_status[(cycle - 1) % 128]};
      good = value[31:16] == 0 && value[15:8] == 8'(DESTINATIONS) && value[7:3] == 0
             && status_seen(value[2:0], cfg_issue - 2, cycle);
    end else if (address == ADDR_BIST_CTRL) begin
      expected = 0;
      good = value == 0 || (value == 1 && phase == PHASE_BIST);
    end else if (address == ADDR_BIST_STATUS && phase == PHASE_BIST) begin
      good = value == 0 || value == 1;
    end else if (address >= ADDR_DEST_STATE && address < ADDR_FLOW_INCREMENT
                 || address >= ADDR_FLOW_GRANT_STATE && address < ADDR_FLOW_ENQ_STATE) begin
      good = model.held_field(address, value, 32'h0000_FFFF, first, cycle)
             && model.held_field(address, value, 32'hFFFF_0000, first, cycle);
    end else begin
      good = model.held(address, value, first, cycle);
    end
    if (!good)
      fail($sformatf("read of %s returned 0x%08x, expected 0x%08x", register_name(address), value, expected));
  endfunction

  function automatic void apply_write(int address, logic [31:0] data);
    if (address == ADDR_ERROR)
      model.clear_errors(cycle, data[3:0]);
    else if (address >= ADDR_FLOW_INCREMENT && address < ADDR_FLOW_GRANT_STATE && cfg_phase == PHASE_READY)
      model.write_increment(cycle, address - ADDR_FLOW_INCREMENT, data[5:0]);
    if (address == ADDR_BIST_CTRL && phase == PHASE_BIST)
      bist_deadline = cycle + STATUS_LAG;
  endfunction

  function automatic bit waits_for_port(bit write, int address);
    if (write)
      return address >= ADDR_FLOW_INCREMENT && address < ADDR_FLOW_GRANT_STATE;
    return address >= ADDR_FLOW_ENQ_STATE;
  endfunction

  function automatic void check_config();
    if (cfg_done) begin
      if (!cfg_busy) begin
        fail("cfg_done with no request outstanding");
      end else begin
        if (waits_for_port(cfg_is_write, cfg_held_address))
          port_done = cycle;
        if (cfg_is_write) begin
          if (cfg_rdata != 0)
            fail("cfg_rdata not 0 on a write completion");
          apply_write(cfg_held_address, cfg_held_data);
        end else begin
          check_read(cfg_held_address, cfg_rdata);
          if (cfg_held_address >= ADDR_FLOW_INCREMENT && cfg_held_address < ADDR_FLOW_ENQ_STATE
              && cfg_held_address % 'h100 < FLOWS && cfg_phase == PHASE_READY && phase == PHASE_READY
              && (cfg_free < 0 || cycle != cfg_free + GRANT_SIDE_READ)) begin
            if (cfg_free < 0)
              fail($sformatf("grant-side read of %h done %0d cycles after cfg_valid, with a grant in every cycle",
                             cfg_held_address, cycle - cfg_issue));
            else
              fail($sformatf("grant-side read of %h done %0d cycles after cfg_valid, expected %0d", cfg_held_address,
                             cycle - cfg_issue, cfg_free + GRANT_SIDE_READ - cfg_issue));
          end
        end
        cfg_busy = 0;
        cfg_result = cfg_rdata;
        cfg_done_cycle = cycle;
        cfg_completions++;
      end
    end else if (cfg_rdata != 0) begin
      fail("cfg_rdata not 0 while cfg_done is 0");
    end
    if (cfg_busy && cycle - cfg_issue > CFG_LIMIT && !cfg_late_reported) begin
      fail($sformatf("no cfg_done %0d cycles after the request at %0d", CFG_LIMIT, cfg_issue));
      cfg_late_reported = 1;
    end
  endfunction

  // BIST_STATUS after a run
  function automatic logic [31:0] bist_result();
    if (bist_index < 0)
      return 32'h1;
    return {19'b0, 5'(bist_index), 6'b0, 2'b11};
  endfunction

  // ready, empty, error
  function automatic void check_status();
    case (phase)
      PHASE_INIT: begin
        if (sts_ready) begin
          phase = PHASE_READY;
          phase_since = cycle;
        end else if (cycle - phase_since > INIT_LIMIT && !init_late_reported) begin
          fail($sformatf("sts_ready not set %0d cycles after reset", INIT_LIMIT));
          init_late_reported = 1;
        end
      end
      PHASE_READY: begin
        if (!sts_ready) begin
          fail("sts_ready fell");
          phase = PHASE_INIT;
          phase_since = cycle;
        end
      end
      PHASE_BIST: begin
        if (sts_ready) begin
          if (bist_low_seen) begin
            phase = PHASE_READY;
            phase_since = cycle;
            bist_runs++;
            if (bist_index >= 0 && !model.error[ERROR_BIST])
              model.bist_failed(cycle);
            model.bist_finished(cycle, bist_result());
          end else if (cycle > bist_deadline) begin
            fail("memory test accepted but sts_ready stayed set");
            phase = PHASE_READY;
          end
        end else begin
          bist_low_seen = 1;
          // the run sets ERROR bit 3 when it ends, before the initialization that follows
          if (sts_error && model.error == 0 && bist_index >= 0) begin
            model.bist_failed(cycle);
            bist_error_cycle = cycle;
          end
          if (cycle - bist_issue > BIST_LIMIT) begin
            fail("memory test did not finish");
            bist_issue = cycle;
          end
        end
      end
      default: ;
    endcase
  endfunction

  function automatic void check_delayed_error();
    longint late;
    bit error_match;
    bit error_checkable;
    late = cycle - STATUS_LAG;
    if (late < 0)
      return;
    error_match = 0;
    error_checkable = 1;
    for (longint c = late - STATUS_LAG; c <= cycle; c++) begin
      if (c < 0 || !error_known[c % 32])
        error_checkable = 0;
      else if (expected_error[c % 32] == observed_error[late % 32])
        error_match = 1;
    end
    if (error_checkable && !error_match)
      fail($sformatf("sts_error %b at cycle %0d, reference %b", observed_error[late % 32], late,
                     expected_error[late % 32]));
  endfunction

  // empty counts transfers and grants up to the previous cycle and egress up to this one
  function automatic void check_empty();
    longint held;
    if (phase != PHASE_READY || cycle < phase_since + 4)
      return;
    held = transfer_total - egress_total;
    if (sts_empty && held != 0)
      fail($sformatf("sts_empty set with %0d cells held", held));
    if (!sts_empty && transfer_total == egress_ring[(cycle - 2) % 8] && cycle > last_dropped + 8)
      fail("sts_empty not set two cycles after the last egress");
  endfunction

  function automatic void check_ingress_ready();
    longint held;
    if (ing_ready && !sts_ready)
      fail("ing_ready set while sts_ready is 0");
    if (phase == PHASE_READY && sts_ready && ready_previous && !ing_ready) begin
      held = transfer_total - egress_ring[(cycle - 4) % 8];
      // a write of 1 to BIST_CTRL closes ingress in the cycle that decides its start
      if (held < FULL_MARK && cycle != bist_write + 1) begin
        if (!port_stall_used && cycle <= port_issue + PORT_WAIT + 2 && last_handshake == cycle - 1
            && busy_since <= port_issue + 4 && (port_done < port_issue || cycle <= port_done + 1)) begin
          port_stall_used = 1;
          port_stalls++;
        end else begin
          fail($sformatf("ing_ready low with %0d cells held", held));
        end
      end
    end
  endfunction

  function automatic void trace_cycle();
    string line;
    line = "";
    if (!rst_core_n)
      line = {line, " reset"};
    if (ing_valid && ing_ready)
      line = {line, $sformatf(" in %s", describe(ing_data))};
    if (gnt_valid)
      line = {line, $sformatf(" grant %0d", gnt_dest)};
    if (egr_valid)
      line = {line, $sformatf(" out flow %0d %s", egr_flow, describe(egr_data))};
    for (int lane = 0; lane < 2; lane++)
      if (req_valid[lane])
        line = {line, $sformatf(" lane%0d %0d/%b%b", lane, req_dest[6 * lane +: 6], req_any[lane], req_deep[lane])};
    if (cfg_valid)
      line = {line, $sformatf(" cfg %s 0x%03x 0x%08x", cfg_write ? "write" : "read", cfg_addr, cfg_wdata)};
    if (cfg_done)
      line = {line, $sformatf(" done 0x%08x", cfg_rdata)};
    line = {line, $sformatf(" ready %b%b empty %b error %b", sts_ready, ing_ready, sts_empty, sts_error)};
    $display("cycle %0d:%s", cycle, line);
  endfunction

  // every cycle
  function automatic void check_cycle();
    string complaint;
    int served;
    int d;

    if (trace)
      trace_cycle();

    if (cycle > 0 && $isunknown({ing_ready, egr_valid, egr_flow, egr_data, req_valid, req_dest, req_any,
                                 req_deep, cfg_done, cfg_rdata, sts_ready, sts_empty, sts_error}))
      fail($sformatf("unknown output: ing_ready %b egr_valid %b req_valid %b cfg_done %b sts %b%b%b", ing_ready,
                     egr_valid, req_valid, cfg_done, sts_ready, sts_empty, sts_error));
    // outputs are registered, so they reach 0 one cycle after reset is sampled
    if (!reset_previous) begin
      if (cycle > 0)
        check_reset_outputs();
    end else if (rst_core_n) begin
      check_status();
      check_egress();
      check_empty();
      check_lanes();
      check_config();
      check_ingress_ready();
    end
    observed_status[cycle % 128] = {sts_error, sts_empty, sts_ready};
    observed_error[cycle % 32] = sts_error;

    if (!rst_core_n) begin
      model.reset(cycle);
      phase = PHASE_RESET;
      cfg_busy = 0;
      transfer_total = 0;
      egress_total = 0;
      for (int i = 0; i < 8; i++)
        egress_ring[i] = 0;
      clear_view();
      ing_taken = 0;
      idle_since = -1;
    end else begin
      if (phase == PHASE_RESET) begin
        phase = PHASE_INIT;
        phase_since = cycle;
        init_late_reported = 0;
      end

      // lanes seen by the top
      if (phase == PHASE_READY)
        check_grant_rule();
      for (int lane = 0; lane < 2; lane++)
        if (req_valid[lane])
          lane_history.push_back('{cycle: cycle, dest: req_dest[6 * lane +: 6], any: req_any[lane],
                                   deep: req_deep[lane]});

      // grant
      if (gnt_valid) begin
        d = gnt_dest;
        if (phase == PHASE_READY) begin
          served = model.grant(cycle, d, complaint);
          if (complaint != "")
            fail(complaint);
          if (served < 0)
            last_dropped = cycle;
          else
            served_log.push_back('{cycle: cycle, dest: d, flow: served});
        end else begin
          model.early_grant(cycle);
        end
      end

      // a grant-side read waits for the first cycle without a grant
      if (cfg_busy && cfg_free < 0 && !gnt_valid)
        cfg_free = cycle;

      // ingress
      ing_taken = ing_valid && ing_ready;
      if (ing_taken) begin
        if (last_handshake != cycle - 1)
          busy_since = cycle;
        last_handshake = cycle;
        model.arrive(cycle, ing_flow, ing_data, ing_data[31:0]);
        if (ing_flow >= FLOWS)
          last_dropped = cycle;
        if (ing_flow < FLOWS) begin
          transfer_total++;
          queued_total[ing_flow / 4]++;
          last_transfer[ing_flow] = cycle;
        end
      end

      // a cell taken in the cycle after cfg_valid is held when the start is decided
      if (phase == PHASE_BIST && !bist_decided && cycle == bist_issue + 1) begin
        bist_decided = 1;
        if (ing_taken) begin
          phase = PHASE_READY;
          bist_refused++;
        end else begin
          model.bist_started(cycle);
        end
      end

      // register request
      if (cfg_valid) begin
        if (cfg_busy)
          fail("bench issued a second register request");
        cfg_busy = 1;
        cfg_issue = cycle;
        cfg_free = gnt_valid ? -1 : cycle;
        cfg_is_write = cfg_write;
        cfg_held_address = cfg_addr;
        cfg_held_data = cfg_wdata;
        cfg_phase = phase;
        cfg_late_reported = 0;
        if (waits_for_port(cfg_write, cfg_addr)) begin
          port_issue = cycle;
          port_stall_used = 0;
        end
        if (cfg_write && cfg_addr == ADDR_BIST_CTRL && cfg_wdata[0])
          bist_write = cycle;
        if (cfg_write && cfg_addr == ADDR_BIST_CTRL && cfg_wdata[0] && phase == PHASE_READY) begin
          if (ing_taken) begin
            bist_refused++;
          end else if (idle_since >= 0 && cycle - idle_since >= 16) begin
            phase = PHASE_BIST;
            bist_issue = cycle;
            bist_deadline = cycle + CFG_LIMIT + STATUS_LAG;
            bist_low_seen = 0;
            bist_decided = 0;
          end else if (idle_since >= 0) begin
            fail("bench started a memory test too soon after traffic");
          end
        end
      end
    end

    // history for the lagging checks
    egress_ring[cycle % 8] = egress_total;
    expected_error[cycle % 32] = model.error != 0;
    error_known[cycle % 32] = phase != PHASE_RESET;
    if (phase == PHASE_READY && model.idle_state(cycle)) begin
      if (idle_since < 0)
        idle_since = cycle;
    end else begin
      idle_since = -1;
    end
    if (rst_core_n && reset_previous)
      check_delayed_error();

    reset_previous = rst_core_n;
    ready_previous = sts_ready;
    if (cycle >= max_cycles) begin
      fail("watchdog: test did not finish");
      $finish;
    end
  endfunction

  always @(posedge clk_core) begin
    check_cycle();
    cycle++;
    ->checked;
  end

  // drive the inputs for the cycle that has just begun
  function automatic int auto_flow();
    int flow;
    for (int attempt = 0; attempt < 8; attempt++) begin
      flow = flow_first + below(flow_last - flow_first + 1);
      if (backlog(flow / 4) < backlog_cap)
        return flow;
    end
    return flow;
  endfunction

  function automatic void present_cell(int flow);
    logic [511:0] data;
    serial++;
    data = random_data();
    data[31:0] = serial;
    data[39:32] = 8'(flow);
    ing_valid = 1;
    ing_flow = 8'(flow);
    ing_data = data;
  endfunction

  function automatic void issue_grant(int d);
    gnt_valid = 1;
    gnt_dest = 6'(d);
    issued_at[d] = cycle;
    granted_total[d]++;
  endfunction

  // a grant that breaks the top's rule on purpose, left out of the top's view
  function automatic void issue_bad_grant(int d);
    gnt_valid = 1;
    gnt_dest = 6'(d);
    grant_outside_rule = 1;
  endfunction

  function automatic int choose_grant();
    int best;
    int best_available;
    int options[$];
    best = -1;
    best_available = 0;
    for (int d = 0; d < DESTINATIONS; d++) begin
      if (!grant_mask[d] || !legal(d) || (!grant_to_rule && available(d) <= 0) || cycle <= block_until[d])
        continue;
      options.push_back(d);
      if (available(d) > best_available || (available(d) == best_available && below(2) == 0)) begin
        best = d;
        best_available = available(d);
      end
    end
    if (options.size() == 0)
      return -1;
    if (grant_random)
      return options[below(options.size())];
    return best;
  endfunction

  function automatic void drive();
    int flow;
    int d;

    rst_core_n = !reset_hold;

    // ingress
    if (ing_valid && ing_taken)
      ing_valid = 0;
    if (!ing_valid) begin
      if (ing_queue.size() > 0) begin
        present_cell(ing_queue.pop_front());
      end else if (ing_auto && below(100) < ing_rate) begin
        flow = auto_flow();
        if (flow >= 0)
          present_cell(flow);
      end
    end
    if (!ing_valid) begin
      ing_flow = 8'(random32());
      ing_data[63:0] = {random32(), random32()};
    end

    // register bus
    cfg_valid = 0;
    cfg_write = random32() % 2 == 0;
    cfg_addr = 10'(random32());
    cfg_wdata = random32();
    hold_grants = 0;
    if (cfg_request && !cfg_busy && rst_core_n) begin
      cfg_valid = 1;
      cfg_write = request_write;
      cfg_addr = 10'(request_address);
      cfg_wdata = request_data;
      hold_grants = request_holds_grant;
      cfg_request = 0;
    end

    // grant
    gnt_valid = 0;
    gnt_dest = 6'(random32());
    grant_outside_rule = 0;
    apply_lanes();
    if (grant_force.exists(cycle)) begin
      issue_bad_grant(grant_force[cycle]);
      grant_force.delete(cycle);
    end else if (grant_script.exists(cycle)) begin
      d = grant_script[cycle];
      grant_script.delete(cycle);
      if (!legal(d) || hold_grants)
        fail($sformatf("bench scripted an illegal grant to destination %0d", d));
      else
        issue_grant(d);
    end else if (phase == PHASE_READY && rst_core_n && !hold_grants) begin
      if (grant_fifo.size() > 0) begin
        d = grant_fifo[0];
        if (legal(d) && cycle > block_until[d]) begin
          void'(grant_fifo.pop_front());
          issue_grant(d);
        end
      end else if (grant_auto && below(100) < grant_rate) begin
        d = choose_grant();
        if (d >= 0)
          issue_grant(d);
      end
    end
  endfunction

  always @(negedge clk_core) drive();

  // scenario steps
  task automatic cycles(int count);
    repeat (count) @(checked);
  endtask

  task automatic wait_ready();
    int waited;
    waited = 0;
    while (phase != PHASE_READY && waited < 300000) begin
      @(checked);
      waited++;
    end
  endtask

  task automatic power_on(int length);
    reset_hold = 1;
    cycles(length);
    reset_hold = 0;
    cycles(1);
  endtask

  task automatic cfg_access(bit write, int address, logic [31:0] data, output logic [31:0] result,
                            input bit holds_grant = 0);
    int completions;
    while (cfg_request || cfg_busy)
      @(checked);
    completions = cfg_completions;
    request_write = write;
    request_address = address;
    request_data = data;
    request_holds_grant = holds_grant;
    cfg_request = 1;
    @(checked);
    while (cfg_request || cfg_busy)
      @(checked);
    result = cfg_result;
    if (cfg_completions == completions)
      result = 32'hDEAD_BEEF;
  endtask

  task automatic read_register(int address, output logic [31:0] result);
    cfg_access(0, address, 0, result, address >= ADDR_FLOW_INCREMENT && address < ADDR_FLOW_ENQ_STATE);
  endtask

  task automatic write_register(int address, logic [31:0] data);
    logic [31:0] unused;
    cfg_access(1, address, data, unused);
  endtask

  task automatic read_check(int address, logic [31:0] expected);
    logic [31:0] value;
    read_register(address, value);
    expect_that(value == expected, $sformatf("read of %s returned 0x%08x, expected 0x%08x",
                                             register_name(address), value, expected));
  endtask

  task automatic set_increment(int flow, int value);
    int d;
    d = flow / 4;
    block_until[d] = cycle + 1000000;
    write_register(ADDR_FLOW_INCREMENT + flow, value);
    block_until[d] = cycle + 3;
  endtask

  task automatic send(int flow, int count);
    repeat (count)
      ing_queue.push_back(flow);
  endtask

  task automatic wait_sent();
    while (ing_queue.size() > 0 || ing_valid)
      @(checked);
  endtask

  task automatic wait_reported(int d, int count);
    int waited;
    waited = 0;
    while (available(d) < count && waited < 1000) begin
      @(checked);
      waited++;
    end
    expect_that(available(d) >= count, $sformatf("destination %0d never reported %0d cells", d, count));
  endtask

  task automatic grant_now(int d);
    grant_script[cycle] = d;
    @(checked);
  endtask

  task automatic drain();
    int waited;
    bit saved_auto;
    bit saved_mask[64];
    saved_auto = grant_auto;
    saved_mask = grant_mask;
    ing_auto = 0;
    wait_sent();
    grant_auto = 1;
    grant_rate = 100;
    for (int d = 0; d < 64; d++)
      grant_mask[d] = 1;
    waited = 0;
    while (!(model.idle_state(cycle) && grant_fifo.size() == 0) && waited < 20000) begin
      @(checked);
      waited++;
    end
    expect_that(model.idle_state(cycle), "slice did not drain");
    grant_auto = saved_auto;
    grant_mask = saved_mask;
    cycles(24);
  endtask

  task automatic check_idle();
    expect_that(sts_empty == 1, "sts_empty not set after the drain");
    expect_that(model.unreported.size() == 0, "cells left unreported");
    for (int d = 0; d < DESTINATIONS; d++)
      expect_that(model.count[d] == 0, $sformatf("destination %0d count %0d after the drain", d, model.count[d]));
  endtask

  task automatic read_all_destinations();
    logic [31:0] value;
    for (int d = 0; d < DESTINATIONS; d++)
      read_register(ADDR_DEST_STATE + d, value);
  endtask

  function automatic int served_index(int flow, longint after);
    for (int i = 0; i < served_log.size(); i++)
      if (served_log[i].flow == flow && served_log[i].cycle >= after)
        return i;
    return -1;
  endfunction

  // sustained workload and grant latency
  task automatic run_workload();
    longint transfers_start;
    longint egress_start;
    longint grant_cycle;
    int window;
    real ingress_rate;
    real egress_rate;
    logic [31:0] value;

    send(21, 1);
    wait_sent();
    wait_reported(5, 1);
    cycles(10);
    grant_cycle = cycle;
    grant_now(5);
    while (last_egress_cycle < grant_cycle && cycle < grant_cycle + 20)
      @(checked);
    $display("FIGURE grant_latency_cycles %0d", last_egress_cycle - grant_cycle);
    expect_that(last_egress_cycle - grant_cycle <= 8, "grant latency above 8 cycles");
    cycles(10);

    // fill, then one cell in and one out every cycle
    backlog_cap = 6;
    ing_rate = 100;
    ing_auto = 1;
    while (transfer_total < 120)
      @(checked);
    grant_auto = 1;
    grant_rate = 100;
    cycles(600);

    window = 4000;
    transfers_start = transfer_total;
    egress_start = egress_total;
    $display("FIGURE steady_start_ns %0.1f", $realtime);
    cycles(window);
    $display("FIGURE steady_end_ns %0.1f", $realtime);
    ingress_rate = real'(transfer_total - transfers_start) / window;
    egress_rate = real'(egress_total - egress_start) / window;
    $display("FIGURE ingress_cells_per_cycle %0.3f", ingress_rate);
    $display("FIGURE egress_cells_per_cycle %0.3f", egress_rate);
    expect_that(ingress_rate >= 1.0, "ingress below one cell per cycle in the steady window");
    expect_that(egress_rate >= 1.0, "egress below one cell per cycle in the steady window");

    // counters under load
    for (int i = 0; i < 8; i++) begin
      read_register(ADDR_CELLS_IN, value);
      read_register(ADDR_CELLS_OUT, value);
      read_register(ADDR_DEST_STATE + below(DESTINATIONS), value);
      read_register(ADDR_FLOW_ENQ_STATE + below(FLOWS), value);
    end
    drain();
    check_idle();
    read_register(ADDR_CELLS_IN, value);
    read_register(ADDR_CELLS_OUT, value);
    read_all_destinations();

    // idle slice for the idle power figure
    cycles(20);
    $display("FIGURE idle_start_ns %0.1f", $realtime);
    cycles(1000);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
  endtask

  // back-to-back grants to one flow and one destination, activations between them
  task automatic run_back_to_back();
    logic [31:0] value;
    int chosen;
    longint transfers_start;
    longint egress_start;
    int idle_cycles;

    // one flow at one cell per cycle, then granted every cycle
    send(9, 48);
    wait_sent();
    wait_reported(2, 48);
    read_check(ADDR_DEST_STATE + 2, 48 << 16);
    read_check(ADDR_FLOW_ENQ_STATE + 9, 48);
    grant_mask = '{default: 0};
    grant_mask[2] = 1;
    grant_auto = 1;
    drain();

    // four flows of one destination with different increments
    set_increment(12, 3);
    set_increment(13, 7);
    set_increment(14, 16);
    set_increment(15, 40);
    for (int i = 0; i < 12; i++)
      for (int f = 12; f < 16; f++)
        send(f, 1);
    wait_sent();
    wait_reported(3, 48);
    grant_mask = '{default: 0};
    grant_mask[3] = 1;
    drain();

    // flows of destination 4 activated while it is granted every cycle
    set_increment(16, 5);
    set_increment(17, 2);
    set_increment(18, 9);
    set_increment(19, 1);
    send(16, 24);
    wait_sent();
    wait_reported(4, 24);
    grant_mask = '{default: 0};
    grant_mask[4] = 1;
    grant_auto = 1;
    for (int step = 0; step < 600; step++) begin
      if (ing_queue.size() == 0 && !ing_valid) begin
        if (backlog(4) < 12)
          send(16, 1);
        else begin
          chosen = 17 + below(3);
          if (model.state[chosen] == FLOW_IDLE && model.list[chosen].size() == 0)
            send(chosen, 1 + below(2));
          else
            send(16, 1);
        end
      end
      @(checked);
    end
    drain();

    // one flow, one cell in and one out every cycle for 1,000 cycles
    send(20, DEEP_COUNT + LANE_LAG + 4);
    wait_sent();
    wait_reported(5, DEEP_COUNT + LANE_LAG + 4);
    grant_mask = '{default: 0};
    grant_mask[5] = 1;
    for (int step = 0; step < 1100; step++) begin
      if (step == 100) begin
        transfers_start = transfer_total;
        egress_start = egress_total;
        idle_cycles = 0;
      end
      if (ing_queue.size() == 0)
        send(20, 1);
      @(checked);
      if (step >= 100 && last_egress_cycle != cycle - 1)
        idle_cycles++;
    end
    $display("FIGURE back_to_back_ingress_cells_per_cycle %0.3f", real'(transfer_total - transfers_start) / 1000.0);
    $display("FIGURE back_to_back_egress_cells_per_cycle %0.3f", real'(egress_total - egress_start) / 1000.0);
    expect_that(transfer_total - transfers_start == 1000 && egress_total - egress_start == 1000 && idle_cycles == 0,
                $sformatf("one flow took %0d cells and sent %0d in 1000 cycles, %0d cycles without egress",
                          transfer_total - transfers_start, egress_total - egress_start, idle_cycles));
    drain();

    // two destinations alternating, each flow granted back to back
    grant_auto = 0;
    grant_mask = '{default: 0};
    grant_mask[6] = 1;
    grant_mask[7] = 1;
    send(24, 10);
    send(28, 10);
    send(25, 6);
    send(31, 6);
    wait_sent();
    wait_reported(6, 16);
    wait_reported(7, 16);
    grant_auto = 1;
    drain();
    check_idle();
    read_register(ADDR_FLOW_GRANT_STATE + 9, value);
    read_register(ADDR_FLOW_GRANT_STATE + 16, value);
    read_register(ADDR_DEST_STATE + 4, value);
  endtask

  // Queues run dry with grants in flight. The grants follow the rule alone,
  // as the top's do, without the bench's own count of the cells reported.
  task automatic run_in_flight();
    int d;
    int dry;
    int next_served;
    longint previous[64];

    grant_auto = 1;
    grant_rate = 100;
    grant_random = 0;
    grant_to_rule = 1;
    dry = 0;
    for (int k = 0; k < 64; k++)
      previous[k] = -100;
    next_served = served_log.size();
    for (int step = 0; step < 3000; step++) begin
      if (ing_queue.size() == 0 && below(3) == 0) begin
        d = below(6);
        send(4 * d + below(4), 1 + below(DEEP_COUNT + 4));
      end
      @(checked);
      for (; next_served < served_log.size(); next_served++) begin
        d = served_log[next_served].dest;
        if (model.visible_cells(d) == 0 && served_log[next_served].cycle - previous[d] <= LANE_LAG + UPDATE_LATENCY)
          dry++;
        previous[d] = served_log[next_served].cycle;
      end
    end
    grant_to_rule = 0;
    drain();
    check_idle();
    $display("FIGURE queues_emptied_with_grants_in_flight %0d", dry);
    $display("FIGURE grants_checked %0d", grants_checked);
    expect_that(dry >= 50, $sformatf("only %0d queues ran dry with grants in flight", dry));
    expect_that(!model.error[ERROR_EMPTY_GRANT], "a grant within the rule found no cell");
    read_check(ADDR_ERROR, 0);
  endtask

  // a flow's next cell at every offset around the grant of its last cell
  task automatic run_last_cell();
    int d;
    int under_test;
    int other;
    longint grant_cycle;
    logic [31:0] value;

    grant_auto = 0;
    for (int round = 0; round < 2; round++)
      for (int offset = -4; offset <= 4; offset++) begin
        d = 8 + (offset + 4) + 9 * round;
        under_test = 4 * d;
        other = 4 * d + 1;
        set_increment(under_test, 1);
        send(other, 8);
        send(under_test, 1 + round);
        wait_sent();
        wait_reported(d, 9 + round);
        cycles(4);

        // the grant that serves the last cell is the one at grant_cycle
        grant_cycle = cycle + 6;
        for (int k = 0; k < 4; k++)
          grant_script[grant_cycle - round + k] = d;
        while (cycle < grant_cycle + offset)
          @(checked);
        send(under_test, 1);
        while (cycle < grant_cycle + 8)
          @(checked);
        read_register(ADDR_FLOW_GRANT_STATE + under_test, value);
        read_register(ADDR_DEST_STATE + d, value);
        grant_mask = '{default: 0};
        grant_mask[d] = 1;
        drain();
        read_register(ADDR_FLOW_GRANT_STATE + under_test, value);
        read_register(ADDR_FLOW_GRANT_STATE + other, value);
      end

    // the same with traffic on other destinations
    grant_mask = '{default: 1};
    grant_auto = 1;
    grant_random = 1;
    flow_first = 0;
    flow_last = 31;
    ing_rate = 60;
    ing_auto = 1;
    for (int step = 0; step < 1500; step++) begin
      if (below(8) == 0) begin
        d = below(8);
        if (model.visible_cells(d) == 1)
          send(4 * d + below(4), 1);
      end
      @(checked);
    end
    drain();
    check_idle();
  endtask

  // banks filled to the stall and drained unevenly
  task automatic run_banks();
    int stalled;
    logic [31:0] value;

    for (int round = 0; round < 4; round++) begin
      grant_auto = 0;
      flow_first = 0;
      flow_last = FLOWS - 1;
      backlog_cap = 1000;
      ing_rate = 100;
      ing_auto = 1;
      stalled = 0;
      while (stalled < 20) begin
        @(checked);
        stalled = (ing_valid && !ing_ready) ? stalled + 1 : 0;
      end
      expect_that(model.stored <= 256, $sformatf("%0d cells held in 256 slots", model.stored));
      $display("round %0d: stalled with %0d cells held", round, model.stored);
      if (round == 0) begin
        read_all_destinations();
        for (int f = 0; f < FLOWS; f++)
          read_register(ADDR_FLOW_ENQ_STATE + f, value);
      end

      // drain a few destinations only
      grant_mask = '{default: 0};
      for (int d = round; d < DESTINATIONS; d += 3 + round)
        grant_mask[d] = 1;
      grant_auto = 1;
      grant_random = round % 2;
      cycles(200 + 50 * round);

      // full speed near the stall
      grant_mask = '{default: 1};
      cycles(300);
      ing_auto = 0;
      grant_mask = '{default: 0};
      for (int d = 1; d < DESTINATIONS; d += 2)
        grant_mask[d] = 1;
      cycles(150);
      grant_mask = '{default: 1};
    end
    drain();
    check_idle();
    read_register(ADDR_CELLS_IN, value);
    read_register(ADDR_CELLS_OUT, value);
  endtask

  // virtual time passing 65,535 and an idle flow's old finish
  task automatic run_wrap();
    int last_index;
    int first_index;
    int busy;
    int newcomer;
    int extra_flows[4] = '{42, 43, 45, 47};
    longint arrival;
    logic [31:0] value;

    set_increment(44, 3);
    set_increment(46, 3);
    send(40, 12);
    send(44, 12);
    wait_sent();
    wait_reported(10, 12);
    wait_reported(11, 12);
    grant_mask = '{default: 0};
    grant_mask[10] = 1;
    grant_mask[11] = 1;
    grant_auto = 1;
    // the other flows of both destinations are stamped now and then across the whole range of vt
    for (int step = 0; model.sent[40] < 32800 || model.sent[44] < 32800; step++) begin
      if (ing_queue.size() == 0) begin
        if (step % 97 == 0 && model.sent[40] < 32000)
          send(extra_flows[below(4)], 1 + below(3));
        else
          send(backlog(10) <= backlog(11) ? 40 : 44, 1);
      end
      @(checked);
    end
    read_register(ADDR_DEST_STATE + 10, value);
    read_register(ADDR_DEST_STATE + 11, value);
    read_register(ADDR_FLOW_GRANT_STATE + 41, value);
    send(41, 1);
    send(46, 1);
    for (int step = 0; step < 60; step++) begin
      if (ing_queue.size() == 0)
        send(step % 2 == 0 ? 40 : 44, 1);
      @(checked);
    end
    drain();

    // exactly one more cell of the busy flow ahead of the new one
    for (int pair = 0; pair < 2; pair++) begin
      busy = pair == 0 ? 40 : 44;
      newcomer = pair == 0 ? 41 : 46;
      arrival = last_transfer[newcomer];
      first_index = -1;
      for (int i = 0; i < served_log.size(); i++)
        if (served_log[i].dest == busy / 4 && served_log[i].cycle >= arrival + VISIBLE_AFTER) begin
          first_index = i;
          break;
        end
      last_index = served_index(newcomer, arrival);
      expect_that(first_index >= 0 && last_index >= 0, "wrap: flows not served");
      if (first_index >= 0 && last_index >= 0) begin
        expect_that(served_log[first_index].flow == busy, "wrap: new flow served ahead of the busy flow");
        expect_that(last_index > first_index && served_index(busy, served_log[first_index].cycle + 1) > last_index,
                    "wrap: new flow not served after exactly one more cell of the busy flow");
      end
    end
    read_register(ADDR_DEST_STATE + 10, value);
    read_register(ADDR_DEST_STATE + 11, value);
    read_register(ADDR_FLOW_GRANT_STATE + 40, value);
    read_register(ADDR_FLOW_GRANT_STATE + 41, value);
    read_register(ADDR_FLOW_GRANT_STATE + 44, value);
    read_register(ADDR_FLOW_GRANT_STATE + 46, value);
    read_register(ADDR_FLOW_ENQ_STATE + 40, value);
    read_register(ADDR_CELLS_OUT, value);
    for (int i = 0; i < 4; i++)
      read_register(ADDR_FLOW_GRANT_STATE + extra_flows[i], value);
    check_idle();
  endtask

  // registers
  task automatic run_registers();
    logic [31:0] value;
    int flow;
    longint issue;

    // access in the first cycle after reset, then during initialization
    reset_hold = 1;
    cycles(4);
    reset_hold = 0;
    request_write = 0;
    request_address = ADDR_ID;
    request_holds_grant = 0;
    cfg_request = 1;
    grant_force[cycle + 3] = 7;
    cycles(2);
    while (cfg_busy)
      @(checked);
    expect_that(cfg_result == ID_VALUE, "ID read in the first cycle after reset");
    expect_that(phase == PHASE_INIT, "ready too early for the test");
    read_register(ADDR_STATUS, value);
    expect_that(value[0] == 0, "STATUS ready during initialization");
    read_register(ADDR_FLOW_INCREMENT + 5, value);
    read_register(ADDR_FLOW_GRANT_STATE + 5, value);
    read_register(ADDR_FLOW_ENQ_STATE + 5, value);
    read_register(ADDR_DEST_STATE + 5, value);
    read_register(ADDR_CELLS_IN, value);
    wait_ready();
    read_check(ADDR_ERROR, 32'h4);
    write_register(ADDR_ERROR, 32'h0);
    read_check(ADDR_ERROR, 32'h4);
    write_register(ADDR_ERROR, 32'hB);
    read_check(ADDR_ERROR, 32'h4);
    write_register(ADDR_ERROR, 32'h4);
    read_check(ADDR_ERROR, 32'h0);

    // every register after reset
    read_check(ADDR_ID, ID_VALUE);
    read_register(ADDR_STATUS, value);
    read_check(ADDR_BIST_CTRL, 0);
    read_check(ADDR_BIST_STATUS, 0);
    read_check(ADDR_CELLS_IN, 0);
    read_check(ADDR_CELLS_OUT, 0);
    for (int d = 0; d < DESTINATIONS; d++)
      read_check(ADDR_DEST_STATE + d, 0);
    for (int f = 0; f < FLOWS; f++) begin
      read_check(ADDR_FLOW_INCREMENT + f, DEFAULT_INCREMENT);
      read_check(ADDR_FLOW_GRANT_STATE + f, 0);
      read_check(ADDR_FLOW_ENQ_STATE + f, 0);
    end
    read_check('h007, 0);
    read_check('h03F, 0);
    read_check(ADDR_DEST_STATE + DESTINATIONS, 0);
    read_check('h0FF, 0);
    read_check(ADDR_FLOW_INCREMENT + FLOWS, 0);
    read_check(ADDR_FLOW_GRANT_STATE + 255, 0);
    read_check(ADDR_FLOW_ENQ_STATE + 255, 0);
    write_register(ADDR_FLOW_INCREMENT + 255, 5);
    read_check(ADDR_FLOW_INCREMENT + 255, 0);

    // writes to read-only and unmapped words are ignored
    write_register(ADDR_ID, 32'hFFFF_FFFF);
    write_register(ADDR_STATUS, 32'hFFFF_FFFF);
    write_register(ADDR_BIST_STATUS, 32'hFFFF_FFFF);
    write_register(ADDR_CELLS_IN, 32'h1234_5678);
    write_register(ADDR_CELLS_OUT, 32'h1234_5678);
    write_register(ADDR_DEST_STATE + 3, 32'hFFFF_FFFF);
    write_register(ADDR_FLOW_GRANT_STATE + 3, 32'hFFFF_FFFF);
    write_register(ADDR_FLOW_ENQ_STATE + 3, 32'hFFFF_FFFF);
    write_register('h010, 32'hFFFF_FFFF);
    read_check(ADDR_ID, ID_VALUE);
    read_check(ADDR_BIST_STATUS, 0);
    read_check(ADDR_CELLS_IN, 0);
    read_check(ADDR_CELLS_OUT, 0);
    read_check(ADDR_DEST_STATE + 3, 0);
    read_check(ADDR_FLOW_GRANT_STATE + 3, 0);
    read_check(ADDR_FLOW_ENQ_STATE + 3, 0);
    read_check('h010, 0);

    // increments
    write_register(ADDR_FLOW_INCREMENT + 1, 0);
    read_check(ADDR_FLOW_INCREMENT + 1, 1);
    write_register(ADDR_FLOW_INCREMENT + 2, 63);
    read_check(ADDR_FLOW_INCREMENT + 2, 63);
    write_register(ADDR_FLOW_INCREMENT + 3, 32'hFFFF_FFC5);
    read_check(ADDR_FLOW_INCREMENT + 3, 5);
    for (int f = 0; f < FLOWS; f++)
      set_increment(f, below(64));
    for (int f = 0; f < FLOWS; f += 5)
      read_register(ADDR_FLOW_INCREMENT + f, value);

    // traffic with reads between the grants
    flow_first = 0;
    flow_last = FLOWS - 1;
    backlog_cap = 8;
    ing_rate = 80;
    ing_auto = 1;
    grant_auto = 1;
    grant_rate = 90;
    grant_random = 1;
    for (int i = 0; i < 120; i++) begin
      flow = below(FLOWS);
      case (below(6))
        0: read_register(ADDR_FLOW_GRANT_STATE + flow, value);
        1: read_register(ADDR_FLOW_ENQ_STATE + flow, value);
        2: read_register(ADDR_FLOW_INCREMENT + flow, value);
        3: read_register(ADDR_DEST_STATE + flow / 4, value);
        4: set_increment(flow, 1 + below(63));
        default: read_register(ADDR_CELLS_OUT - below(2), value);
      endcase
      cycles(below(8));
    end
    drain();
    for (int f = 0; f < FLOWS; f++) begin
      read_register(ADDR_FLOW_GRANT_STATE + f, value);
      read_register(ADDR_FLOW_ENQ_STATE + f, value);
    end
    read_all_destinations();

    // weight write while every cycle activates a flow
    grant_auto = 0;
    for (int f = 0; f < 100; f++)
      send((7 * f) % FLOWS, 1);
    cycles(5);
    issue = cycle;
    port_stalls = 0;
    write_register(ADDR_FLOW_INCREMENT + 60, 33);
    expect_that(port_stalls == 1, $sformatf("weight write under activations took %0d ingress cycles",
                                              port_stalls));
    $display("weight write under activations completed after %0d cycles", cfg_done_cycle - issue);
    wait_sent();
    read_check(ADDR_FLOW_INCREMENT + 60, 33);

    // enqueue-side read while every cycle takes a cell
    for (int f = 0; f < 100; f++)
      send(100 + f % 8, 1);
    cycles(5);
    issue = cycle;
    port_stalls = 0;
    read_register(ADDR_FLOW_ENQ_STATE + 101, value);
    expect_that(port_stalls == 1, $sformatf("enqueue-side read under ingress took %0d ingress cycles", port_stalls));
    $display("enqueue-side read under ingress completed after %0d cycles", cfg_done_cycle - issue);
    wait_sent();
    grant_auto = 1;
    drain();
    issue = cycle;
    read_register(ADDR_FLOW_ENQ_STATE + 101, value);
    expect_that(cfg_done_cycle - issue < 16, "enqueue-side read waited on a quiet slice");

    // weight write on a quiet slice
    issue = cycle;
    write_register(ADDR_FLOW_INCREMENT + 61, 34);
    expect_that(cfg_done_cycle - issue < 16, "weight write waited on a quiet slice");
    read_check(ADDR_FLOW_INCREMENT + 61, 34);
    check_idle();

    // grant in the cycle before a weight write's cfg_valid
    grant_auto = 0;
    for (int round = 0; round < 2; round++) begin
      int d;
      int written;
      longint grant_cycle;
      logic [15:0] start_time;
      logic [15:0] expected_finish;
      d = 24 + round;
      written = 4 * d + round;
      set_increment(4 * d, 5);
      set_increment(4 * d + 1, 9);
      send(4 * d, 2);
      send(4 * d + 1, 1);
      wait_sent();
      wait_reported(d, 3);
      cycles(4);
      start_time = model.vt[d];
      expected_finish = round == 0 ? start_time + 16'd10 : start_time + 16'd9;

      // the grant stamps both flows and re-inserts flow 4d; round 0 rewrites 4d, round 1 rewrites 4d + 1
      grant_cycle = cycle + 2;
      grant_script[grant_cycle] = d;
      while (cycle <= grant_cycle)
        @(checked);
      block_until[d] = cycle + 1000000;
      request_write = 1;
      request_address = ADDR_FLOW_INCREMENT + written;
      request_data = 40 + round;
      request_holds_grant = 0;
      cfg_request = 1;
      @(checked);
      expect_that(cfg_busy && cfg_issue == grant_cycle + 1, "weight write not sent in the cycle after the grant");
      while (cfg_busy)
        @(checked);
      cycles(READ_LAG);
      block_until[d] = cycle + 3;
      read_register(ADDR_FLOW_GRANT_STATE + written, value);
      expect_that(value[15:0] == expected_finish,
                  $sformatf("finish of flow %0d is %0d after a grant sampled before the weight write, expected %0d",
                            written, value[15:0], expected_finish));

      // the next stamping takes the new weight
      grant_mask = '{default: 0};
      grant_mask[d] = 1;
      drain();
      send(written, 1);
      wait_sent();
      wait_reported(d, 1);
      drain();
      read_register(ADDR_FLOW_GRANT_STATE + written, value);
      read_register(ADDR_DEST_STATE + d, value);
    end
    grant_mask = '{default: 1};
    check_idle();
  endtask

  // core reset in mid-traffic
  task automatic run_reset();
    logic [31:0] value;
    int lengths[3] = '{8, 1, 3};
    longint release_cycle;

    for (int round = 0; round < 3; round++) begin
      flow_first = 0;
      flow_last = FLOWS - 1;
      backlog_cap = 6;
      ing_rate = 90;
      ing_auto = 1;
      grant_auto = 1;
      grant_rate = 90;
      grant_random = round == 1;
      set_increment(below(FLOWS), 1 + below(63));
      cycles(300 + below(200));
      if (round == 2)
        write_register(ADDR_FLOW_INCREMENT + 7, 9);

      // reset with cells and grants in flight
      ing_auto = 0;
      reset_hold = 1;
      cycles(lengths[round]);
      reset_hold = 0;
      ing_queue.delete();
      grant_auto = 0;
      grant_fifo.delete();

      // a register access and a cell in the first cycle after reset
      release_cycle = cycle;
      request_write = 0;
      request_address = round == 1 ? ADDR_STATUS : ADDR_ID;
      request_holds_grant = 0;
      cfg_request = 1;
      if (!ing_valid)
        send(4 * round + 1, 1);
      grant_force[cycle + 2 + round] = 20 + round;
      @(checked);
      expect_that(cfg_busy && cfg_issue == release_cycle, "register access not taken in the first cycle");
      while (cfg_busy)
        @(checked);
      wait_sent();
      expect_that(phase == PHASE_READY, "cell accepted before ready");
      read_check(ADDR_ERROR, 32'h4);
      write_register(ADDR_ERROR, 32'hF);
      read_check(ADDR_ERROR, 32'h0);
      read_check(ADDR_FLOW_INCREMENT + 7, DEFAULT_INCREMENT);
      read_register(ADDR_CELLS_IN, value);
      read_register(ADDR_DEST_STATE + round, value);
      grant_auto = 1;
      drain();
      check_idle();
    end
  endtask

  // memory test
  task automatic run_bist();
    logic [31:0] value;

    flow_first = 0;
    flow_last = FLOWS - 1;
    backlog_cap = 6;
    ing_rate = 80;
    ing_auto = 1;
    grant_auto = 1;
    cycles(300);
    drain();

    // ignored while cells are held
    grant_auto = 0;
    send(17, 3);
    send(100, 2);
    wait_sent();
    cycles(8);
    write_register(ADDR_BIST_CTRL, 1);
    cycles(40);
    expect_that(phase == PHASE_READY, "memory test ran with cells held");
    read_check(ADDR_BIST_STATUS, 0);
    read_check(ADDR_BIST_CTRL, 0);
    drain();

    // start and pass
    set_increment(17, 5);
    cycles(30);
    write_register(ADDR_BIST_CTRL, 1);
    read_register(ADDR_BIST_STATUS, value);
    read_register(ADDR_BIST_CTRL, value);
    cycles(200);
    read_check(ADDR_BIST_CTRL, 1);
    read_check(ADDR_BIST_STATUS, 0);
    grant_force[cycle] = 9;
    cycles(10);
    read_register(ADDR_STATUS, value);
    expect_that(value[0] == 0, "STATUS ready during the memory test");
    wait_ready();
    expect_that(bist_runs == 1, "memory test did not run");
    $display("memory test finished at cycle %0d", cycle);
    read_check(ADDR_BIST_STATUS, 32'h1);
    read_check(ADDR_BIST_CTRL, 0);
    read_check(ADDR_ERROR, 32'h4);
    write_register(ADDR_ERROR, 32'h4);
    read_check(ADDR_FLOW_INCREMENT + 17, DEFAULT_INCREMENT);
    read_check(ADDR_FLOW_GRANT_STATE + 17, 0);
    read_check(ADDR_FLOW_ENQ_STATE + 17, 0);
    read_check(ADDR_CELLS_IN, model.cells_in);
    read_check(ADDR_CELLS_OUT, model.cells_out);
    for (int d = 0; d < DESTINATIONS; d++)
      read_check(ADDR_DEST_STATE + d, 0);

    // traffic again, with writes that leave ingress open
    ing_auto = 1;
    grant_auto = 1;
    cycles(200);
    write_register(ADDR_BIST_CTRL, 0);
    write_register(ADDR_ERROR, 32'h1);
    cycles(200);
    drain();
    check_idle();
    read_check(ADDR_BIST_STATUS, 32'h1);

    // ignored during initialization
    power_on(4);
    write_register(ADDR_BIST_CTRL, 1);
    expect_that(phase == PHASE_INIT, "ready too early for the test");
    wait_ready();
    expect_that(bist_runs == 1, "memory test ran during initialization");
    read_check(ADDR_BIST_STATUS, 0);
    read_check(ADDR_BIST_CTRL, 0);
  endtask

  // memory test with a stuck cell, placed by the macro model's plusargs
  task automatic run_bist_fault();
    logic [31:0] value;
    logic [31:0] expected;

    expect_that(bist_index >= 0, "bist_fault needs +bist_index");
    expected = bist_result();

    // traffic and a weight, kept off destinations 0 to 3 because the faulty row may be one of them
    flow_first = 16;
    flow_last = FLOWS - 1;
    backlog_cap = 6;
    ing_rate = 80;
    ing_auto = 1;
    grant_auto = 1;
    cycles(300);
    drain();
    set_increment(17, 5);
    read_check(ADDR_FLOW_INCREMENT + 17, 5);
    cycles(30);

    // run
    write_register(ADDR_BIST_CTRL, 1);
    expect_that(phase == PHASE_BIST, "memory test not started");
    read_check(ADDR_BIST_STATUS, 0);
    read_check(ADDR_ERROR, 0);
    wait_ready();
    expect_that(bist_runs == 1, "memory test did not run");
    $display("memory test finished at cycle %0d, sts_error rose at cycle %0d", cycle, bist_error_cycle);
    expect_that(bist_error_cycle >= 0, "sts_error did not rise during the failing memory test");
    expect_that(sts_error, "sts_error not set after a failing memory test");

    // result
    read_check(ADDR_BIST_STATUS, expected);
    read_check(ADDR_ERROR, 32'h8);
    read_check(ADDR_STATUS, {16'b0, 8'(DESTINATIONS), 8'b111});
    read_check(ADDR_BIST_CTRL, 0);

    // initialized again
    read_check(ADDR_FLOW_INCREMENT + 17, DEFAULT_INCREMENT);
    read_check(ADDR_FLOW_GRANT_STATE + 17, 0);
    read_check(ADDR_FLOW_ENQ_STATE + 17, 0);
    for (int d = 0; d < DESTINATIONS; d++)
      read_check(ADDR_DEST_STATE + d, 0);
    read_check(ADDR_CELLS_IN, model.cells_in);
    read_check(ADDR_CELLS_OUT, model.cells_out);

    // clear the error
    write_register(ADDR_ERROR, 32'h7);
    read_check(ADDR_ERROR, 32'h8);
    write_register(ADDR_ERROR, 32'h8);
    read_check(ADDR_ERROR, 32'h0);
    cycles(STATUS_LAG + 4);
    expect_that(!sts_error, "sts_error not cleared");

    // traffic again, away from the faulty row
    ing_auto = 1;
    grant_auto = 1;
    cycles(400);
    drain();
    check_idle();
    read_check(ADDR_BIST_STATUS, expected);
    read_check(ADDR_FLOW_INCREMENT + 17, DEFAULT_INCREMENT);
    read_register(ADDR_FLOW_GRANT_STATE + 17, value);
  endtask

  // error cases
  task automatic run_errors();
    logic [31:0] value;

    // grant to an empty destination on an idle slice
    grant_force[cycle + 1] = 12;
    cycles(20);
    expect_that(sts_error, "sts_error not set by a grant to an empty destination");
    read_check(ADDR_ERROR, 32'h1);
    write_register(ADDR_ERROR, 32'h2);
    read_check(ADDR_ERROR, 32'h1);
    write_register(ADDR_ERROR, 32'h1);
    read_check(ADDR_ERROR, 32'h0);
    cycles(STATUS_LAG + 4);
    expect_that(!sts_error, "sts_error not cleared");

    // the same during traffic to other destinations
    flow_first = 0;
    flow_last = 4 * 20 - 1;
    backlog_cap = 6;
    ing_rate = 90;
    ing_auto = 1;
    grant_auto = 1;
    cycles(200);
    grant_force[cycle + 1] = 28;
    grant_force[cycle + 2] = 29;
    grant_force[cycle + 3] = 28;
    cycles(100);
    read_check(ADDR_ERROR, 32'h1);
    write_register(ADDR_ERROR, 32'h1);
    cycles(100);
    drain();
    check_idle();

    // a destination whose cells have all been granted
    grant_auto = 0;
    send(120, 2);
    wait_sent();
    wait_reported(30, 2);
    grant_fifo.push_back(30);
    grant_fifo.push_back(30);
    cycles(30);
    grant_force[cycle + 1] = 30;
    cycles(20);
    read_check(ADDR_ERROR, 32'h1);
    write_register(ADDR_ERROR, 32'h1);
    read_check(ADDR_ERROR, 32'h0);
    read_register(ADDR_DEST_STATE + 30, value);
    read_register(ADDR_FLOW_GRANT_STATE + 120, value);
    check_idle();

    // flows and destinations above the slice's size
    if (FLOWS < 256) begin
      send(FLOWS, 1);
      send(255, 1);
      send(5, 1);
      wait_sent();
      cycles(20);
      read_check(ADDR_ERROR, 32'h2);
      read_check(ADDR_CELLS_IN, model.cells_in);
      read_check(ADDR_FLOW_ENQ_STATE + FLOWS, 0);
      write_register(ADDR_ERROR, 32'h2);
      read_check(ADDR_ERROR, 32'h0);

      // destination 1 holds a cell while grants name DESTINATIONS + 1 and 63
      grant_force[cycle + 1] = DESTINATIONS + 1;
      grant_force[cycle + 2] = 63;
      cycles(20);
      read_check(ADDR_ERROR, 32'h1);
      read_check(ADDR_DEST_STATE + DESTINATIONS, 0);
      read_check(ADDR_DEST_STATE + 1, model.dest_state(1));
      write_register(ADDR_ERROR, 32'h1);
      grant_fifo.push_back(1);
      cycles(20);
      check_idle();
    end
  endtask

  // random mix
  task automatic run_random();
    logic [31:0] value;
    int flow;

    for (int f = 0; f < FLOWS; f += 1 + below(4))
      set_increment(f, below(64));
    for (int phase_step = 0; phase_step < 6; phase_step++) begin
      flow_first = below(FLOWS / 2);
      flow_last = flow_first + below(FLOWS / 2);
      backlog_cap = 2 + below(30);
      ing_rate = 30 + below(71);
      ing_auto = 1;
      grant_auto = 1;
      grant_rate = 40 + below(61);
      grant_random = below(2);
      grant_mask = '{default: 1};
      for (int step = 0; step < 40; step++) begin
        flow = below(FLOWS);
        case (below(8))
          0: read_register(ADDR_FLOW_GRANT_STATE + flow, value);
          1: read_register(ADDR_FLOW_ENQ_STATE + flow, value);
          2: read_register(ADDR_DEST_STATE + flow / 4, value);
          3: set_increment(flow, below(64));
          4: read_register(ADDR_STATUS, value);
          5: send(flow_first, 1 + below(6));
          default: cycles(below(30));
        endcase
      end
    end
    drain();
    check_idle();
    read_register(ADDR_CELLS_IN, value);
    read_register(ADDR_CELLS_OUT, value);
    read_all_destinations();
    for (int f = 0; f < FLOWS; f++) begin
      read_register(ADDR_FLOW_GRANT_STATE + f, value);
      read_register(ADDR_FLOW_ENQ_STATE + f, value);
    end
  endtask

  // A start whose deciding cycle takes a cell. The write of cycle v is decided
  // in v + 1 from sts_empty, which counts transfers up to v only, so a cell
  // offered in v and one offered in v + 1 are both held at the decision. Each
  // must leave: either the start is ignored, or the slice takes no cell once
  // the start is decided.
  task automatic run_bist_race();
    int d;
    int flow;
    longint issue;
    bit taken;
    string outcome;

    grant_auto = 0;
    for (int offset = 0; offset < 2; offset++) begin
      d = 3 + offset;
      flow = 4 * d + 1;
      cycles(30);
      expect_that(model.idle_state(cycle) && sts_empty, "slice not empty before the memory test write");
      request_write = 1;
      request_address = ADDR_BIST_CTRL;
      request_data = 1;
      request_holds_grant = 0;
      cfg_request = 1;
      if (offset == 0)
        send(flow, 1);
      @(checked);
      issue = cfg_issue;
      expect_that(cfg_busy && issue == cycle - 1, "memory test write not sent in the expected cycle");
      if (offset == 1)
        send(flow, 1);
      cycles(2);
      taken = last_handshake == issue + offset;
      outcome = taken ? "taken" : "not taken";
      $display("memory test write in cycle %0d, cell of flow %0d offered in cycle %0d and %s", issue, flow,
               issue + offset, outcome);
      cycles(20);

      if (taken && (phase != PHASE_READY || !sts_ready)) begin
        fail($sformatf("memory test started by the write of cycle %0d with a cell taken in cycle %0d; the cell is lost",
                       issue, issue + offset));
        return;
      end
      if (!taken && phase != PHASE_BIST) begin
        fail($sformatf("cell offered in cycle %0d not taken, and no memory test started", issue + offset));
        return;
      end
      read_check(ADDR_BIST_CTRL, phase == PHASE_BIST);
      if (phase == PHASE_BIST)
        wait_ready();
      else
        read_check(ADDR_BIST_STATUS, 0);

      // the cell leaves, and no grant finds an empty destination
      wait_sent();
      grant_mask = '{default: 0};
      grant_mask[d] = 1;
      drain();
      check_idle();
      expect_that(model.sent[flow] == 1, $sformatf("flow %0d sent %0d cells, expected 1", flow, model.sent[flow]));
      read_check(ADDR_ERROR, 0);
      read_check(ADDR_CELLS_OUT, model.cells_out);
    end
    expect_that(bist_refused == 2 - bist_runs, $sformatf("%0d writes ignored and %0d memory tests run of 2 writes",
                                                         bist_refused, bist_runs));
  endtask

  // A weight write between two grants of one flow while its destination is
  // granted in every cycle. The re-insertion by the second grant, which is
  // sampled after cfg_done, adds the new increment.
  task automatic run_increment_run();
    int d;
    int a;
    int b;
    int first;
    int second;
    int next;
    logic [15:0] served_finish;
    logic [31:0] value;

    d = 9;
    a = 4 * d;
    b = 4 * d + 1;
    set_increment(b, 1);
    read_check(ADDR_FLOW_INCREMENT + a, DEFAULT_INCREMENT);
    send(a, 4);
    send(b, 100);
    wait_sent();
    wait_reported(d, 104);
    cycles(LANE_LAG + 2);
    grant_mask = '{default: 0};
    grant_mask[d] = 1;
    grant_rate = 100;
    grant_auto = 1;

    // first grant of flow a, then the write once its cell has left
    next = served_log.size();
    first = -1;
    while (first < 0 && cycle < max_cycles) begin
      @(checked);
      for (; next < served_log.size(); next++)
        if (served_log[next].flow == a && first < 0)
          first = next;
    end
    served_finish = model.finish[a];
    while (cycle < served_log[first].cycle + GRANT_LATENCY)
      @(checked);
    write_register(ADDR_FLOW_INCREMENT + a, 48);

    // the second grant of flow a ends the run
    second = -1;
    while (second < 0 && cycle < max_cycles) begin
      for (; next < served_log.size(); next++)
        if (served_log[next].flow == a && second < 0)
          second = next;
      if (second < 0)
        @(checked);
    end
    grant_auto = 0;
    $display("flow %0d granted in cycles %0d and %0d, increment written with cfg_done in cycle %0d", a,
             served_log[first].cycle, served_log[second].cycle, cfg_done_cycle);
    expect_that(served_log[second].cycle > cfg_done_cycle, "second grant of the flow before the write completed");
    for (int i = first + 1; i <= second; i++)
      expect_that(served_log[i].cycle == served_log[i - 1].cycle + 1 && served_log[i].dest == d,
                  $sformatf("grants to destination %0d not back to back in cycle %0d", d, served_log[i].cycle));

    cycles(READ_LAG);
    read_register(ADDR_FLOW_GRANT_STATE + a, value);
    expect_that(value[15:0] == served_finish + 16'd48,
                $sformatf("flow %0d re-inserted at finish %0d after the write of increment 48, expected %0d + 48 = %0d",
                          a, value[15:0], served_finish, served_finish + 16'd48));

    // the grants that follow take the flows in the order of the new finish
    grant_auto = 1;
    drain();
    check_idle();
    read_check(ADDR_FLOW_INCREMENT + a, 48);
  endtask

  // Grant-side reads whose cfg_valid meets grants to another destination. The
  // read must wait for the first cycle without a grant and return its own
  // flow, not the member of the granted row.
  task automatic run_grant_side_wait();
    int granted;
    int probed;
    int a;
    int b;
    int address;
    int count;
    longint issue;
    logic [31:0] expected;
    logic [31:0] other;
    logic [31:0] value;

    granted = 5;
    probed = 9;
    a = 4 * granted + 1;
    b = 4 * probed + 1;
    grant_auto = 0;
    set_increment(b, 7);
    send(b, 3);
    wait_sent();
    wait_reported(probed, 3);
    grant_mask = '{default: 0};
    grant_mask[probed] = 1;
    drain();
    grant_mask = '{default: 1};
    expect_that(model.sent[b] == 3, $sformatf("flow %0d sent %0d cells, expected 3", b, model.sent[b]));

    send(a, 8);
    wait_sent();
    wait_reported(granted, 8);
    cycles(LANE_LAG + 2);

    for (int round = 0; round < 2; round++) begin
      count = round == 0 ? 1 : 3;
      address = round == 0 ? ADDR_FLOW_GRANT_STATE + b : ADDR_FLOW_INCREMENT + b;
      expected = model.current(address);
      other = model.current(address - b + a);
      expect_that(expected != other, $sformatf("%s and %s read alike before the test", register_name(address),
                                               register_name(address - b + a)));
      issue = cycle;
      for (int i = 0; i < count; i++)
        grant_script[issue + i] = granted;
      request_write = 0;
      request_address = address;
      request_data = 0;
      request_holds_grant = 0;
      cfg_request = 1;
      @(checked);
      expect_that(cfg_busy && cfg_issue == issue, "grant-side read not sent with the first grant");
      while (cfg_busy && cycle < issue + CFG_LIMIT)
        @(checked);
      value = cfg_result;
      $display("%s read with %0d grants from cfg_valid, done after %0d cycles", register_name(address), count,
               cfg_done_cycle - issue);
      expect_that(cfg_done_cycle == issue + count + GRANT_SIDE_READ,
                  $sformatf("%s read with %0d grants from cfg_valid done after %0d cycles, expected %0d",
                            register_name(address), count, cfg_done_cycle - issue, count + GRANT_SIDE_READ));
      expect_that(value == expected, $sformatf("%s read 0x%08x under grants to destination %0d, expected 0x%08x",
                                               register_name(address), value, granted, expected));
      cycles(8);
    end

    drain();
    check_idle();
    expect_that(model.sent[a] == 8, $sformatf("flow %0d sent %0d cells, expected 8", a, model.sent[a]));
  endtask

  task automatic run_one(string name);
    case (name)
      "workload": run_workload();
      "back_to_back": run_back_to_back();
      "in_flight": run_in_flight();
      // runs are limited to twelve, so the queues that run dry with grants
      // in flight follow the last-cell cases in one run
      "last_cell": begin
        run_last_cell();
        run_in_flight();
      end
      "banks": run_banks();
      "wrap": run_wrap();
      "registers": run_registers();
      "reset": run_reset();
      "bist": run_bist();
      "bist_fault": run_bist_fault();
      "bist_race": run_bist_race();
      "increment_run": run_increment_run();
      "grant_side_wait": run_grant_side_wait();
      "errors": run_errors();
      "random": run_random();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // stimulus settings as a test finds them
  task automatic restore_settings();
    ing_queue.delete();
    ing_valid = 0;
    ing_auto = 0;
    ing_rate = 100;
    flow_first = 0;
    flow_last = FLOWS - 1;
    backlog_cap = 1000;
    grant_auto = 0;
    grant_rate = 100;
    grant_random = 0;
    grant_to_rule = 0;
    grant_mask = '{default: 1};
    grant_fifo.delete();
    grant_script.delete();
    grant_force.delete();
    for (int d = 0; d < 64; d++)
      block_until[d] = -1;
    bist_runs = 0;
    bist_refused = 0;
  endtask

  // A run may name several tests, separated by commas, each from its own reset.
  initial begin
    string names [$];
    int from;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("bist_index=%d", bist_index));
    trace = $test$plusargs("trace");
    random_state ^= 64'(seed) * 64'h2545_F491_4F6C_DD1D;
    from = 0;
    for (int k = 0; k <= test_name.len(); k++)
      if (k == test_name.len() || test_name[k] == ",") begin
        names.push_back(test_name.substr(from, k - 1));
        from = k + 1;
      end

    foreach (names[k]) begin
      if (k > 0)
        restore_settings();
      if (names[k] == "wrap" || names[k] == "bist" || names[k] == "bist_fault" || names[k] == "bist_race")
        max_cycles = cycle + 100000;
      else if (names[k] == "registers")
        max_cycles = cycle + 40000;
      else
        max_cycles = cycle + 20000;
      if (names[k] != "registers") begin
        power_on(10);
        wait_ready();
      end
      $display("test %s from cycle %0d", names[k], cycle);
      run_one(names[k]);
      cycles(30);
      expect_that(model.egress.size() == 0, "egress still expected at the end");
    end

    $display("cycles %0d, cells in %0d, cells out %0d", cycle, model.cells_in, model.cells_out);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures", failures);
    $finish;
  end

endmodule
