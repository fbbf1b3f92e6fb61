module voq_slice_requests #(
  parameter int DESTINATIONS = 64
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        init_active,

  input  logic        report_valid,
  input  logic [5:0]  report_dest,
  input  logic        grant_valid,
  input  logic [5:0]  grant_dest,
  output logic        grant_served,

  // cells of the wait and link stages, visible to grants and not yet reported
  input  logic        lookup_valid,
  input  logic [5:0]  lookup_dest,
  input  logic        link_valid,
  input  logic [5:0]  link_dest,

  output logic [1:0]  req_valid,
  output logic [11:0] req_dest,
  output logic [1:0]  req_any,
  output logic [1:0]  req_deep,

  input  logic [5:0]  register_dest,
  output logic [8:0]  register_count
);

  logic [DESTINATIONS-1:0][8:0] count;
  logic [8:0] report_count;
  logic [8:0] grant_count;
  logic [8:0] report_next;
  logic [8:0] grant_next;
  logic       same;

  always_comb begin
    report_count = '0;
    grant_count = '0;
    register_count = '0;
    for (int d = 0; d < DESTINATIONS; d++) begin
      if (report_dest == 6'(d)) begin
        report_count = count[d];
      end
      if (grant_dest == 6'(d)) begin
        grant_count = count[d];
      end
      if (register_dest == 6'(d)) begin
        register_count = count[d];
      end
    end
  end

  // a grant never takes the count below zero
  assign same = report_valid & grant_valid & (report_dest == grant_dest);
  assign report_next = same ? report_count : report_count + 9'd1;
  assign grant_next = same ? grant_count : grant_count - 9'(grant_count != 9'd0);

  // a grant finds a cell when one is counted or in the wait, link or report stage, since
  // every cell past the write stage was transferred two or more cycles before the grant
  logic grant_any;
  logic grant_deep;

  assign grant_served = (grant_count != 9'd0)
                      | (report_valid & (report_dest == grant_dest))
                      | (link_valid & (link_dest == grant_dest))
                      | (lookup_valid & (lookup_dest == grant_dest));

  // lane 1 flags from the count before the grant, to keep the decrement off this path
  assign grant_any = same ? (grant_count != 9'd0) : (grant_count > 9'd1);
  assign grant_deep = same ? (grant_count > 9'd5) : (grant_count > 9'd6);

  for (genvar d = 0; d < DESTINATIONS; d++) begin : g_row
    logic       report_hit;
    logic       grant_hit;
    logic       row_clk;
    logic [8:0] value;

    assign report_hit = report_valid & (report_dest == 6'(d));
    assign grant_hit = grant_valid & (grant_dest == 6'(d));

    voq_clock_gate u_cg (
      .clk         (clk),
      .enable      (init_active | report_hit | grant_hit),
      .test_enable (test_mode),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      if (init_active) begin
        value <= '0;
      end else if (report_hit) begin
        value <= report_next;
      end else begin
        value <= grant_next;
      end
    end

    assign count[d] = value;
  end

  // both lanes carry the state after this cycle's changes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= '0;
      req_dest <= '0;
      req_any <= '0;
      req_deep <= '0;
    end else begin
      req_valid <= {grant_valid & grant_served, report_valid};
      req_dest <= {(grant_valid & grant_served) ? grant_dest : 6'd0, report_valid ? report_dest : 6'd0};
      req_any[0] <= report_valid & (report_next != 9'd0);
      req_any[1] <= grant_valid & grant_any;
      req_deep[0] <= report_valid & (report_next >= 9'd6);
      req_deep[1] <= grant_valid & grant_deep;
    end
  end

endmodule
