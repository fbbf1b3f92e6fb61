module voq_slice_registers #(
  parameter int DESTINATIONS = 64
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // register bus
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [9:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_done,
  output logic [31:0] cfg_rdata,

  // reads through the grant pipeline
  output logic        probe_request,
  output logic [7:0]  probe_flow,
  output logic        probe_kind,
  input  logic        probe_taken,
  input  logic        probe_done,
  input  logic [31:0] probe_data,

  // reads and writes through the enqueue
  output logic        received_request,
  output logic [7:0]  received_flow,
  input  logic        received_taken,
  input  logic        received_done,
  input  logic [15:0] received_count,
  output logic        increment_request,
  output logic [7:0]  increment_flow,
  output logic [5:0]  increment_value,
  input  logic        increment_done,

  // destination state
  output logic [5:0]  register_dest,
  input  logic [15:0] register_time,
  input  logic [8:0]  register_count,

  // status and events
  input  logic        enqueue_busy,
  input  logic        enqueue_full,
  input  logic        grant_busy,
  input  logic        all_free,
  input  logic        space,
  input  logic        arrival,
  input  logic        stored,
  input  logic        sent,
  input  logic        error_empty,
  input  logic        error_flow,
  input  logic        error_not_ready,
  input  logic        error_range,

  // memory test
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic        bist_fail,
  input  logic [4:0]  bist_fail_index,
  output logic        bist_start,

  output logic        ready,
  output logic        init_active,
  output logic [6:0]  init_row,
  output logic        ing_ready,
  output logic        sts_ready,
  output logic        sts_empty,
  output logic        sts_error
);

  localparam int FLOWS = 4 * DESTINATIONS;
  localparam logic [31:0] IDENTITY = 32'h564F5131;
  localparam logic [5:0] BUBBLE_WAIT = 6'd62;

  // initialization after reset and after each memory test
  logic bist_busy_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_active <= 1'b1;
      init_row <= '0;
      ready <= 1'b0;
      bist_busy_last <= 1'b0;
    end else begin
      bist_busy_last <= bist_busy;
      if (init_active) begin
        init_row <= init_row + 7'd1;
        if (init_row == 7'd127) begin
          init_active <= 1'b0;
          ready <= 1'b1;
        end
      end else if (bist_start) begin
        ready <= 1'b0;
      end else if (bist_busy_last && !bist_busy) begin
        init_active <= 1'b1;
        init_row <= '0;
      end
    end
  end

  // request register
  logic        request_valid;
  logic        request_live;
  logic        request_held;
  logic        pending;
  logic        simple_done;
  logic        bist_request;
  logic        memory_done;
  logic        request_write;
  logic [9:0]  request_addr;
  logic [5:0]  request_data;
  logic        request_ready;
  logic        request_clk;

  // the port flops take the bus without logic, and the request is decoded from
  // them in the cycle after cfg_valid
  always_ff @(posedge clk) begin
    request_valid <= cfg_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_live <= 1'b0;
      request_held <= 1'b0;
    end else begin
      request_live <= 1'b1;
      request_held <= pending & ~simple_done & ~memory_done;
    end
  end

  assign pending = (request_valid & request_live) | request_held;

  // the bus is taken in every cycle without a request, which keeps cfg_valid off
  // the clock gate, and is held until the request completes
  voq_clock_gate u_cg_request (
    .clk         (clk),
    .enable      (~pending),
    .test_enable (test_mode),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write <= cfg_write;
    request_addr <= cfg_addr;
    request_data <= cfg_wdata[5:0];
    request_ready <= ready;
  end

  logic flow_in_range;
  logic is_probe;
  logic is_received;
  logic is_increment;
  logic is_memory;

  assign flow_in_range = 9'(request_addr[7:0]) < 9'(FLOWS);
  assign is_probe = ~request_write & (request_addr[9] ^ request_addr[8]) & flow_in_range & request_ready;
  assign is_received = ~request_write & (&request_addr[9:8]) & flow_in_range & request_ready;
  assign is_increment = request_write & (request_addr[9:8] == 2'b01) & flow_in_range & request_ready;
  assign is_memory = is_probe | is_received | is_increment;

  // a read of the grant-side memories takes the read port in the cycle after cfg_valid
  logic probe_wait;

  assign probe_request = (request_valid & request_live & is_probe) | probe_wait;
  assign probe_flow = request_addr[7:0];
  assign probe_kind = request_addr[9];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_wait <= 1'b0;
    end else begin
      probe_wait <= probe_request & ~probe_taken;
    end
  end

  logic received_issued;

  assign received_request = pending & is_received & ~received_issued;
  assign received_flow = request_addr[7:0];
  assign increment_request = pending & is_increment;
  assign increment_flow = request_addr[7:0];
  assign increment_value = (request_data[5:0] == 6'd0) ? 6'd1 : request_data[5:0];

  always_ff @(posedge clk) begin
    if (!rst_n || !pending) begin
      received_issued <= 1'b0;
    end else if (received_taken) begin
      received_issued <= 1'b1;
    end
  end

  // ingress bubble for a request that has waited too long on the enqueue ports
  logic [5:0] wait_count;
  logic       bubble;

  // the bubble falls 64 cycles after cfg_valid, so that a weight write still completes
  // within 70, and is left out for a request served in this cycle or when a port cycle
  // without a cell is already on its way (that cycle serves a read in the next cycle
  // and a weight write within five)
  assign bubble = (wait_count == BUBBLE_WAIT) & arrival
                & ((received_request & ~received_taken)
                   | (increment_request & ~increment_done & enqueue_full));

  always_ff @(posedge clk) begin
    if (!rst_n || !pending) begin
      wait_count <= '0;
    end else if ((received_request || increment_request) && wait_count != 6'd63) begin
      wait_count <= wait_count + 6'd1;
    end
  end

  // register file
  logic [3:0]  error;
  logic [31:0] cells_in;
  logic [31:0] cells_out;
  logic [31:0] read_value;

  assign register_dest = request_addr[5:0];

  always_comb begin
    read_value = '0;
    case (request_addr)
      10'h000: read_value = IDENTITY;
      10'h001: read_value = {16'd0, 8'(DESTINATIONS), 5'd0, sts_error, sts_empty, sts_ready};
      10'h002: read_value = {28'd0, error};
      10'h003: read_value = {31'd0, bist_busy};
      10'h004: read_value = {19'd0, bist_fail_index, 6'd0, bist_fail, bist_done};
      10'h005: read_value = cells_in;
      10'h006: read_value = cells_out;
      default: read_value = '0;
    endcase
    if (request_addr[9:6] == 4'h1 && 7'(request_addr[5:0]) < 7'(DESTINATIONS)) begin
      read_value = {7'd0, register_count, register_time};
    end
    if (request_write) begin
      read_value = '0;
    end
  end

  assign simple_done = pending & ~is_memory;
  assign memory_done = (probe_done & pending) | received_done | increment_done;

  // sts_empty counts transfers up to the cycle before the start is decided,
  // so ing_ready is held low in the deciding cycle itself; the write is seen
  // at the port, since ing_valid is too late for the start's fanout
  assign bist_request = cfg_valid & cfg_write & (cfg_addr == 10'h003) & cfg_wdata[0];

  assign bist_start = simple_done & request_write & (request_addr == 10'h003) & request_data[0]
                    & sts_ready & sts_empty & ~bist_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_done <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_done <= simple_done | memory_done;
      if (simple_done) begin
        cfg_rdata <= read_value;
      end else if (probe_done && pending) begin
        cfg_rdata <= probe_data;
      end else if (received_done) begin
        cfg_rdata <= {16'd0, received_count};
      end else begin
        cfg_rdata <= '0;
      end
    end
  end

  // sticky errors, cleared by writing ones
  logic [3:0] error_set;
  logic [3:0] error_clear;

  assign error_set = {bist_busy_last & ~bist_busy & bist_fail, error_not_ready, error_flow,
                      error_empty | error_range};
  assign error_clear = (simple_done && request_write && request_addr == 10'h002) ? request_data[3:0] : 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error <= '0;
    end else begin
      error <= (error & ~error_clear) | error_set;
    end
  end

  // cell counters
  logic in_clk;
  logic out_clk;

  voq_clock_gate u_cg_in (
    .clk         (clk),
    .enable      (stored | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (in_clk)
  );

  voq_clock_gate u_cg_out (
    .clk         (clk),
    .enable      (sent | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge in_clk) begin
    if (!rst_n) begin
      cells_in <= '0;
    end else begin
      cells_in <= cells_in + 32'd1;
    end
  end

  always_ff @(posedge out_clk) begin
    if (!rst_n) begin
      cells_out <= '0;
    end else begin
      cells_out <= cells_out + 32'd1;
    end
  end

  // status and ingress ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ing_ready <= 1'b0;
      sts_ready <= 1'b0;
      sts_empty <= 1'b0;
      sts_error <= 1'b0;
    end else begin
      ing_ready <= ready & ~bist_start & space & ~bubble & ~bist_request;
      sts_ready <= ready & ~bist_start;
      sts_empty <= all_free & ~arrival & ~enqueue_busy & ~grant_busy;
      sts_error <= |error;
    end
  end

endmodule
