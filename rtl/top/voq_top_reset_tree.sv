module voq_top_reset_tree (
  input  logic       clk,
  input  logic       raw_rst_n,
  input  logic       rst_n,
  output logic       west_rst_n,
  output logic [3:0] column_rst_n,
  output logic [3:0] east_rst_n
);

  logic       trunk_n;
  logic       west_branch_n;
  logic [3:0] column_branch_n;
  logic       east_branch_n;

  // Part of the reset synchronizer: the port clears every flop of the tree at
  // once, so a reset still acts on the first edge, and the release comes from
  // the synchronizer through the trunk and one branch, so every leaf lets go
  // on the same edge. A flop's input is still low when the port's clear lets go.
  always_ff @(posedge clk or negedge raw_rst_n) begin
    if (!raw_rst_n) begin
      trunk_n <= 1'b0;
      west_branch_n <= 1'b0;
      column_branch_n <= '0;
      east_branch_n <= 1'b0;
      west_rst_n <= 1'b0;
      column_rst_n <= '0;
      east_rst_n <= '0;
    end else begin
      trunk_n <= rst_n;
      west_branch_n <= trunk_n;
      column_branch_n <= {4{trunk_n}};
      east_branch_n <= trunk_n;
      west_rst_n <= west_branch_n;
      column_rst_n <= column_branch_n;
      east_rst_n <= {4{east_branch_n}};
    end
  end

endmodule
