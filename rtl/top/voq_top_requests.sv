module voq_top_requests #(
  parameter int DESTINATIONS = 64
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_mode,
  input  logic [7:0][1:0]              req_valid,
  input  logic [7:0][11:0]             req_dest,
  input  logic [7:0][1:0]              req_any,
  input  logic [7:0][1:0]              req_deep,
  input  logic                         isolated,
  output logic [7:0][DESTINATIONS-1:0] any,
  output logic [7:0][DESTINATIONS-1:0] deep
);

  localparam int GROUPS = (DESTINATIONS + 7) / 8;

  logic                         isolated_copy;
  logic                         isolated_q;
  logic                         isolated_late;
  logic                         isolated_last;
  logic [7:0][1:0]              lane_valid;
  logic [7:0][11:0]             lane_dest;
  logic [7:0][1:0]              lane_any;
  logic [7:0][1:0]              lane_deep;
  logic [7:0]                   clear;
  logic [7:0][DESTINATIONS-1:0] hit0;
  logic [7:0][DESTINATIONS-1:0] hit1;
  logic [7:0][DESTINATIONS-1:0] keep;
  logic [7:0][DESTINATIONS-1:0] any_next;
  logic [7:0][DESTINATIONS-1:0] deep_next;
  logic [7:0][DESTINATIONS-1:0] held_any;
  logic [7:0][DESTINATIONS-1:0] held_deep;

  // The lanes of the far slices cross up to 1.15 mm of channel, so they land
  // in plain flops here and are decoded a cycle later. The table then holds
  // the state of a cycle earlier, and any and deep are taken from its next
  // value, which keeps the ports as they were.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= req_valid;
    end
    lane_dest <= req_dest;
    lane_any <= req_any;
    lane_deep <= req_deep;
  end

  // The copy of isolation acts on the same edge as the inner clamps beside
  // the slices. The last lanes to pass the clamps still take the request
  // stage and the lane register, and a lane wins over a clear in the same
  // cycle, so the clear waits two cycles more.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      isolated_copy <= 1'b1;
      isolated_q <= 1'b1;
      isolated_late <= 1'b1;
      isolated_last <= 1'b1;
    end else begin
      isolated_copy <= isolated;
      isolated_q <= isolated_copy;
      isolated_late <= isolated_q;
      isolated_last <= isolated_late;
    end
  end

  // the clamps hold the lanes of slices 4 to 7 at 0 while they are isolated,
  // so their bits are cleared once, when isolation starts; both lanes carry
  // the same bits when they name one destination
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      clear[s] = (s >= 4) & isolated_late & ~isolated_last;
      for (int d = 0; d < DESTINATIONS; d++) begin
        hit0[s][d] = lane_valid[s][0] & (lane_dest[s][5:0] == 6'(d));
        hit1[s][d] = lane_valid[s][1] & (lane_dest[s][11:6] == 6'(d));
        keep[s][d] = ~clear[s] & ~hit0[s][d] & ~hit1[s][d];
        any_next[s][d] = (hit0[s][d] & lane_any[s][0]) | (hit1[s][d] & lane_any[s][1])
                         | (keep[s][d] & held_any[s][d]);
        deep_next[s][d] = (hit0[s][d] & lane_deep[s][0]) | (hit1[s][d] & lane_deep[s][1])
                          | (keep[s][d] & held_deep[s][d]);
      end
    end
  end

  assign any = any_next;
  assign deep = deep_next;

  // request bits, clock gated per slice and group of eight destinations. The
  // bits are stored inverted, since the kit's flops have only an inverted
  // output.
  for (genvar s = 0; s < 8; s++) begin : g_slice
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      localparam int FIRST = 8 * g;
      localparam int LAST = (FIRST + 7 < DESTINATIONS) ? FIRST + 7 : DESTINATIONS - 1;

      logic                group_clock;
      logic [LAST-FIRST:0] none_bits;
      logic [LAST-FIRST:0] shallow_bits;

      voq_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (~rst_n | clear[s] | (|hit0[s][LAST:FIRST]) | (|hit1[s][LAST:FIRST])),
        .test_enable (test_mode),
        .gated_clk   (group_clock)
      );

      always_ff @(posedge group_clock) begin
        if (!rst_n) begin
          none_bits <= '1;
          shallow_bits <= '1;
        end else begin
          none_bits <= ~any_next[s][LAST:FIRST];
          shallow_bits <= ~deep_next[s][LAST:FIRST];
        end
      end

      assign held_any[s][LAST:FIRST] = ~none_bits;
      assign held_deep[s][LAST:FIRST] = ~shallow_bits;
    end
  end

endmodule
