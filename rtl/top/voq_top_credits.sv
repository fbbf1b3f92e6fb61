module voq_top_credits #(
  parameter int DESTINATIONS = 64
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,
  input  logic [1:0]              credit_valid,
  input  logic [1:0][5:0]         credit_dest,
  input  logic [1:0][8:0]         credit_amount,
  input  logic [DESTINATIONS-1:0] granted,
  input  logic [7:4]              gnt_valid,
  input  logic [7:4][5:0]         gnt_dest,
  input  logic [7:4]              arrival_valid,
  input  logic [7:4][5:0]         arrival_dest,
  input  logic                    cancel,
  output logic [DESTINATIONS-1:0] credit_one,
  output logic [DESTINATIONS-1:0] credit_two,
  output logic                    overflow,
  output logic                    shortfall,
  input  logic                    ctrl_phase,
  input  logic                    phase_late,
  input  logic [5:0]              read_index,
  output logic [11:0]             read_value
);

  localparam int GROUPS = (DESTINATIONS + 7) / 8;

  // held credits, negative while a cancellation is still owed
  logic [DESTINATIONS-1:0][15:0] credits;
  logic [DESTINATIONS-1:0][10:0] owed;
  logic [DESTINATIONS-1:0]       cancel_pending;
  logic                          cancel_copy;

  logic [1:0][12:0]              lane_less_one;
  logic [DESTINATIONS-1:0]       hit0;
  logic [DESTINATIONS-1:0]       hit1;
  logic [DESTINATIONS-1:0]       cancel_now;
  logic [DESTINATIONS-1:0]       credit_write;
  logic [DESTINATIONS-1:0]       owed_write;
  logic [DESTINATIONS-1:0]       too_high;
  logic [DESTINATIONS-1:0]       too_low;
  logic [DESTINATIONS-1:0]       negative;
  logic [DESTINATIONS-1:0][15:0] credits_next;
  logic [DESTINATIONS-1:0][10:0] owed_next;
  logic [8*GROUPS-1:0]           overflow_bits;
  logic [8*GROUPS-1:0]           shortfall_bits;
  logic [GROUPS-1:0]             overflow_group;
  logic [GROUPS-1:0]             shortfall_group;
  logic [7:4]                    arrival_held;
  logic [7:4][5:0]               arrival_dest_held;
  logic [DESTINATIONS-1:0][2:0]  arrival_count;
  logic [DESTINATIONS-1:0]       served;
  logic [DESTINATIONS-1:0][10:0] cancel_amount;
  logic [7:4][63:0]              arrival_onehot;
  logic [7:4][63:0]              grant_onehot;

  assign lane_less_one[0] = 13'(credit_amount[0]) - 13'd1;
  assign lane_less_one[1] = 13'(credit_amount[1]) - 13'd1;

  // Credits: the operand is one less than the amount added, so the grant of
  // the destination enters as an inverted carry. Credits stay below 4,096 and
  // the operand within 13 bits, so the sum takes a 13-bit adder, and the
  // three upper bits of a debt move by at most one, chosen by the operand's
  // sign and the adder's carry.
  always_comb begin
    for (int d = 0; d < DESTINATIONS; d++) begin
      logic [12:0] operand;
      logic [13:0] sum;
      logic [2:0]  upper;

      hit0[d] = credit_valid[0] & (credit_dest[0] == 6'(d));
      hit1[d] = credit_valid[1] & (credit_dest[1] == 6'(d));
      cancel_now[d] = cancel_pending[d] & ~hit0[d] & ~hit1[d];
      credit_write[d] = hit0[d] | hit1[d] | cancel_now[d] | granted[d];

      if (hit0[d]) begin
        operand = lane_less_one[0];
      end else if (hit1[d]) begin
        operand = lane_less_one[1];
      end else if (cancel_now[d]) begin
        operand = ~{2'b00, cancel_amount[d]};
      end else begin
        operand = '1;
      end
      sum = {1'b0, credits[d][12:0]} + {1'b0, operand} + {13'd0, ~granted[d]};

      case ({operand[12], sum[13]})
        2'b01: upper = credits[d][15:13] + 3'd1;
        2'b10: upper = credits[d][15:13] - 3'd1;
        default: upper = credits[d][15:13];
      endcase

      // credits above 4,095, or a debt above 32,768
      too_high[d] = ~operand[12] & ~credits[d][15] & sum[12];
      too_low[d] = operand[12] & ~sum[13] & (credits[d][15:13] == 3'b100);
      negative[d] = too_low[d] | upper[2];
      if (too_high[d]) begin
        credits_next[d] = 16'd4095;
      end else if (too_low[d]) begin
        credits_next[d] = 16'h8000;
      end else begin
        credits_next[d] = {upper, sum[12:0]};
      end
    end
  end

  // Arrivals of slices 4 to 7 come from their ports, 1.2 mm away, and are
  // registered here before they are counted. A cancellation therefore takes
  // the arrivals still held here along with those already owed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_held <= '0;
      arrival_dest_held <= '0;
    end else begin
      arrival_held <= arrival_valid;
      arrival_dest_held <= arrival_dest;
    end
  end

  // owed: arrivals reported for slices 4 to 7 less their grants
  always_comb begin
    for (int i = 4; i < 8; i++) begin
      arrival_onehot[i] = {63'd0, arrival_held[i]} << arrival_dest_held[i];
      grant_onehot[i] = {63'd0, gnt_valid[i]} << gnt_dest[i];
    end
    for (int d = 0; d < DESTINATIONS; d++) begin
      arrival_count[d] = '0;
      served[d] = 1'b0;
      for (int i = 4; i < 8; i++) begin
        arrival_count[d] = arrival_count[d] + 3'(arrival_onehot[i][d]);
        served[d] = served[d] | grant_onehot[i][d];
      end
      cancel_amount[d] = owed[d] + 11'(arrival_count[d]);
    end
  end

  always_comb begin
    for (int d = 0; d < DESTINATIONS; d++) begin
      owed_write[d] = (|arrival_count[d]) | served[d] | cancel_now[d];
      if (cancel_now[d]) begin
        owed_next[d] = '0;
      end else begin
        owed_next[d] = cancel_amount[d] - 11'(served[d]);
      end
    end
  end

  // counters, each clock gated by its own write enable
  for (genvar d = 0; d < DESTINATIONS; d++) begin : g_destination
    logic        credit_clock;
    logic        owed_clock;
    logic [15:0] credit_value;
    logic [10:0] owed_value;
    logic        one_value;
    logic        two_value;

    voq_clock_gate u_credit_clock_gate (
      .clk         (clk),
      .enable      (~rst_n | credit_write[d]),
      .test_enable (test_mode),
      .gated_clk   (credit_clock)
    );

    voq_clock_gate u_owed_clock_gate (
      .clk         (clk),
      .enable      (~rst_n | owed_write[d]),
      .test_enable (test_mode),
      .gated_clk   (owed_clock)
    );

    // the arbiter reads the level flags, not the count, for timing
    always_ff @(posedge credit_clock) begin
      if (!rst_n) begin
        credit_value <= '0;
        one_value <= 1'b0;
        two_value <= 1'b0;
      end else begin
        credit_value <= credits_next[d];
        one_value <= ~credits_next[d][15] & (|credits_next[d][11:0]);
        two_value <= ~credits_next[d][15] & (|credits_next[d][11:1]);
      end
    end

    always_ff @(posedge owed_clock) begin
      if (!rst_n) begin
        owed_value <= '0;
      end else begin
        owed_value <= owed_next[d];
      end
    end

    assign credits[d] = credit_value;
    assign owed[d] = owed_value;
    assign credit_one[d] = one_value;
    assign credit_two[d] = two_value;
  end

  // A cancellation waits for a cycle without a credit arrival of its
  // destination. The sequencer's pulse is copied here first, a cycle late,
  // which matches the copy of isolation that stops the arbiter.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cancel_copy <= 1'b0;
      cancel_pending <= '0;
    end else begin
      cancel_copy <= cancel;
      if (cancel_copy) begin
        cancel_pending <= '1;
      end else begin
        cancel_pending <= cancel_pending & ~cancel_now;
      end
    end
  end

  // error flags are ORed over two cycles, since they follow the adders
  assign overflow_bits = (8 * GROUPS)'(too_high | too_low);
  assign shortfall_bits = (8 * GROUPS)'(negative & cancel_now);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow_group <= '0;
      shortfall_group <= '0;
      overflow <= 1'b0;
      shortfall <= 1'b0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        overflow_group[g] <= |overflow_bits[8*g +: 8];
        shortfall_group[g] <= |shortfall_bits[8*g +: 8];
      end
      overflow <= |overflow_group;
      shortfall <= |shortfall_group;
    end
  end

  // Register read, a debt reading as no credits. read_value is on clk_core and
  // loads only at the edges at which clk_ctrl rises, so that clk_ctrl has no
  // load at this end. The phase comes from the west end two stages late, which
  // is the same value once it toggles, and is registered here a cycle early,
  // inverted. It only differs in the first two cycles after both domains leave
  // reset, while this end's reset still holds read_edge at 0. The paths to and
  // from the slave keep a whole clk_ctrl cycle as multicycle paths.
  logic [15:0] selected;
  logic        read_edge;
  logic        read_load;

  always_comb begin
    selected = '0;
    if (32'(read_index) < DESTINATIONS) begin
      selected = credits[read_index];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_edge <= 1'b0;
    end else begin
      read_edge <= ~phase_late;
    end
  end

  // the gate passes every pulse in test mode
  assign read_load = read_edge | test_mode;

  always_ff @(posedge clk) begin
    if (read_load) begin
      read_value <= selected[15] ? 12'd0 : selected[11:0];
    end
  end

  // The multicycle paths to and from the slave hold only while read_value
  // loads, and read_index changes, at the edges at which clk_ctrl rises.
  // Every testbench run checks this.
  read_load_at_ctrl_edge: assert property (@(posedge clk) read_load |-> ctrl_phase)
    else $fatal(1, "read_value loads between clk_ctrl edges");

  read_index_at_ctrl_edge: assert property (@(posedge clk)
    !$isunknown($past(read_index)) && $changed(read_index) |-> $past(ctrl_phase))
    else $fatal(1, "read_index changed between clk_ctrl edges");

endmodule
