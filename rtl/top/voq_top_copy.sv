module voq_top_copy #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             clear_n,
  input  logic             hold,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // The core reset port clears the copy at once, so the slice behind it is
  // in reset before its first edge. When the port lets go, d still carries
  // the reset value from the sequencer, so the release is never sampled.
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      q <= '0;
    end else if (!hold) begin
      q <= d;
    end
  end

endmodule
