module voq_clamp #(
  parameter int WIDTH = 1,
  parameter int GROUPS = 1
) (
  input  logic [WIDTH-1:0]  data_in,
  input  logic [GROUPS-1:0] enable,
  output logic [WIDTH-1:0]  data_out
);

  // bit i takes enable[i / (WIDTH / GROUPS)], so that a wide clamp can have
  // one enable for each group of neighbouring bits
  localparam int GROUP_WIDTH = WIDTH / GROUPS;

  if (GROUP_WIDTH * GROUPS != WIDTH) begin : g_bad_groups
    $error("voq_clamp: WIDTH %0d is not a multiple of GROUPS %0d", WIDTH, GROUPS);
  end

  // kit cells keep one gate per bit through synthesis, so isolation stays
  // where the floorplan puts it
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    AND2x2_ASAP7_75t_R u_and (
      .A (data_in[i]),
      .B (enable[i / GROUP_WIDTH]),
      .Y (data_out[i])
    );
  end

endmodule
