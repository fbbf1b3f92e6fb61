package voq_slice_ref_pkg;

  localparam int unsigned ID_VALUE = 32'h564F_5131;

  localparam int ADDR_ID = 'h000;
  localparam int ADDR_STATUS = 'h001;
  localparam int ADDR_ERROR = 'h002;
  localparam int ADDR_BIST_CTRL = 'h003;
  localparam int ADDR_BIST_STATUS = 'h004;
  localparam int ADDR_CELLS_IN = 'h005;
  localparam int ADDR_CELLS_OUT = 'h006;
  localparam int ADDR_DEST_STATE = 'h040;
  localparam int ADDR_FLOW_INCREMENT = 'h100;
  localparam int ADDR_FLOW_GRANT_STATE = 'h200;
  localparam int ADDR_FLOW_ENQ_STATE = 'h300;

  localparam int ERROR_EMPTY_GRANT = 0;
  localparam int ERROR_FLOW_RANGE = 1;
  localparam int ERROR_EARLY_GRANT = 2;
  localparam int ERROR_BIST = 3;

  localparam int GRANT_LATENCY = 6;
  localparam int UPDATE_LATENCY = 2;
  localparam int GRANT_SIDE_READ = 5;
  localparam int VISIBLE_AFTER = 2;
  localparam int DEFAULT_INCREMENT = 16;

  // grant rule of the top
  localparam int LANE_LAG = 4;
  localparam int DEEP_COUNT = 6;
  localparam int GRANT_WINDOW = 5;

  typedef enum logic [1:0] {
    FLOW_IDLE,
    FLOW_PENDING,
    FLOW_SCHEDULED
  } flow_state_t;

  typedef struct {
    logic [511:0] data;
    int unsigned serial;
    longint arrival;
    int flow;
  } cell_t;

  typedef struct {
    longint cycle;
    int flow;
    logic [511:0] data;
    int unsigned serial;
  } egress_t;

  typedef struct {
    longint cycle;
    int dest;
  } update_t;

  typedef struct {
    longint cycle;
    int unsigned value;
  } stamp_t;

  class voq_slice_model;

    int destinations;
    int flows;

    logic [5:0] increment[256];
    logic [15:0] finish[256];
    logic [15:0] sent[256];
    logic [15:0] received[256];
    flow_state_t state[256];
    cell_t list[256][$];

    logic [15:0] vt[64];
    logic [3:0] bucket[64][64];
    int count[64];

    cell_t arriving[$];
    update_t unreported[$];
    egress_t egress[$];
    update_t grant_updates[$];
    longint last_grant_cycle;

    logic [3:0] error;
    int unsigned cells_in;
    int unsigned cells_out;
    int stored;
    logic [31:0] bist_status;

    stamp_t history[1024][$];

    function new(int destinations);
      this.destinations = destinations;
      flows = 4 * destinations;
      reset(0);
    endfunction

    // power-up and core reset
    function void reset(longint cycle);
      for (int f = 0; f < 256; f++) begin
        increment[f] = DEFAULT_INCREMENT;
        finish[f] = 0;
        sent[f] = 0;
        received[f] = 0;
        state[f] = FLOW_IDLE;
        list[f].delete();
      end
      for (int d = 0; d < 64; d++) begin
        vt[d] = 0;
        count[d] = 0;
        for (int b = 0; b < 64; b++)
          bucket[d][b] = 0;
      end
      arriving.delete();
      unreported.delete();
      egress.delete();
      grant_updates.delete();
      last_grant_cycle = -100;
      error = 0;
      cells_in = 0;
      cells_out = 0;
      stored = 0;
      bist_status = 0;
      for (int a = 0; a < 1024; a++)
        history[a].delete();
      note_all(cycle);
    endfunction

    // initialization after a memory test: flow state and calendar cleared, weights back to default
    function void reinitialize(longint cycle);
      for (int d = 0; d < 64; d++) begin
        vt[d] = 0;
        note_dest(d, cycle);
      end
      for (int f = 0; f < 256; f++) begin
        increment[f] = DEFAULT_INCREMENT;
        finish[f] = 0;
        sent[f] = 0;
        received[f] = 0;
        note_flow(f, cycle);
      end
    endfunction

    // register history
    function void note(int address, longint cycle, int unsigned value);
      int last;
      last = history[address].size() - 1;
      if (last >= 0 && history[address][last].value == value)
        return;
      if (last >= 0 && history[address][last].cycle == cycle)
        history[address][last].value = value;
      else
        history[address].push_back('{cycle: cycle, value: value});
      if (history[address].size() > 256)
        void'(history[address].pop_front());
    endfunction

    function int unsigned dest_state(int d);
      return {7'b0, 9'(count[d]), vt[d]};
    endfunction

    function void note_dest(int d, longint cycle);
      note(ADDR_DEST_STATE + d, cycle, dest_state(d));
    endfunction

    function void note_flow(int f, longint cycle);
      note(ADDR_FLOW_INCREMENT + f, cycle, {26'b0, increment[f]});
      note(ADDR_FLOW_GRANT_STATE + f, cycle, {sent[f], finish[f]});
      note(ADDR_FLOW_ENQ_STATE + f, cycle, {16'b0, received[f]});
    endfunction

    function void note_counters(longint cycle);
      note(ADDR_ERROR, cycle, {28'b0, error});
      note(ADDR_BIST_STATUS, cycle, bist_status);
      note(ADDR_CELLS_IN, cycle, cells_in);
      note(ADDR_CELLS_OUT, cycle, cells_out);
    endfunction

    function void note_all(longint cycle);
      note_counters(cycle);
      for (int d = 0; d < 64; d++)
        note_dest(d, cycle);
      for (int f = 0; f < 256; f++)
        note_flow(f, cycle);
    endfunction

    // true when the register held value at some cycle in [first, last]
    function bit held(int address, int unsigned value, longint first, longint last);
      int size;
      longint ends;
      size = history[address].size();
      for (int i = 0; i < size; i++) begin
        ends = (i + 1 < size) ? history[address][i + 1].cycle - 1 : last;
        if (history[address][i].value == value && ends >= first && history[address][i].cycle <= last)
          return 1;
      end
      return 0;
    endfunction

    function bit held_field(int address, int unsigned value, int unsigned mask, longint first, longint last);
      int size;
      longint ends;
      size = history[address].size();
      for (int i = 0; i < size; i++) begin
        ends = (i + 1 < size) ? history[address][i + 1].cycle - 1 : last;
        if ((history[address][i].value & mask) == (value & mask) && ends >= first && history[address][i].cycle <= last)
          return 1;
      end
      return 0;
    endfunction

    function int unsigned current(int address);
      int size;
      size = history[address].size();
      return size == 0 ? 0 : history[address][size - 1].value;
    endfunction

    function bit memory_backed(int address);
      return address >= ADDR_FLOW_INCREMENT;
    endfunction

    function bit mapped(int address);
      if (address <= ADDR_CELLS_OUT)
        return 1;
      if (address >= ADDR_DEST_STATE && address < ADDR_DEST_STATE + destinations)
        return 1;
      if (address >= ADDR_FLOW_INCREMENT)
        return (address & 'hff) < flows;
      return 0;
    endfunction

    // ingress transfer
    function void arrive(longint cycle, int flow, logic [511:0] data, int unsigned serial);
      if (flow >= flows) begin
        error[ERROR_FLOW_RANGE] = 1;
        note(ADDR_ERROR, cycle, {28'b0, error});
        return;
      end
      cells_in++;
      note(ADDR_CELLS_IN, cycle, cells_in);
      received[flow]++;
      note_flow(flow, cycle);
      arriving.push_back('{data: data, serial: serial, arrival: cycle, flow: flow});
      unreported.push_back('{cycle: cycle, dest: flow / 4});
      stored++;
    endfunction

    // lag rule: a cell joins its flow for grants sampled two cycles after its transfer
    function void make_visible(longint cycle);
      cell_t entry;
      while (arriving.size() > 0 && arriving[0].arrival + VISIBLE_AFTER <= cycle) begin
        entry = arriving.pop_front();
        if (state[entry.flow] == FLOW_IDLE)
          state[entry.flow] = FLOW_PENDING;
        list[entry.flow].push_back(entry);
      end
    endfunction

    function bit has_visible(int d);
      for (int i = 0; i < 4; i++)
        if (state[4 * d + i] != FLOW_IDLE)
          return 1;
      return 0;
    endfunction

    function int visible_cells(int d);
      int total;
      total = 0;
      for (int i = 0; i < 4; i++)
        total += list[4 * d + i].size();
      return total;
    endfunction

    // one grant; returns the served flow, or -1 when dropped
    function int grant(longint cycle, int d, output string complaint);
      int chosen;
      int f;
      logic [5:0] start;
      logic [5:0] b;
      logic [15:0] distance;
      cell_t entry;
      complaint = "";
      last_grant_cycle = cycle;
      make_visible(cycle);
      if (!has_visible(d)) begin
        error[ERROR_EMPTY_GRANT] = 1;
        note(ADDR_ERROR, cycle, {28'b0, error});
        return -1;
      end

      // stamp the pending flows
      for (int i = 0; i < 4; i++) begin
        f = 4 * d + i;
        if (state[f] == FLOW_PENDING) begin
          finish[f] = vt[d] + 16'(increment[f]);
          bucket[d][finish[f][5:0]][i] = 1;
          state[f] = FLOW_SCHEDULED;
        end
      end

      // first occupied bucket at or after vt, lowest flow in it
      chosen = -1;
      start = vt[d][5:0];
      for (int k = 0; k < 64 && chosen < 0; k++) begin
        b = start + 6'(k);
        for (int i = 0; i < 4 && chosen < 0; i++)
          if (bucket[d][b][i])
            chosen = i;
      end
      f = 4 * d + chosen;
      distance = finish[f] - vt[d];
      if (finish[f][5:0] != b || distance > 63)
        $sformat(complaint, "reference calendar broken: flow %0d finish %0d vt %0d bucket %0d", f, finish[f], vt[d], b);

      // serve the head cell
      bucket[d][b][chosen] = 0;
      entry = list[f].pop_front();
      egress.push_back('{cycle: cycle + GRANT_LATENCY, flow: f, data: entry.data, serial: entry.serial});
      vt[d] = finish[f];
      sent[f]++;
      cells_out++;
      if (list[f].size() > 0) begin
        finish[f] = finish[f] + 16'(increment[f]);
        bucket[d][finish[f][5:0]][chosen] = 1;
      end else begin
        state[f] = FLOW_IDLE;
      end
      grant_updates.push_back('{cycle: cycle + UPDATE_LATENCY, dest: d});

      for (int i = 0; i < 4; i++)
        note_flow(4 * d + i, cycle);
      note_dest(d, cycle);
      note(ADDR_CELLS_OUT, cycle, cells_out);
      return f;
    endfunction

    function void early_grant(longint cycle);
      error[ERROR_EARLY_GRANT] = 1;
      note(ADDR_ERROR, cycle, {28'b0, error});
    endfunction

    function void clear_errors(longint cycle, logic [3:0] mask);
      error &= ~mask;
      note(ADDR_ERROR, cycle, {28'b0, error});
    endfunction

    function void write_increment(longint cycle, int f, logic [5:0] value);
      increment[f] = (value == 0) ? 6'd1 : value;
      note_flow(f, cycle);
    endfunction

    function void count_change(longint cycle, int d, int delta);
      count[d] += delta;
      note_dest(d, cycle);
    endfunction

    function void egressed(longint cycle);
      stored--;
    endfunction

    function void bist_started(longint cycle);
      bist_status = 0;
      note(ADDR_BIST_STATUS, cycle, bist_status);
    endfunction

    function void bist_failed(longint cycle);
      error[ERROR_BIST] = 1;
      note(ADDR_ERROR, cycle, {28'b0, error});
    endfunction

    function void bist_finished(longint cycle, logic [31:0] status);
      bist_status = status;
      note(ADDR_BIST_STATUS, cycle, bist_status);
      reinitialize(cycle);
    endfunction

    function bit idle_state(longint cycle);
      return stored == 0 && egress.size() == 0 && cycle >= last_grant_cycle + GRANT_LATENCY;
    endfunction

  endclass

endpackage
