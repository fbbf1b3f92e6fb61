module voq_top_sch_tx (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            ctrl_rst_n,
  input  logic [7:0]      arrival_valid,
  input  logic [7:0][5:0] arrival_dest,
  input  logic            waiting,
  output logic [15:0]     marker_number,
  output logic            sch_tx_valid,
  output logic [63:0]     sch_tx_data
);

  logic            started;
  logic            marker_due;
  logic [9:0]      marker_age;
  logic            send_marker;
  logic [15:0]     next_number;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else begin
      started <= 1'b1;
    end
  end

  // Marker number. It survives a reset of either domain alone and returns
  // to 0 only at an edge at which both resets are asserted, so between two
  // such resets no number comes back within 65,536 core resets. The first
  // cycle after a core reset hands it to this reset's marker, which every
  // resend repeats, and advances it.
  always_ff @(posedge clk) begin
    if (!rst_n && !ctrl_rst_n) begin
      next_number <= '0;
    end else if (rst_n && !started) begin
      next_number <= next_number + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!started) begin
      marker_number <= next_number;
    end
  end

  // Marker resend. Every ingress gate is closed while the top waits for the
  // echo, and opens a cycle after the wait ends, so no arrival ever meets a
  // marker and the far ports' arrivals need not hold one back.
  assign send_marker = marker_due & started;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marker_due <= 1'b1;
      marker_age <= '0;
    end else if (send_marker || !waiting) begin
      marker_due <= 1'b0;
      marker_age <= '0;
    end else if (!marker_due) begin
      marker_age <= marker_age + 10'd1;
      if (marker_age == 10'd1022) begin
        marker_due <= 1'b1;
      end
    end
  end

  // link word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sch_tx_valid <= 1'b0;
      sch_tx_data <= '0;
    end else begin
      sch_tx_valid <= |arrival_valid | send_marker;
      for (int i = 0; i < 8; i++) begin
        sch_tx_data[8*i+7 -: 8] <= {arrival_valid[i], 1'b0, arrival_dest[i]};
      end
      if (send_marker) begin
        sch_tx_data <= {8'h7F, 40'd0, marker_number};
      end
    end
  end

endmodule
