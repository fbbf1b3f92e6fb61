module voq_top_axi (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [15:2] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [15:2] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        register_write,
  output logic [9:0]  register_address,
  output logic [31:0] register_data,
  input  logic [31:0] register_read_data,
  output logic        request,
  output logic        request_write,
  output logic [2:0]  request_slice,
  output logic [9:0]  request_address,
  output logic [31:0] request_data,
  input  logic        core_busy,
  input  logic        core_done,
  input  logic        core_error,
  input  logic [31:0] core_data,
  input  logic        core_up
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  typedef enum logic [2:0] {
    IDLE,
    TAKE_WRITE,
    TAKE_READ,
    LOOKUP,
    DECODE,
    CORE,
    RESPOND
  } state_t;

  state_t      state;
  logic        write;
  logic [15:2] address;
  logic [31:0] data;
  logic        full_strobe;
  logic        slice_window;
  logic        top_window;
  logic        finish;
  logic        finish_error;
  logic [31:0] finish_data;
  logic        deliver;

  assign slice_window = address[15];
  assign top_window = address[15:12] == 4'h0;
  assign register_address = address[11:2];
  assign register_data = data;
  assign register_write = (state == DECODE) & write & top_window & full_strobe;

  assign request_write = write;
  assign request_slice = address[14:12];
  assign request_address = address[11:2];
  assign request_data = data;

  // outcome of the transaction in hand
  always_comb begin
    finish = 1'b0;
    finish_error = 1'b0;
    finish_data = '0;
    if (state == DECODE) begin
      if (!full_strobe) begin
        finish = 1'b1;
        finish_error = 1'b1;
      end else if (!slice_window) begin
        finish = 1'b1;
        finish_data = (top_window && !write) ? register_read_data : 32'd0;
      end else if (!core_up) begin
        finish = 1'b1;
        finish_error = 1'b1;
      end
    end else if (state == CORE) begin
      if (core_done) begin
        finish = 1'b1;
        finish_error = core_error;
        finish_data = (core_error || write) ? 32'd0 : core_data;
      end else if (!core_up) begin
        finish = 1'b1;
        finish_error = 1'b1;
      end
    end
  end

  // A write is taken only with its data, and before a read offered with it.
  // Nothing is taken while the bridge still runs a slice access that a
  // control reset cut off, so the bridge is free at every handshake.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_arready <= 1'b0;
      axi_bvalid <= 1'b0;
      axi_bresp <= OKAY;
      axi_rvalid <= 1'b0;
      axi_rdata <= '0;
      axi_rresp <= OKAY;
    end else begin
      case (state)
        IDLE: begin
          if (!core_busy && axi_awvalid && axi_wvalid) begin
            axi_awready <= 1'b1;
            axi_wready <= 1'b1;
            state <= TAKE_WRITE;
          end else if (!core_busy && axi_arvalid) begin
            axi_arready <= 1'b1;
            state <= TAKE_READ;
          end
        end

        TAKE_WRITE: begin
          axi_awready <= 1'b0;
          axi_wready <= 1'b0;
          state <= DECODE;
        end

        // a read of the top's registers waits a cycle for the credit value,
        // which is registered at the east end
        TAKE_READ: begin
          axi_arready <= 1'b0;
          state <= (axi_araddr[15:12] == 4'h0) ? LOOKUP : DECODE;
        end

        LOOKUP: begin
          state <= DECODE;
        end

        DECODE: begin
          if (!finish) begin
            state <= CORE;
          end
        end

        RESPOND: begin
          if ((axi_bvalid && axi_bready) || (axi_rvalid && axi_rready)) begin
            axi_bvalid <= 1'b0;
            axi_rvalid <= 1'b0;
            axi_rdata <= '0;
            state <= IDLE;
          end
        end

        default: begin
        end
      endcase

      if (finish) begin
        axi_bvalid <= write;
        axi_bresp <= finish_error ? SLVERR : OKAY;
        axi_rvalid <= ~write;
        axi_rdata <= finish_data;
        axi_rresp <= finish_error ? SLVERR : OKAY;
        state <= RESPOND;
      end
    end
  end

  // The fields of the transaction hold at the edge after the handshake, and
  // the request to the bridge rises there, even if the control reset is
  // asserted at that edge. The bridge takes the request at the next clk_core
  // edge, so a slice access that was taken always reaches the slice whole.
  always_ff @(posedge clk) begin
    if (!rst_n && state != DECODE) begin
      write <= 1'b0;
      address <= '0;
      data <= '0;
      full_strobe <= 1'b0;
    end else if (state == TAKE_WRITE) begin
      write <= 1'b1;
      address <= axi_awaddr;
      data <= axi_wdata;
      full_strobe <= axi_wstrb == 4'hF;
    end else if (state == TAKE_READ) begin
      write <= 1'b0;
      address <= axi_araddr;
      data <= '0;
      full_strobe <= 1'b1;
    end
  end

  assign deliver = (state == DECODE) & ~finish;

  always_ff @(posedge clk) begin
    if (deliver) begin
      request <= 1'b1;
    end else if (!rst_n || state != CORE || finish) begin
      request <= 1'b0;
    end
  end

endmodule
