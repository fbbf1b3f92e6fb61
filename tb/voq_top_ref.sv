class voq_top_ref;

  localparam int SLICES = 8;
  localparam int DESTINATIONS = 32;
  localparam int FLOWS = 256;
  localparam int CREDIT_MAX = 4095;
  localparam int DEBT_MAX = 32768;
  localparam int GRANT_TO_EGRESS = 6;
  localparam int VISIBLE_AFTER = 2;
  localparam int CREDIT_TO_GRANT = 4;
  localparam int CREDIT_TO_EGRESS = CREDIT_TO_GRANT + GRANT_TO_EGRESS;

  // cells held, oldest first
  int unsigned cell_seq  [SLICES][FLOWS][$];
  longint      cell_time [SLICES][FLOWS][$];

  int unsigned received  [SLICES][FLOWS];
  int unsigned sent      [SLICES][FLOWS];
  int unsigned cells_in  [SLICES];
  int unsigned cells_out [SLICES];

  // weighted fair queuing state of each slice
  bit [15:0] vt        [SLICES][DESTINATIONS];
  bit [15:0] finish    [SLICES][FLOWS];
  bit        scheduled [SLICES][FLOWS];
  bit [5:0]  increment [SLICES][FLOWS];
  bit        check_order;

  // credits
  int        held [DESTINATIONS];
  int        owed [DESTINATIONS];
  bit        waiting_echo;
  bit [15:0] marker_number;
  longint    word_time  [$];
  int        word_dest  [$];
  int        word_count [$];
  longint    loss_cycle;
  int        credits_taken [DESTINATIONS];

  // top ERROR bits as the events set them
  bit [4:0]  top_error;

  function new();
    check_order = 1;
    top_error = '0;
    loss_cycle = -1000;
    reset_core();
  endfunction

  static function logic [511:0] cell_data(int slice, int flow, int seq);
    logic [31:0] word;
    logic [511:0] data;
    data[31:0] = {4'hA, slice[3:0], flow[7:0], seq[15:0]};
    for (int k = 1; k < 16; k++) begin
      word = (slice * 32'h01000193) ^ (flow * 32'h9E3779B1) ^ (seq * 32'h85EBCA6B) ^ (k * 32'hC2B2AE35);
      word = word ^ (word >> 15);
      word = word * 32'h2C1B3C6D;
      word = word ^ (word >> 12);
      word = word * 32'h297A2D39;
      word = word ^ (word >> 15);
      data[32*k +: 32] = word;
    end
    return data;
  endfunction

  function void reset_slice(int s);
    for (int f = 0; f < FLOWS; f++) begin
      cell_seq[s][f].delete();
      cell_time[s][f].delete();
      received[s][f] = 0;
      sent[s][f] = 0;
      finish[s][f] = '0;
      scheduled[s][f] = 0;
      increment[s][f] = 6'd16;
    end
    for (int d = 0; d < DESTINATIONS; d++)
      vt[s][d] = '0;
    cells_in[s] = 0;
    cells_out[s] = 0;
  endfunction

  function void reset_core();
    for (int s = 0; s < SLICES; s++)
      reset_slice(s);
    for (int d = 0; d < DESTINATIONS; d++) begin
      held[d] = 0;
      owed[d] = 0;
      credits_taken[d] = 0;
    end
    word_time.delete();
    word_dest.delete();
    word_count.delete();
    waiting_echo = 1;
  endfunction

  // ingress

  function void arrival(int s, int f, int seq, longint t);
    cell_seq[s][f].push_back(seq);
    cell_time[s][f].push_back(t);
    received[s][f]++;
    cells_in[s]++;
  endfunction

  function int held_cells(int s);
    int n = 0;
    for (int f = 0; f < FLOWS; f++)
      n += cell_seq[s][f].size();
    return n;
  endfunction

  function int dest_cells(int s, int d);
    int n = 0;
    for (int k = 0; k < 4; k++)
      n += cell_seq[s][4 * d + k].size();
    return n;
  endfunction

  function bit visible(int s, int f, longint g);
    return cell_seq[s][f].size() != 0 && cell_time[s][f][0] <= g - VISIBLE_AFTER;
  endfunction

  // scheduler link, one sampled word

  function void credit_word(longint r, logic valid, logic [63:0] data);
    bit echo = 0;
    if (!valid)
      return;
    for (int j = 0; j < 2; j++)
      if (data[32 * j + 31] && data[32 * j + 30] && data[32 * j +: 16] == marker_number)
        echo = 1;
    if (waiting_echo) begin
      if (echo)
        waiting_echo = 0;
      return;
    end
    for (int j = 0; j < 2; j++)
      if (data[32 * j + 31] && !data[32 * j + 30] && data[32 * j + 16 +: 6] < DESTINATIONS
          && data[32 * j +: 8] != 0) begin
        word_time.push_back(r);
        word_dest.push_back(data[32 * j + 16 +: 6]);
        word_count.push_back(data[32 * j +: 8]);
      end
  endfunction

  function void add_credits(int d, int n);
    int paid;
    credits_taken[d] += n;
    paid = n < owed[d] ? n : owed[d];
    owed[d] -= paid;
    n -= paid;
    if (held[d] + n > CREDIT_MAX) begin
      held[d] = CREDIT_MAX;
      top_error[0] = 1;
    end else
      held[d] += n;
  endfunction

  // a debt is held up to its bound, and one that would pass it sets the overflow bit
  function void owe(int d, int n);
    if (owed[d] + n > DEBT_MAX) begin
      owed[d] = DEBT_MAX;
      top_error[0] = 1;
    end else
      owed[d] += n;
  endfunction

  // credits sampled in cycle r may serve a grant whose egress is in r + 10 or later
  function void apply_credits(longint c);
    while (word_time.size() != 0 && word_time[0] <= c - CREDIT_TO_EGRESS) begin
      add_credits(word_dest[0], word_count[0]);
      void'(word_time.pop_front());
      void'(word_dest.pop_front());
      void'(word_count.pop_front());
    end
  endfunction

  function void apply_all_credits();
    apply_credits(64'sh3fff_ffff_ffff_ffff);
  endfunction

  static function string append(string first, string second);
    if (first.len() == 0)
      return second;
    return {first, "; ", second};
  endfunction

  // egress of one cell; returns an empty string when it is the expected one

  function string egress(int s, int f, logic [511:0] data, longint e);
    string message;
    int unsigned seq;
    logic [511:0] expected;
    int d = f >> 2;
    longint g = e - GRANT_TO_EGRESS;
    int best = -1;
    bit [15:0] best_distance;

    apply_credits(e);

    if (cell_seq[s][f].size() == 0)
      return $sformatf("slice %0d flow %0d sent a cell that is not held (word 0 %h)", s, f, data[31:0]);

    seq = cell_seq[s][f][0];
    expected = cell_data(s, f, seq);
    if (data !== expected)
      message = $sformatf("slice %0d flow %0d cell %0d: data %h..%h, expected %h..%h",
                          s, f, seq, data[511:480], data[31:0], expected[511:480], expected[31:0]);

    // stamping and choice
    for (int k = 0; k < 4; k++) begin
      int ff = 4 * d + k;
      if (!scheduled[s][ff] && visible(s, ff, g)) begin
        finish[s][ff] = vt[s][d] + 16'(increment[s][ff]);
        scheduled[s][ff] = 1;
      end
    end
    for (int k = 0; k < 4; k++) begin
      int ff = 4 * d + k;
      bit [15:0] distance = finish[s][ff] - vt[s][d];
      if (scheduled[s][ff] && (best < 0 || distance < best_distance)) begin
        best = ff;
        best_distance = distance;
      end
    end
    if (!visible(s, f, g))
      message = append(message, $sformatf("slice %0d flow %0d cell %0d sent for a grant in cycle %0d, transferred in cycle %0d",
                                        s, f, seq, g, cell_time[s][f][0]));
    else if (check_order && best != f)
      message = append(message, $sformatf("slice %0d destination %0d: grant in cycle %0d sent flow %0d, expected flow %0d (vt %0d)",
                                        s, d, g, f, best, vt[s][d]));

    // follow what was sent, so that one fault gives one message
    if (!scheduled[s][f])
      finish[s][f] = vt[s][d] + 16'(increment[s][f]);
    vt[s][d] = finish[s][f];
    void'(cell_seq[s][f].pop_front());
    void'(cell_time[s][f].pop_front());
    sent[s][f]++;
    cells_out[s]++;
    if (visible(s, f, g)) begin
      finish[s][f] += 16'(increment[s][f]);
      scheduled[s][f] = 1;
    end else
      scheduled[s][f] = 0;

    // credit of the grant
    if (held[d] > 0)
      held[d]--;
    else if (e - loss_cycle < 16) begin
      owe(d, 1);
      top_error[4] = 1;
    end else
      message = append(message, $sformatf("destination %0d granted to slice %0d without a credit", d, s));
    return message;
  endfunction

  // loss of VDD_SW: the cells of slices 4 to 7 are gone, and so is one credit for each
  function void supply_loss(longint c);
    int lost [DESTINATIONS];
    apply_all_credits();
    loss_cycle = c;
    for (int d = 0; d < DESTINATIONS; d++)
      lost[d] = 0;
    for (int s = 4; s < SLICES; s++)
      for (int f = 0; f < FLOWS; f++)
        lost[f >> 2] += cell_seq[s][f].size();
    for (int d = 0; d < DESTINATIONS; d++) begin
      int taken = lost[d] < held[d] ? lost[d] : held[d];
      held[d] -= taken;
      owe(d, lost[d] - taken);
      if (lost[d] > taken)
        top_error[4] = 1;
    end
    for (int s = 4; s < SLICES; s++)
      reset_slice(s);
    top_error[1] = 1;
  endfunction

  // expected register values

  function logic [31:0] dest_state(int s, int d);
    return {7'd0, 9'(dest_cells(s, d)), vt[s][d]};
  endfunction

  function logic [31:0] flow_grant_state(int s, int f);
    return {sent[s][f][15:0], finish[s][f]};
  endfunction

  function logic [31:0] flow_enq_state(int s, int f);
    return {16'd0, received[s][f][15:0]};
  endfunction

  function logic [31:0] credits(int d);
    return 32'(held[d]);
  endfunction

endclass
