module voq_ram64x256 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         rd_en,
  input  logic         wr_en,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata,
  input  logic         bist_sel,
  input  logic         bist_wr,
  input  logic         bist_rd,
  input  logic [6:0]   bist_addr,
  input  logic [1:0]   bist_wpat,
  input  logic         bist_check,
  input  logic [1:0]   bist_rpat,
  output logic         bist_fail
);

  function automatic logic [255:0] pattern(input logic [1:0] kind, input logic row_odd);
    logic [255:0] alternate;
    alternate = {128{2'b10}} ^ {256{row_odd}};
    if (kind[1]) begin
      pattern = alternate ^ {256{kind[0]}};
    end else begin
      pattern = {256{kind[0]}};
    end
  endfunction

  logic         macro_read;
  logic         macro_write;
  logic         macro_enable;
  logic [5:0]   macro_addr;
  logic [255:0] macro_wdata;
  logic         macro_clk;
  logic         bist_read_q;
  logic         bist_row_odd;
  logic         unused_addr;

  // bist multiplexer
  assign macro_read = bist_sel ? bist_rd : rd_en;
  assign macro_write = bist_sel ? bist_wr : wr_en;
  assign macro_enable = macro_read | macro_write;
  assign macro_addr = bist_sel ? bist_addr[5:0] : addr;
  assign macro_wdata = bist_sel ? pattern(bist_wpat, bist_addr[0]) : wdata;
  assign unused_addr = bist_addr[6];

  voq_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (macro_enable),
    .test_enable (test_mode),
    .gated_clk   (macro_clk)
  );

  fakeram7_64x256 u_macro (
    .clk     (macro_clk),
    .ce_in   (macro_enable),
    .we_in   (macro_write),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
  );

  // bist compare
  always_ff @(posedge clk) begin
    bist_read_q <= bist_sel & bist_rd;
    if (bist_sel & bist_rd) begin
      bist_row_odd <= bist_addr[0];
    end
  end

  assign bist_fail = bist_check & bist_read_q & (rdata != pattern(bist_rpat, bist_row_odd));

  // The single port takes a read or a write on one edge, never both. The
  // check waits for reset, since the slice's flops start from any state.
  always @(posedge clk) begin
    assert (rst_n !== 1'b1 || !(macro_read === 1'b1 && macro_write === 1'b1))
      else $error("%m: read and write requested on one edge");
  end

endmodule
