module voq_top_sch_rx #(
  parameter int DESTINATIONS = 64
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            sch_rx_valid,
  input  logic [63:0]     sch_rx_data,
  input  logic [15:0]     marker_number,
  output logic [1:0]      credit_valid,
  output logic [1:0][5:0] credit_dest,
  output logic [1:0][8:0] credit_amount,
  output logic            waiting
);

  logic [1:0]      lane_credit;
  logic [1:0]      lane_echo;
  logic [1:0][5:0] lane_dest;
  logic [1:0][7:0] lane_count;
  logic            same_dest;
  logic [8:0]      amount;

  // lane fields, taken apart before the register since the word is early
  always_comb begin
    for (int j = 0; j < 2; j++) begin
      lane_dest[j] = sch_rx_data[32*j+21 -: 6];
      lane_count[j] = sch_rx_data[32*j+7 -: 8];
      lane_credit[j] = sch_rx_valid & sch_rx_data[32*j+31] & ~sch_rx_data[32*j+30]
                     & (32'(lane_dest[j]) < DESTINATIONS);
      lane_echo[j] = sch_rx_valid & sch_rx_data[32*j+31] & sch_rx_data[32*j+30]
                   & (sch_rx_data[32*j+15 -: 16] == marker_number);
    end
  end

  // two lanes of one destination are merged into lane 0
  assign same_dest = &lane_credit & (lane_dest[0] == lane_dest[1]);
  assign amount = same_dest ? 9'(lane_count[0]) + 9'(lane_count[1]) : 9'(lane_count[0]);

  // every credit up to and including the word with the matching echo is stale
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b1;
      credit_valid <= '0;
      credit_dest <= '0;
      credit_amount <= '0;
    end else begin
      if (|lane_echo) begin
        waiting <= 1'b0;
      end
      credit_valid <= {lane_credit[1] & ~same_dest, lane_credit[0]} & {2{~waiting}};
      credit_dest <= lane_dest;
      credit_amount[0] <= amount;
      credit_amount[1] <= 9'(lane_count[1]);
    end
  end

endmodule
