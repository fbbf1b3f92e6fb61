module fakeregfile_64x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out
);

  // In scan shift the test clock runs every macro while the chains drive
  // its enables, so an unknown address there is expected and only corrupts
  // the contents, which no chain reads.
  bit address_check = !$test$plusargs("scan_shift");

  logic [63:0] mem [64];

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

  function automatic logic [63:0] fault(input logic [63:0] data, input logic [5:0] row);
    fault = data;
    if (stuck && row == stuck_row[5:0]) begin
      fault[stuck_bit] = stuck_value[0];
    end
  endfunction

  // on a colliding read the bits under the write mask are unknown and the rest
  // read the old row; two-state simulators get random bits
  function automatic logic [63:0] unknown();
    unknown = 64'bx ^ {$urandom, $urandom};
  endfunction

  always @(posedge wclk) begin
    if (wen_in === 1'b1 && !$isunknown(waddr_in)) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end else if (wen_in !== 1'b0) begin
      for (int row = 0; row < 64; row++) begin
        mem[row] <= 'x;
      end
      if (wclk === 1'b1 && address_check) begin
        $error("%m: wen_in %b waddr_in %b", wen_in, waddr_in);
      end
    end
  end

  // wait for the write clock of the same edge, whichever gate fires first
  always @(posedge rclk) begin
    #0;
    if (ren_in === 1'b1 && !$isunknown(raddr_in)) begin
      if (wclk === 1'b1 && wen_in === 1'b1 && waddr_in == raddr_in) begin
        rdata_out <= (fault(mem[raddr_in], raddr_in) & ~wmask_in) | (unknown() & wmask_in);
      end else begin
        rdata_out <= fault(mem[raddr_in], raddr_in);
      end
    end else if (ren_in !== 1'b0) begin
      rdata_out <= 'x;
      if (rclk === 1'b1 && address_check) begin
        $error("%m: ren_in %b raddr_in %b", ren_in, raddr_in);
      end
    end
  end

endmodule
