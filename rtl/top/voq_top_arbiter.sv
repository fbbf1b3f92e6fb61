module voq_top_arbiter #(
  parameter int DESTINATIONS = 64
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [7:0][DESTINATIONS-1:0] any,
  input  logic [7:0][DESTINATIONS-1:0] deep,
  input  logic [DESTINATIONS-1:0]      credit_one,
  input  logic [DESTINATIONS-1:0]      credit_two,
  input  logic [7:0]                   slice_ready,
  input  logic                         isolated,
  input  logic [7:0]                   withhold,
  output logic [7:0]                   gnt_valid,
  output logic [7:0][5:0]              gnt_dest,
  output logic [7:4]                   switched_valid,
  output logic [7:4][5:0]              switched_dest,
  output logic [DESTINATIONS-1:0]      granted,
  output logic [7:4]                   grant_recent
);

  localparam int GROUPS = (DESTINATIONS + 7) / 8;

  logic [7:0]                   open;
  logic [7:0]                   issued_valid;
  logic [7:0][5:0]              issued_dest;
  logic                         stopped;
  logic [3:0][7:0]              history_valid;
  logic [3:0][7:0][5:0]         history_dest;
  logic [7:0][5:0]              slice_last;
  logic [2:0]                   rotation;

  logic [DESTINATIONS-1:0]      picked;
  logic [DESTINATIONS-1:0]      credit_ok;
  logic [7:0][DESTINATIONS-1:0] eligible;
  logic [7:0][DESTINATIONS-1:0] pick;
  logic [7:0]                   pick_valid;
  logic [7:0][5:0]              pick_dest;
  logic [7:0][DESTINATIONS-1:0] recent_mask;
  logic [7:0]                   grant;
  logic [DESTINATIONS-1:0]      picked_next;

  function automatic logic [7:0] first_of_eight(input logic [7:0] bits);
    logic [7:0] below;

    below[0] = 1'b0;
    for (int k = 1; k < 8; k++) begin
      below[k] = below[k-1] | bits[k-1];
    end
    return bits & ~below;
  endfunction

  // lowest set bit, found as the first group of eight and the first bit in it
  function automatic logic [DESTINATIONS-1:0] first_one(input logic [DESTINATIONS-1:0] bits);
    logic [8*GROUPS-1:0] padded;
    logic [7:0]          group_any;
    logic [7:0]          group_first;
    logic [8*GROUPS-1:0] result;

    padded = (8 * GROUPS)'(bits);
    group_any = '0;
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = |padded[8*g +: 8];
    end
    group_first = first_of_eight(group_any);
    for (int g = 0; g < GROUPS; g++) begin
      result[8*g +: 8] = first_of_eight(padded[8*g +: 8]) & {8{group_first[g]}};
    end
    return result[DESTINATIONS-1:0];
  endfunction

  // A slice is open to grants when ready and not in the cycle of a grant-side
  // register read. Isolation comes from the sequencer through a stage at the
  // die's centre and is copied here, two cycles late like the cancellation in
  // the credits, so that no grant to slices 4 to 7 is counted after the cycle
  // in which their credits are cancelled.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open <= '0;
      stopped <= 1'b1;
    end else begin
      open <= slice_ready & ~withhold;
      stopped <= isolated;
    end
  end

  // a destination picked in the last cycle needs a second credit; a pick
  // that did not become a grant only holds the destination back for a cycle
  assign credit_ok = (credit_one & ~picked) | (credit_two & picked);

  // A destination granted to the slice in the last five cycles is not yet
  // reflected in its request bits, so only deep lets it through again. The
  // window is applied before the pick, since a slice that picked a
  // destination it may not take would step past it and could lose it to the
  // other slices for many rounds. The mask comes from registers alone.
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      for (int d = 0; d < DESTINATIONS; d++) begin
        recent_mask[s][d] = issued_valid[s] & (issued_dest[s] == 6'(d));
        for (int k = 0; k < 4; k++) begin
          recent_mask[s][d] = recent_mask[s][d] | (history_valid[k][s] & (history_dest[k][s] == 6'(d)));
        end
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      logic active;

      active = open[s] & ((s < 4) | ~stopped);
      eligible[s] = any[s] & (deep[s] | ~recent_mask[s]) & credit_ok & {DESTINATIONS{active}};
    end
  end

  // each slice picks the first eligible destination after its last pick
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      logic [DESTINATIONS-1:0] after_last;
      logic [DESTINATIONS-1:0] later;
      logic [7:0]              high_above;
      logic [7:0]              high_equal;
      logic [7:0]              low_above;

      for (int k = 0; k < 8; k++) begin
        high_above[k] = 3'(k) > slice_last[s][5:3];
        high_equal[k] = 3'(k) == slice_last[s][5:3];
        low_above[k] = 3'(k) > slice_last[s][2:0];
      end
      for (int d = 0; d < DESTINATIONS; d++) begin
        after_last[d] = high_above[d / 8] | (high_equal[d / 8] & low_above[d % 8]);
      end
      later = eligible[s] & after_last;
      if (|later) begin
        pick[s] = first_one(later);
      end else begin
        pick[s] = first_one(eligible[s]);
      end
      pick_valid[s] = |eligible[s];
      pick_dest[s] = '0;
      for (int d = 0; d < DESTINATIONS; d++) begin
        pick_dest[s] = pick_dest[s] | ({6{pick[s][d]}} & 6'(d));
      end
    end
  end

  // slices that picked one destination are ordered by a priority that rotates
  // every cycle; the loser keeps its pointer and tries again
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      logic lost;

      lost = 1'b0;
      for (int other = 0; other < 8; other++) begin
        if (other != s) begin
          lost = lost | ((|(pick[other] & pick[s]))
                         & (3'(other - int'(rotation)) < 3'(s - int'(rotation))));
        end
      end
      grant[s] = pick_valid[s] & ~lost;
    end
  end

  always_comb begin
    picked_next = '0;
    for (int s = 0; s < 8; s++) begin
      picked_next = picked_next | pick[s];
    end
  end

  // the destinations granted, decoded from the grants' own registers rather
  // than registered after the grant logic, which is the arbiter's longest way
  always_comb begin
    for (int d = 0; d < DESTINATIONS; d++) begin
      granted[d] = 1'b0;
      for (int s = 0; s < 8; s++) begin
        granted[d] = granted[d] | (issued_valid[s] & (issued_dest[s] == 6'(d)));
      end
    end
  end

  // The grants to the slices and the copy used here are separate flops: the
  // first are drawn toward the slices, the second stay by the arbiter's logic.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gnt_valid <= '0;
      gnt_dest <= '0;
      issued_valid <= '0;
      issued_dest <= '0;
      history_valid <= '0;
      history_dest <= '0;
      picked <= '0;
      rotation <= '0;
      slice_last <= '1;
    end else begin
      gnt_valid <= grant;
      gnt_dest <= pick_dest;
      issued_valid <= grant;
      issued_dest <= pick_dest;
      history_valid <= {history_valid[2:0], issued_valid};
      history_dest <= {history_dest[2:0], issued_dest};
      picked <= picked_next;
      rotation <= rotation + 3'd1;
      for (int s = 0; s < 8; s++) begin
        if (grant[s]) begin
          slice_last[s] <= pick_dest[s];
        end
      end
    end
  end

  assign grant_recent = issued_valid[7:4] | history_valid[0][7:4] | history_valid[1][7:4];
  assign switched_valid = issued_valid[7:4];
  assign switched_dest = issued_dest[7:4];

endmodule
