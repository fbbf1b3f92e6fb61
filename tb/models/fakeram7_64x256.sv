module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  // In scan shift the test clock runs every macro while the chains drive
  // its enables, so an unknown address there is expected and only corrupts
  // the contents, which no chain reads.
  bit address_check = !$test$plusargs("scan_shift");

  logic [255:0] mem [64];

  // stuck cell for bist tests: +stuck_macro=PATH_SUFFIX +stuck_row=R +stuck_bit=B +stuck_value=V
  bit       stuck;
  int       stuck_row;
  int       stuck_bit;
  int       stuck_value;
  string    suffix;
  string    path;

  initial begin
    stuck = 1'b0;
    stuck_row = 0;
    stuck_bit = 0;
    stuck_value = 0;
    path = $sformatf("%m");
    if ($value$plusargs("stuck_macro=%s", suffix)) begin
      if (suffix.len() <= path.len() && path.substr(path.len() - suffix.len(), path.len() - 1) == suffix) begin
        stuck = 1'b1;
        void'($value$plusargs("stuck_row=%d", stuck_row));
        void'($value$plusargs("stuck_bit=%d", stuck_bit));
        void'($value$plusargs("stuck_value=%d", stuck_value));
        $display("%m: row %0d bit %0d stuck at %0d", stuck_row, stuck_bit, stuck_value);
      end
    end
  end

  function automatic logic [255:0] fault(input logic [255:0] data, input logic [5:0] row);
    fault = data;
    if (stuck && row == stuck_row[5:0]) begin
      fault[stuck_bit] = stuck_value[0];
    end
  endfunction

  // an unknown control corrupts every row, as the kit's model does
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b1 && !$isunknown(addr_in)) begin
      mem[addr_in] <= wd_in;
    end else if (ce_in === 1'b1 && we_in === 1'b0 && !$isunknown(addr_in)) begin
      rd_out <= fault(mem[addr_in], addr_in);
    end else if (ce_in !== 1'b0) begin
      for (int row = 0; row < 64; row++) begin
        mem[row] <= 'x;
      end
      rd_out <= 'x;
      if (clk === 1'b1 && address_check) begin
        $error("%m: ce_in %b we_in %b addr_in %b", ce_in, we_in, addr_in);
      end
    end
  end

endmodule
