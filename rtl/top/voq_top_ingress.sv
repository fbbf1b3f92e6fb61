module voq_top_ingress #(
  parameter int DESTINATIONS = 64,
  parameter bit SWITCHED = 1'b0
) (
  input  logic       clk,
  input  logic       port_rst_n,
  input  logic       rst_n,
  input  logic       link_open,
  input  logic       power_open,
  input  logic       port_valid,
  output logic       port_ready,
  input  logic [7:0] port_flow,
  output logic       slice_valid,
  input  logic       slice_ready,
  output logic       arrival_valid,
  output logic [5:0] arrival_dest
);

  logic open;
  logic gate;
  logic transfer;
  logic counted;

  // The switched slices' gate also waits for the sequencer. Its AND is a kit
  // cell of its own, so that synthesis does not share one between slices and
  // draw the wait flag, which comes from the east end, through the west.
  if (SWITCHED) begin : g_switched
    voq_clamp u_gate_condition (
      .data_in  (link_open),
      .enable   (power_open),
      .data_out (open)
    );
  end else begin : g_always_on
    assign open = link_open & power_open;
  end

  // The gate is a copy beside the port, two cycles behind the sequencer and
  // the scheduler link, whose controls pass a stage at the die's centre,
  // because both sit at the die's ends and ready has the port's output budget. The core reset port also clears it
  // asynchronously, as it does the reset tree's flops, so that ready and
  // valid fall with the port and no cell is taken on the first edge of a
  // core reset.
  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      gate <= 1'b0;
    end else if (!rst_n) begin
      gate <= 1'b0;
    end else begin
      gate <= open;
    end
  end

  // ready and valid are gated by the same flop in the same cycle
  voq_clamp u_gate_ready (
    .data_in  (slice_ready),
    .enable   (gate),
    .data_out (port_ready)
  );

  voq_clamp u_gate_valid (
    .data_in  (port_valid),
    .enable   (gate),
    .data_out (slice_valid)
  );

  // transfers at the port, registered beside it; a flow out of range is
  // not reported
  assign transfer = port_valid & port_ready;
  assign counted = transfer & (32'(port_flow) < 4 * DESTINATIONS);

  always_ff @(posedge clk) begin
    arrival_valid <= counted;
    arrival_dest <= counted ? port_flow[7:2] : 6'd0;
  end

endmodule
