module voq_slice_grant_loop (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  // from G2
  input  logic             g2_valid,
  input  logic             g2_probe,
  input  logic             g2_kind,
  input  logic [1:0]       g2_member,
  input  logic [5:0]       g2_dest,
  input  logic             g2_repeat,
  input  logic [3:0][63:0] g2_calendar,
  input  logic [3:0][7:0]  g2_head,
  input  logic [3:0][15:0] g2_finish,
  input  logic [3:0][15:0] g2_reinsert,
  input  logic [3:0][15:0] g2_sent,
  input  logic [3:0][7:0]  g2_received,
  input  logic [3:0][5:0]  g2_increment,
  input  logic [3:0]       g2_stamped,
  input  logic [15:0]      g2_time,
  input  logic [4:0][5:0]  g2_bucket,
  input  logic             g2_arrival,
  input  logic [1:0]       g2_arrival_member,
  input  logic [5:0]       g2_arrival_increment,

  // cell in the enqueue write stage
  input  logic             write_cell,
  input  logic             write_activate,
  input  logic [7:0]       write_slot,
  input  logic [7:0]       write_received,

  // next slot of the head served by the previous grant
  input  logic [7:0]       link_head,

  // link read, straight from the search
  output logic             link_rd_en,
  output logic [5:0]       link_rd_addr,

  // last-cell decision of this cycle, for the enqueue
  output logic             clear_now_valid,
  output logic [5:0]       clear_now_dest,
  output logic [3:0]       clear_now_flows,

  // finishes that this grant can leave as virtual time
  output logic [3:0][5:0]  loop_finish,
  output logic [5:0]       loop_time,

  // register read result
  output logic             probe_done,
  output logic [31:0]      probe_data,

  // G3 register, which also drives G4
  output logic             g3_valid,
  output logic             g3_served,
  output logic             g3_last,
  output logic [3:0]       g3_choice,
  output logic [7:0]       g3_slot,
  output logic [5:0]       g3_dest,
  output logic [3:0][63:0] g3_calendar,
  output logic [3:0][7:0]  g3_head,
  output logic [3:0][15:0] g3_finish,
  output logic [3:0][15:0] g3_sent,
  output logic [15:0]      g3_time,
  output logic [3:0]       g3_stamped
);

  // row of this grant: the previous grant's result when the destination repeats
  logic             again;
  logic [3:0][63:0] calendar_in;
  logic [3:0][7:0]  head_in;
  logic [3:0][15:0] finish_in;
  logic [3:0][15:0] reinsert_in;
  logic [3:0][15:0] sent_in;
  logic [15:0]      time_in;
  logic [3:0][15:0] reinsert_repeat;

  assign again = g2_repeat;

  // a repeated row takes its re-insertion finish from this grant's increment,
  // which an increment write between the two grants may have changed
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      reinsert_repeat[j] = g3_finish[j] + 16'(g2_increment[j]);
    end
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      calendar_in[j] = again ? g3_calendar[j] : g2_calendar[j];
      finish_in[j] = again ? g3_finish[j] : g2_finish[j];
      reinsert_in[j] = again ? reinsert_repeat[j] : g2_reinsert[j];
      sent_in[j] = again ? g3_sent[j] : g2_sent[j];
      head_in[j] = g2_head[j];
      if (again) begin
        head_in[j] = (g3_served && !g3_last && g3_choice[j]) ? link_head : g3_head[j];
      end
    end
  end

  assign time_in = again ? g3_time : g2_time;

  // flow activated by the cell now in the enqueue write stage
  logic [3:0]  arrival_new;
  logic [3:0]  arrival_count;
  logic [4:0]  bucket_select;
  logic [5:0]  arrival_bucket;
  logic [15:0] arrival_finish;
  logic [15:0] arrival_reinsert;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      arrival_count[j] = write_cell & g2_arrival & (g2_arrival_member == 2'(j));
      arrival_new[j] = arrival_count[j] & write_activate & g2_valid;
    end
  end

  assign bucket_select = (again && g3_served) ? {1'b0, g3_choice} : 5'b10000;

  always_comb begin
    arrival_bucket = '0;
    for (int i = 0; i < 5; i++) begin
      arrival_bucket = arrival_bucket | ({6{bucket_select[i]}} & g2_bucket[i]);
    end
  end

  assign arrival_finish = time_in + 16'(g2_arrival_increment);
  assign arrival_reinsert = time_in + 16'({g2_arrival_increment, 1'b0});

  // effective row with the new flow stamped in
  logic [3:0][63:0] calendar_now;
  logic [3:0][7:0]  head_now;
  logic [3:0][15:0] finish_now;
  logic [3:0][15:0] reinsert_now;
  logic [3:0][7:0]  received_now;
  logic [3:0]       last_now;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      calendar_now[j] = calendar_in[j] | ({64{arrival_new[j]}} & (64'd1 << arrival_bucket));
      head_now[j] = arrival_new[j] ? write_slot : head_in[j];
      finish_now[j] = arrival_new[j] ? arrival_finish : finish_in[j];
      reinsert_now[j] = arrival_new[j] ? arrival_reinsert : reinsert_in[j];
      received_now[j] = arrival_count[j] ? write_received : g2_received[j];
      last_now[j] = received_now[j] == sent_in[j][7:0] + 8'd1;
    end
  end

  // first occupied bucket at or after the virtual time, circularly
  logic [63:0] occupied;
  logic [63:0] at_or_after;
  logic [63:0] upper_first;
  logic [63:0] any_first;
  logic        upper_found;
  logic        found;
  logic [3:0]  upper_flows;
  logic [3:0]  any_flows;
  logic [3:0]  bucket_flows;
  logic [3:0]  choice;

  always_comb begin
    occupied = calendar_now[0] | calendar_now[1] | calendar_now[2] | calendar_now[3];
    for (int b = 0; b < 64; b++) begin
      at_or_after[b] = 6'(b) >= time_in[5:0];
    end
  end

  voq_slice_first_one u_upper (
    .bits  (occupied & at_or_after),
    .first (upper_first),
    .found (upper_found)
  );

  voq_slice_first_one u_any (
    .bits  (occupied),
    .first (any_first),
    .found (found)
  );

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      upper_flows[j] = |(upper_first & calendar_now[j]);
      any_flows[j] = |(any_first & calendar_now[j]);
    end
    bucket_flows = upper_found ? upper_flows : any_flows;
    choice[0] = bucket_flows[0];
    choice[1] = bucket_flows[1] & ~bucket_flows[0];
    choice[2] = bucket_flows[2] & ~(|bucket_flows[1:0]);
    choice[3] = bucket_flows[3] & ~(|bucket_flows[2:0]);
    choice = choice & {4{g2_valid}};
  end

  // the read stage has already dropped a grant that finds no cell
  always_ff @(posedge clk) begin
    if (rst_n && g2_valid) begin
      assert (found)
        else $error("grant in the loop stage finds no cell");
    end
  end

  // served head, last-cell test and the new row
  logic        served;
  logic        last;
  logic [7:0]  slot;
  logic [15:0] time_next;

  always_comb begin
    served = g2_valid & found;
    slot = '0;
    last = 1'b0;
    time_next = time_in;
    for (int j = 0; j < 4; j++) begin
      slot = slot | ({8{choice[j]}} & head_now[j]);
      last = last | (choice[j] & last_now[j]);
      if (choice[j]) begin
        time_next = finish_now[j];
      end
    end
  end

  assign link_rd_en = served;
  assign link_rd_addr = slot[5:0];

  assign clear_now_valid = served & last;
  assign clear_now_dest = g2_dest;
  assign clear_now_flows = choice;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      loop_finish[j] = finish_now[j][5:0];
    end
  end

  assign loop_time = time_in[5:0];

  // G3 register
  logic g3_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      g3_valid <= 1'b0;
    end else begin
      g3_valid <= g2_valid;
    end
  end

  voq_clock_gate u_cg_g3 (
    .clk         (clk),
    .enable      (g2_valid),
    .test_enable (test_mode),
    .gated_clk   (g3_clk)
  );

  always_ff @(posedge g3_clk) begin
    g3_served <= served;
    g3_last <= last;
    g3_choice <= choice;
    g3_slot <= slot;
    g3_dest <= g2_dest;
    g3_time <= time_next;
    g3_stamped <= (again ? 4'd0 : g2_stamped) | arrival_new;
    for (int j = 0; j < 4; j++) begin
      g3_head[j] <= head_now[j];
      g3_sent[j] <= choice[j] ? sent_in[j] + 16'd1 : sent_in[j];
      if (choice[j] && last) begin
        g3_calendar[j] <= '0;
        g3_finish[j] <= finish_now[j];
      end else if (choice[j]) begin
        g3_calendar[j] <= 64'd1 << reinsert_now[j][5:0];
        g3_finish[j] <= reinsert_now[j];
      end else begin
        g3_calendar[j] <= calendar_now[j];
        g3_finish[j] <= finish_now[j];
      end
    end
  end

  // register reads see the row as the loop stage has it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_done <= 1'b0;
    end else begin
      probe_done <= g2_probe;
    end
  end

  always_ff @(posedge clk) begin
    if (g2_probe) begin
      probe_data <= g2_kind ? {sent_in[g2_member], finish_in[g2_member]} : {26'd0, g2_increment[g2_member]};
    end
  end

endmodule
