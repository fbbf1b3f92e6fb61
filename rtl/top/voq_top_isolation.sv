module voq_top_isolation (
  input  logic         clk,
  input  logic         clear_n,
  input  logic         test_mode,
  input  logic         isolate,
  input  logic         reset_n,
  input  logic         clock_enable,
  output logic         slice_rst_n,
  output logic         slice_clock_enable,
  output logic         port_egr_valid,
  output logic [7:0]   port_egr_flow,
  output logic [511:0] port_egr_data,
  input  logic         slice_egr_valid,
  input  logic [7:0]   slice_egr_flow,
  input  logic [511:0] slice_egr_data,
  input  logic [1:0]   slice_req_valid,
  input  logic [11:0]  slice_req_dest,
  input  logic [1:0]   slice_req_any,
  input  logic [1:0]   slice_req_deep,
  input  logic         slice_cfg_done,
  input  logic [31:0]  slice_cfg_rdata,
  input  logic         slice_sts_ready,
  input  logic         slice_sts_empty,
  input  logic         slice_sts_error,
  input  logic [7:0]   slice_scan_out,
  output logic [1:0]   req_valid,
  output logic [11:0]  req_dest,
  output logic [1:0]   req_any,
  output logic [1:0]   req_deep,
  output logic         cfg_done,
  output logic [31:0]  cfg_rdata,
  output logic         sts_ready,
  output logic         sts_empty,
  output logic         sts_error,
  output logic [7:0]   scan_out,
  input  logic         gnt_valid,
  input  logic [5:0]   gnt_dest,
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [9:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         slice_gnt_valid,
  output logic [5:0]   slice_gnt_dest,
  output logic         slice_cfg_valid,
  output logic         slice_cfg_write,
  output logic [9:0]   slice_cfg_addr,
  output logic [31:0]  slice_cfg_wdata
);

  logic [3:0] outer_pass;
  logic       inner_pass;

  // Local copies of the centre stage of the sequencer's controls: four in
  // the north strip for the outer clamps, the others in the channel beside
  // the inner edge and the slice's clock gate. The core reset port clears
  // them, and like the sequencer's flops they hold in test mode. The outer
  // clamps span the slice's whole outer edge, so each quarter of them has a
  // copy of its own beside it: bit k enables egr_data[128k+127:128k], and
  // bit 1 also egr_valid and egr_flow, whose pins sit between bits 255 and
  // 256 of the edge. All four take the same value in the same cycle.
  voq_top_copy #(.WIDTH(4)) u_outer_copy (
    .clk     (clk),
    .clear_n (clear_n),
    .hold    (test_mode),
    .d       ({4{~isolate}}),
    .q       (outer_pass)
  );

  voq_top_copy #(.WIDTH(3)) u_inner_copy (
    .clk     (clk),
    .clear_n (clear_n),
    .hold    (test_mode),
    .d       ({~isolate, reset_n, clock_enable}),
    .q       ({inner_pass, slice_rst_n, slice_clock_enable})
  );

  // clamps on the outer edge; the ingress gate closes ready and valid
  voq_clamp u_clamp_egr_valid (
    .data_in  (slice_egr_valid),
    .enable   (outer_pass[1]),
    .data_out (port_egr_valid)
  );

  voq_clamp #(.WIDTH(8)) u_clamp_egr_flow (
    .data_in  (slice_egr_flow),
    .enable   (outer_pass[1]),
    .data_out (port_egr_flow)
  );

  voq_clamp #(.WIDTH(512), .GROUPS(4)) u_clamp_egr_data (
    .data_in  (slice_egr_data),
    .enable   (outer_pass),
    .data_out (port_egr_data)
  );

  // clamps on the inner edge
  voq_clamp #(.WIDTH(2)) u_clamp_req_valid (
    .data_in  (slice_req_valid),
    .enable   (inner_pass),
    .data_out (req_valid)
  );

  voq_clamp #(.WIDTH(12)) u_clamp_req_dest (
    .data_in  (slice_req_dest),
    .enable   (inner_pass),
    .data_out (req_dest)
  );

  voq_clamp #(.WIDTH(2)) u_clamp_req_any (
    .data_in  (slice_req_any),
    .enable   (inner_pass),
    .data_out (req_any)
  );

  voq_clamp #(.WIDTH(2)) u_clamp_req_deep (
    .data_in  (slice_req_deep),
    .enable   (inner_pass),
    .data_out (req_deep)
  );

  voq_clamp u_clamp_cfg_done (
    .data_in  (slice_cfg_done),
    .enable   (inner_pass),
    .data_out (cfg_done)
  );

  voq_clamp #(.WIDTH(32)) u_clamp_cfg_rdata (
    .data_in  (slice_cfg_rdata),
    .enable   (inner_pass),
    .data_out (cfg_rdata)
  );

  voq_clamp u_clamp_sts_empty (
    .data_in  (slice_sts_empty),
    .enable   (inner_pass),
    .data_out (sts_empty)
  );

  voq_clamp u_clamp_sts_error (
    .data_in  (slice_sts_error),
    .enable   (inner_pass),
    .data_out (sts_error)
  );

  voq_clamp #(.WIDTH(8)) u_clamp_scan_out (
    .data_in  (slice_scan_out),
    .enable   (inner_pass),
    .data_out (scan_out)
  );

  // ready opens with the slice's reset, while the other outputs are still clamped
  voq_clamp u_clamp_sts_ready (
    .data_in  (slice_sts_ready),
    .enable   (slice_rst_n),
    .data_out (sts_ready)
  );

  // inputs of the slice are held at 0 while it is isolated
  assign slice_gnt_valid = gnt_valid & inner_pass;
  assign slice_gnt_dest = gnt_dest & {6{inner_pass}};
  assign slice_cfg_valid = cfg_valid & inner_pass;
  assign slice_cfg_write = cfg_write & inner_pass;
  assign slice_cfg_addr = cfg_addr & {10{inner_pass}};
  assign slice_cfg_wdata = cfg_wdata & {32{inner_pass}};

endmodule
