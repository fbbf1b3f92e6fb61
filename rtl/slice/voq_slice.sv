module voq_slice #(
  parameter int DESTINATIONS = 32
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic         ing_valid,
  output logic         ing_ready,
  input  logic [7:0]   ing_flow,
  input  logic [511:0] ing_data,

  output logic         egr_valid,
  output logic [7:0]   egr_flow,
  output logic [511:0] egr_data,

  input  logic         gnt_valid,
  input  logic [5:0]   gnt_dest,

  output logic [1:0]   req_valid,
  output logic [11:0]  req_dest,
  output logic [1:0]   req_any,
  output logic [1:0]   req_deep,

  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [9:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_done,
  output logic [31:0]  cfg_rdata,

  output logic         sts_ready,
  output logic         sts_empty,
  output logic         sts_error
);

  // scan chains are stitched after placement
  assign scan_out = '0;

  logic clk;
  logic rst_n;

  assign clk = clk_core;
  assign rst_n = rst_core_n;

  // control
  logic       ready;
  logic       init_active;
  logic [6:0] init_row;

  // allocator
  logic [7:0] take_slot;
  logic       space;
  logic       all_free;

  // enqueue
  logic         arrival;
  logic         flow_error;
  logic         capture_valid;
  logic         write_valid;
  logic         enqueue_busy;
  logic         enqueue_full;
  logic [3:0]   data_wr_en;
  logic [5:0]   data_wr_addr;
  logic [511:0] data_wr_data;
  logic         tail_a_rd_en;
  logic [6:0]   tail_a_rd_addr;
  logic [63:0]  tail_a_rd_data;
  logic         tail_a_wr_en;
  logic [6:0]   tail_a_wr_addr;
  logic [63:0]  tail_a_wr_data;
  logic [63:0]  tail_a_wr_mask;
  logic         tail_b_wr_en;
  logic [6:0]   tail_b_wr_addr;
  logic [63:0]  tail_b_wr_data;
  logic [63:0]  tail_b_wr_mask;
  logic         link_wr_en;
  logic [5:0]   link_wr_addr;
  logic [63:0]  link_wr_data;
  logic [63:0]  link_wr_mask;
  logic         weight_wr_en;
  logic [5:0]   weight_wr_addr;
  logic [63:0]  weight_wr_data;
  logic [63:0]  weight_wr_mask;
  logic         lookup_valid;
  logic [7:0]   lookup_flow;
  logic         lookup_backlogged;
  logic         link_valid;
  logic [7:0]   link_flow;
  logic         write_cell;
  logic         write_activate;
  logic [7:0]   write_flow;
  logic [7:0]   write_slot;
  logic [7:0]   write_received;
  logic         written_cell;
  logic         written_link;
  logic [7:0]   written_flow;
  logic [7:0]   written_slot;
  logic [7:0]   written_tail;
  logic [7:0]   written_received;
  logic         weight_last_valid;
  logic [7:0]   weight_last_flow;
  logic [15:0]  weight_last_field;
  logic [15:0]  weight_last_mask;

  // register requests
  logic        probe_request;
  logic [7:0]  probe_flow;
  logic        probe_kind;
  logic        probe_taken;
  logic        probe_done;
  logic [31:0] probe_data;
  logic        received_request;
  logic [7:0]  received_flow;
  logic        received_taken;
  logic        received_done;
  logic [15:0] received_count;
  logic        increment_request;
  logic [7:0]  increment_flow;
  logic [5:0]  increment_value;
  logic        increment_done;
  logic [5:0]  register_dest;
  logic [15:0] register_time;
  logic [8:0]  register_count;

  // grant pipeline
  logic             grant_valid;
  logic [5:0]       grant_dest;
  logic             grant_served;
  logic             error_not_ready;
  logic             error_range;
  logic             error_empty;
  logic             read_busy;
  logic             write_busy;
  logic             state_rd_en;
  logic [5:0]       state_rd_addr;
  logic [63:0]      head_rd_data;
  logic [63:0]      weight_rd_data;
  logic [63:0]      finish_rd_data;
  logic [63:0]      sent_rd_data;
  logic [63:0]      tail_b_rd_data;
  logic [3:0][63:0] calendar_rd_data;
  logic [5:0]       time_dest;
  logic [15:0]      time_value;
  logic [5:0]       pending_dest;
  logic [3:0]       pending_row;
  logic [3:0][5:0]  loop_finish;
  logic [5:0]       loop_time;

  logic             g2_valid;
  logic             g2_probe;
  logic             g2_kind;
  logic [1:0]       g2_member;
  logic [5:0]       g2_dest;
  logic             g2_repeat;
  logic [3:0][63:0] g2_calendar;
  logic [3:0][7:0]  g2_head;
  logic [3:0][15:0] g2_finish;
  logic [3:0][15:0] g2_reinsert;
  logic [3:0][15:0] g2_sent;
  logic [3:0][7:0]  g2_received;
  logic [3:0][5:0]  g2_increment;
  logic [3:0]       g2_stamped;
  logic [15:0]      g2_time;
  logic [4:0][5:0]  g2_bucket;
  logic             g2_arrival;
  logic [1:0]       g2_arrival_member;
  logic [5:0]       g2_arrival_increment;

  logic             link_rd_en;
  logic [5:0]       link_rd_addr;
  logic [63:0]      link_rd_data;
  logic [7:0]       link_head;
  logic             clear_now_valid;
  logic [5:0]       clear_now_dest;
  logic [3:0]       clear_now_flows;

  logic             g3_valid;
  logic             g3_served;
  logic             g3_last;
  logic [3:0]       g3_choice;
  logic [7:0]       g3_slot;
  logic [5:0]       g3_dest;
  logic [3:0][63:0] g3_calendar;
  logic [3:0][7:0]  g3_head;
  logic [3:0][15:0] g3_finish;
  logic [3:0][15:0] g3_sent;
  logic [15:0]      g3_time;
  logic [3:0]       g3_stamped;

  logic             state_wr_en;
  logic [5:0]       state_wr_addr;
  logic [63:0]      head_wr_data;
  logic [63:0]      finish_wr_data;
  logic [63:0]      sent_wr_data;
  logic [3:0][63:0] calendar_wr_data;
  logic             stamp_valid;
  logic             last_valid;
  logic [7:0]       last_flow;
  logic             data_rd_valid;
  logic [1:0]       data_rd_bank;
  logic [5:0]       data_rd_addr;
  logic [3:0][511:0] data_rd_data;
  logic [3:0][7:0]  row4_head;
  logic             row5_valid;
  logic [5:0]       row5_dest;
  logic [3:0][63:0] row5_calendar;
  logic [3:0][7:0]  row5_head;
  logic [3:0][15:0] row5_finish;
  logic [3:0][15:0] row5_sent;

  // memory test
  logic        bist_start;
  logic        bist_busy;
  logic        bist_done;
  logic        bist_fail;
  logic [4:0]  bist_fail_index;
  logic [18:0] bist_sel;
  logic        bist_wr;
  logic        bist_rd;
  logic [6:0]  bist_addr;
  logic [1:0]  bist_wpat;
  logic        bist_check;
  logic [1:0]  bist_rpat;
  logic [18:0] bist_fail_macro;

  voq_slice_registers #(
    .DESTINATIONS (DESTINATIONS)
  ) u_registers (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .cfg_valid         (cfg_valid),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_done          (cfg_done),
    .cfg_rdata         (cfg_rdata),
    .probe_request     (probe_request),
    .probe_flow        (probe_flow),
    .probe_kind        (probe_kind),
    .probe_taken       (probe_taken),
    .probe_done        (probe_done),
    .probe_data        (probe_data),
    .received_request  (received_request),
    .received_flow     (received_flow),
    .received_taken    (received_taken),
    .received_done     (received_done),
    .received_count    (received_count),
    .increment_request (increment_request),
    .increment_flow    (increment_flow),
    .increment_value   (increment_value),
    .increment_done    (increment_done),
    .register_dest     (register_dest),
    .register_time     (register_time),
    .register_count    (register_count),
    .enqueue_busy      (enqueue_busy),
    .enqueue_full      (enqueue_full),
    .grant_busy        (gnt_valid | read_busy | g2_valid | write_busy),
    .all_free          (all_free),
    .space             (space),
    .arrival           (arrival),
    .stored            (capture_valid),
    .sent              (egr_valid),
    .error_empty       (error_empty),
    .error_flow        (flow_error),
    .error_not_ready   (error_not_ready),
    .error_range       (error_range),
    .bist_busy         (bist_busy),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail),
    .bist_fail_index   (bist_fail_index),
    .bist_start        (bist_start),
    .ready             (ready),
    .init_active       (init_active),
    .init_row          (init_row),
    .ing_ready         (ing_ready),
    .sts_ready         (sts_ready),
    .sts_empty         (sts_empty),
    .sts_error         (sts_error)
  );

  voq_slice_alloc u_alloc (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .init_active   (init_active),
    .write_valid   (write_valid),
    .read_valid    (data_rd_valid),
    .read_bank     (data_rd_bank),
    .release_valid (data_rd_valid),
    .release_slot  ({data_rd_bank, data_rd_addr}),
    .capture_valid (capture_valid),
    .ready_now     (ing_ready),
    .take_slot     (take_slot),
    .space         (space),
    .all_free      (all_free)
  );

  voq_slice_enqueue #(
    .DESTINATIONS (DESTINATIONS)
  ) u_enqueue (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .init_active       (init_active),
    .init_row          (init_row),
    .ing_valid         (ing_valid),
    .ing_ready         (ing_ready),
    .ing_flow          (ing_flow),
    .ing_data          (ing_data),
    .arrival           (arrival),
    .flow_error        (flow_error),
    .capture_valid     (capture_valid),
    .write_valid       (write_valid),
    .busy              (enqueue_busy),
    .full              (enqueue_full),
    .take_slot         (take_slot),
    .data_wr_en        (data_wr_en),
    .data_wr_addr      (data_wr_addr),
    .data_wr_data      (data_wr_data),
    .tail_a_rd_en      (tail_a_rd_en),
    .tail_a_rd_addr    (tail_a_rd_addr),
    .tail_a_rd_data    (tail_a_rd_data),
    .tail_a_wr_en      (tail_a_wr_en),
    .tail_a_wr_addr    (tail_a_wr_addr),
    .tail_a_wr_data    (tail_a_wr_data),
    .tail_a_wr_mask    (tail_a_wr_mask),
    .tail_b_wr_en      (tail_b_wr_en),
    .tail_b_wr_addr    (tail_b_wr_addr),
    .tail_b_wr_data    (tail_b_wr_data),
    .tail_b_wr_mask    (tail_b_wr_mask),
    .link_wr_en        (link_wr_en),
    .link_wr_addr      (link_wr_addr),
    .link_wr_data      (link_wr_data),
    .link_wr_mask      (link_wr_mask),
    .weight_wr_en      (weight_wr_en),
    .weight_wr_addr    (weight_wr_addr),
    .weight_wr_data    (weight_wr_data),
    .weight_wr_mask    (weight_wr_mask),
    .lookup_valid      (lookup_valid),
    .lookup_flow       (lookup_flow),
    .lookup_backlogged (lookup_backlogged),
    .clear_now_valid   (clear_now_valid),
    .clear_now_dest    (clear_now_dest),
    .clear_now_flows   (clear_now_flows),
    .clear_last_valid  (last_valid),
    .clear_last_flow   (last_flow),
    .link_valid        (link_valid),
    .link_flow         (link_flow),
    .write_cell        (write_cell),
    .write_activate    (write_activate),
    .write_flow        (write_flow),
    .write_slot        (write_slot),
    .write_received    (write_received),
    .written_cell      (written_cell),
    .written_link      (written_link),
    .written_flow      (written_flow),
    .written_slot      (written_slot),
    .written_tail      (written_tail),
    .written_received  (written_received),
    .weight_last_valid (weight_last_valid),
    .weight_last_flow  (weight_last_flow),
    .weight_last_field (weight_last_field),
    .weight_last_mask  (weight_last_mask),
    .increment_request (increment_request),
    .increment_flow    (increment_flow),
    .increment_value   (increment_value),
    .increment_done    (increment_done),
    .received_request  (received_request),
    .received_flow     (received_flow),
    .received_taken    (received_taken),
    .received_done     (received_done),
    .received_count    (received_count)
  );

  voq_slice_flow_bits #(
    .DESTINATIONS (DESTINATIONS)
  ) u_flow_bits (
    .clk             (clk),
    .test_mode       (test_mode),
    .init_active     (init_active),
    .set_valid       (write_activate),
    .set_flow        (write_flow),
    .stamp_valid     (stamp_valid),
    .stamp_dest      (g3_dest),
    .stamp_flows     (g3_stamped),
    .last_valid      (last_valid),
    .last_flow       (last_flow),
    .pending_dest    (pending_dest),
    .pending_row     (pending_row),
    .backlogged_flow (lookup_flow),
    .backlogged_bit  (lookup_backlogged)
  );

  voq_slice_vtime #(
    .DESTINATIONS (DESTINATIONS)
  ) u_vtime (
    .clk           (clk),
    .test_mode     (test_mode),
    .init_active   (init_active),
    .write_valid   (g3_valid),
    .write_dest    (g3_dest),
    .write_time    (g3_time),
    .grant_dest    (time_dest),
    .grant_time    (time_value),
    .register_dest (register_dest),
    .register_time (register_time)
  );

  voq_slice_requests #(
    .DESTINATIONS (DESTINATIONS)
  ) u_requests (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .init_active    (init_active),
    .report_valid   (write_cell),
    .report_dest    (write_flow[7:2]),
    .grant_valid    (grant_valid),
    .grant_dest     (grant_dest),
    .grant_served   (grant_served),
    .lookup_valid   (lookup_valid),
    .lookup_dest    (lookup_flow[7:2]),
    .link_valid     (link_valid),
    .link_dest      (link_flow[7:2]),
    .req_valid      (req_valid),
    .req_dest       (req_dest),
    .req_any        (req_any),
    .req_deep       (req_deep),
    .register_dest  (register_dest),
    .register_count (register_count)
  );

  voq_slice_grant_read #(
    .DESTINATIONS (DESTINATIONS)
  ) u_grant_read (
    .clk                  (clk),
    .rst_n                (rst_n),
    .test_mode            (test_mode),
    .ready                (ready),
    .gnt_valid            (gnt_valid),
    .gnt_dest             (gnt_dest),
    .probe_request        (probe_request),
    .probe_flow           (probe_flow),
    .probe_kind           (probe_kind),
    .probe_taken          (probe_taken),
    .grant_valid          (grant_valid),
    .grant_dest           (grant_dest),
    .grant_served         (grant_served),
    .error_not_ready      (error_not_ready),
    .error_range          (error_range),
    .error_empty          (error_empty),
    .busy                 (read_busy),
    .state_rd_en          (state_rd_en),
    .state_rd_addr        (state_rd_addr),
    .head_rd_data         (head_rd_data),
    .weight_rd_data       (weight_rd_data),
    .finish_rd_data       (finish_rd_data),
    .sent_rd_data         (sent_rd_data),
    .tail_b_rd_data       (tail_b_rd_data),
    .calendar_rd_data     (calendar_rd_data),
    .time_dest            (time_dest),
    .time_value           (time_value),
    .pending_dest         (pending_dest),
    .pending_row          (pending_row),
    .link_valid           (link_valid),
    .link_flow            (link_flow),
    .write_cell           (write_cell),
    .write_activate       (write_activate),
    .write_flow           (write_flow),
    .write_received       (write_received),
    .written_cell         (written_cell),
    .written_flow         (written_flow),
    .written_received     (written_received),
    .write_slot           (write_slot),
    .weight_last_valid    (weight_last_valid),
    .weight_last_flow     (weight_last_flow),
    .weight_last_field    (weight_last_field),
    .weight_last_mask     (weight_last_mask),
    .row4_valid           (g3_valid),
    .row4_dest            (g3_dest),
    .row4_calendar        (g3_calendar),
    .row4_head            (row4_head),
    .row4_finish          (g3_finish),
    .row4_sent            (g3_sent),
    .row4_time            (g3_time),
    .row4_stamped         (g3_stamped),
    .row5_valid           (row5_valid),
    .row5_dest            (row5_dest),
    .row5_calendar        (row5_calendar),
    .row5_head            (row5_head),
    .row5_finish          (row5_finish),
    .row5_sent            (row5_sent),
    .loop_finish          (loop_finish),
    .loop_time            (loop_time),
    .g2_valid             (g2_valid),
    .g2_probe             (g2_probe),
    .g2_kind              (g2_kind),
    .g2_member            (g2_member),
    .g2_dest              (g2_dest),
    .g2_repeat            (g2_repeat),
    .g2_calendar          (g2_calendar),
    .g2_head              (g2_head),
    .g2_finish            (g2_finish),
    .g2_reinsert          (g2_reinsert),
    .g2_sent              (g2_sent),
    .g2_received          (g2_received),
    .g2_increment         (g2_increment),
    .g2_stamped           (g2_stamped),
    .g2_time              (g2_time),
    .g2_bucket            (g2_bucket),
    .g2_arrival           (g2_arrival),
    .g2_arrival_member    (g2_arrival_member),
    .g2_arrival_increment (g2_arrival_increment)
  );

  voq_slice_grant_loop u_grant_loop (
    .clk                  (clk),
    .rst_n                (rst_n),
    .test_mode            (test_mode),
    .g2_valid             (g2_valid),
    .g2_probe             (g2_probe),
    .g2_kind              (g2_kind),
    .g2_member            (g2_member),
    .g2_dest              (g2_dest),
    .g2_repeat            (g2_repeat),
    .g2_calendar          (g2_calendar),
    .g2_head              (g2_head),
    .g2_finish            (g2_finish),
    .g2_reinsert          (g2_reinsert),
    .g2_sent              (g2_sent),
    .g2_received          (g2_received),
    .g2_increment         (g2_increment),
    .g2_stamped           (g2_stamped),
    .g2_time              (g2_time),
    .g2_bucket            (g2_bucket),
    .g2_arrival           (g2_arrival),
    .g2_arrival_member    (g2_arrival_member),
    .g2_arrival_increment (g2_arrival_increment),
    .write_cell           (write_cell),
    .write_activate       (write_activate),
    .write_slot           (write_slot),
    .write_received       (write_received),
    .link_head            (link_head),
    .link_rd_en           (link_rd_en),
    .link_rd_addr         (link_rd_addr),
    .clear_now_valid      (clear_now_valid),
    .clear_now_dest       (clear_now_dest),
    .clear_now_flows      (clear_now_flows),
    .loop_finish          (loop_finish),
    .loop_time            (loop_time),
    .probe_done           (probe_done),
    .probe_data           (probe_data),
    .g3_valid             (g3_valid),
    .g3_served            (g3_served),
    .g3_last              (g3_last),
    .g3_choice            (g3_choice),
    .g3_slot              (g3_slot),
    .g3_dest              (g3_dest),
    .g3_calendar          (g3_calendar),
    .g3_head              (g3_head),
    .g3_finish            (g3_finish),
    .g3_sent              (g3_sent),
    .g3_time              (g3_time),
    .g3_stamped           (g3_stamped)
  );

  voq_slice_grant_write u_grant_write (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .init_active      (init_active),
    .init_row         (init_row),
    .g3_valid         (g3_valid),
    .g3_served        (g3_served),
    .g3_last          (g3_last),
    .g3_choice        (g3_choice),
    .g3_slot          (g3_slot),
    .g3_dest          (g3_dest),
    .g3_calendar      (g3_calendar),
    .g3_head          (g3_head),
    .g3_finish        (g3_finish),
    .g3_sent          (g3_sent),
    .g3_stamped       (g3_stamped),
    .link_rd_data     (link_rd_data),
    .written_link     (written_link),
    .written_tail     (written_tail),
    .written_slot     (written_slot),
    .link_head        (link_head),
    .state_wr_en      (state_wr_en),
    .state_wr_addr    (state_wr_addr),
    .head_wr_data     (head_wr_data),
    .finish_wr_data   (finish_wr_data),
    .sent_wr_data     (sent_wr_data),
    .calendar_wr_data (calendar_wr_data),
    .stamp_valid      (stamp_valid),
    .last_valid       (last_valid),
    .last_flow        (last_flow),
    .data_rd_valid    (data_rd_valid),
    .data_rd_bank     (data_rd_bank),
    .data_rd_addr     (data_rd_addr),
    .data_rd_data     (data_rd_data),
    .row4_head        (row4_head),
    .row5_valid       (row5_valid),
    .row5_dest        (row5_dest),
    .row5_calendar    (row5_calendar),
    .row5_head        (row5_head),
    .row5_finish      (row5_finish),
    .row5_sent        (row5_sent),
    .egr_valid        (egr_valid),
    .egr_flow         (egr_flow),
    .egr_data         (egr_data),
    .busy             (write_busy)
  );

  // cell data: four banks of two halves
  for (genvar k = 0; k < 4; k++) begin : g_bank
    logic       read;
    logic [5:0] addr;

    assign read = data_rd_valid & (data_rd_bank == 2'(k));
    assign addr = read ? data_rd_addr : data_wr_addr;

    for (genvar j = 0; j < 2; j++) begin : g_half
      voq_ram64x256 u_data (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .rd_en      (read),
        .wr_en      (data_wr_en[k]),
        .addr       (addr),
        .wdata      (data_wr_data[256 * j +: 256]),
        .rdata      (data_rd_data[k][256 * j +: 256]),
        .bist_sel   (bist_sel[2 * k + j]),
        .bist_wr    (bist_wr),
        .bist_rd    (bist_rd),
        .bist_addr  (bist_addr),
        .bist_wpat  (bist_wpat),
        .bist_check (bist_check),
        .bist_rpat  (bist_rpat),
        .bist_fail  (bist_fail_macro[2 * k + j])
      );
    end
  end

  voq_rf64x64 u_link (
    .clk        (clk),
    .test_mode  (test_mode),
    .rd_en      (link_rd_en),
    .rd_addr    (link_rd_addr),
    .rd_data    (link_rd_data),
    .wr_en      (link_wr_en),
    .wr_addr    (link_wr_addr),
    .wr_data    (link_wr_data),
    .wr_mask    (link_wr_mask),
    .bist_sel   (bist_sel[8]),
    .bist_wr    (bist_wr),
    .bist_rd    (bist_rd),
    .bist_addr  (bist_addr),
    .bist_wpat  (bist_wpat),
    .bist_check (bist_check),
    .bist_rpat  (bist_rpat),
    .bist_fail  (bist_fail_macro[8])
  );

  voq_rf64x64 u_head (
    .clk        (clk),
    .test_mode  (test_mode),
    .rd_en      (state_rd_en),
    .rd_addr    (state_rd_addr),
    .rd_data    (head_rd_data),
    .wr_en      (state_wr_en),
    .wr_addr    (state_wr_addr),
    .wr_data    (head_wr_data),
    .wr_mask    ('1),
    .bist_sel   (bist_sel[9]),
    .bist_wr    (bist_wr),
    .bist_rd    (bist_rd),
    .bist_addr  (bist_addr),
    .bist_wpat  (bist_wpat),
    .bist_check (bist_check),
    .bist_rpat  (bist_rpat),
    .bist_fail  (bist_fail_macro[9])
  );

  voq_rf64x64 u_weight (
    .clk        (clk),
    .test_mode  (test_mode),
    .rd_en      (state_rd_en),
    .rd_addr    (state_rd_addr),
    .rd_data    (weight_rd_data),
    .wr_en      (weight_wr_en),
    .wr_addr    (weight_wr_addr),
    .wr_data    (weight_wr_data),
    .wr_mask    (weight_wr_mask),
    .bist_sel   (bist_sel[10]),
    .bist_wr    (bist_wr),
    .bist_rd    (bist_rd),
    .bist_addr  (bist_addr),
    .bist_wpat  (bist_wpat),
    .bist_check (bist_check),
    .bist_rpat  (bist_rpat),
    .bist_fail  (bist_fail_macro[10])
  );

  voq_rf64x64 u_finish (
    .clk        (clk),
    .test_mode  (test_mode),
    .rd_en      (state_rd_en),
    .rd_addr    (state_rd_addr),
    .rd_data    (finish_rd_data),
    .wr_en      (state_wr_en),
    .wr_addr    (state_wr_addr),
    .wr_data    (finish_wr_data),
    .wr_mask    ('1),
    .bist_sel   (bist_sel[11]),
    .bist_wr    (bist_wr),
    .bist_rd    (bist_rd),
    .bist_addr  (bist_addr),
    .bist_wpat  (bist_wpat),
    .bist_check (bist_check),
    .bist_rpat  (bist_rpat),
    .bist_fail  (bist_fail_macro[11])
  );

  voq_rf64x64 u_sent (
    .clk        (clk),
    .test_mode  (test_mode),
    .rd_en      (state_rd_en),
    .rd_addr    (state_rd_addr),
    .rd_data    (sent_rd_data),
    .wr_en      (state_wr_en),
    .wr_addr    (state_wr_addr),
    .wr_data    (sent_wr_data),
    .wr_mask    ('1),
    .bist_sel   (bist_sel[12]),
    .bist_wr    (bist_wr),
    .bist_rd    (bist_rd),
    .bist_addr  (bist_addr),
    .bist_wpat  (bist_wpat),
    .bist_check (bist_check),
    .bist_rpat  (bist_rpat),
    .bist_fail  (bist_fail_macro[12])
  );

  voq_rf128x64 u_tail_a (
    .clk        (clk),
    .test_mode  (test_mode),
    .rd_en      (tail_a_rd_en),
    .rd_addr    (tail_a_rd_addr),
    .rd_data    (tail_a_rd_data),
    .wr_en      (tail_a_wr_en),
    .wr_addr    (tail_a_wr_addr),
    .wr_data    (tail_a_wr_data),
    .wr_mask    (tail_a_wr_mask),
    .bist_sel   (bist_sel[13]),
    .bist_wr    (bist_wr),
    .bist_rd    (bist_rd),
    .bist_addr  (bist_addr),
    .bist_wpat  (bist_wpat),
    .bist_check (bist_check),
    .bist_rpat  (bist_rpat),
    .bist_fail  (bist_fail_macro[13])
  );

  voq_rf128x64 u_tail_b (
    .clk        (clk),
    .test_mode  (test_mode),
    .rd_en      (state_rd_en),
    .rd_addr    ({1'b0, state_rd_addr}),
    .rd_data    (tail_b_rd_data),
    .wr_en      (tail_b_wr_en),
    .wr_addr    (tail_b_wr_addr),
    .wr_data    (tail_b_wr_data),
    .wr_mask    (tail_b_wr_mask),
    .bist_sel   (bist_sel[14]),
    .bist_wr    (bist_wr),
    .bist_rd    (bist_rd),
    .bist_addr  (bist_addr),
    .bist_wpat  (bist_wpat),
    .bist_check (bist_check),
    .bist_rpat  (bist_rpat),
    .bist_fail  (bist_fail_macro[14])
  );

  voq_rf64x64 u_cal0 (
    .clk        (clk),
    .test_mode  (test_mode),
    .rd_en      (state_rd_en),
    .rd_addr    (state_rd_addr),
    .rd_data    (calendar_rd_data[0]),
    .wr_en      (state_wr_en),
    .wr_addr    (state_wr_addr),
    .wr_data    (calendar_wr_data[0]),
    .wr_mask    ('1),
    .bist_sel   (bist_sel[15]),
    .bist_wr    (bist_wr),
    .bist_rd    (bist_rd),
    .bist_addr  (bist_addr),
    .bist_wpat  (bist_wpat),
    .bist_check (bist_check),
    .bist_rpat  (bist_rpat),
    .bist_fail  (bist_fail_macro[15])
  );

  voq_rf64x64 u_cal1 (
    .clk        (clk),
    .test_mode  (test_mode),
    .rd_en      (state_rd_en),
    .rd_addr    (state_rd_addr),
    .rd_data    (calendar_rd_data[1]),
    .wr_en      (state_wr_en),
    .wr_addr    (state_wr_addr),
    .wr_data    (calendar_wr_data[1]),
    .wr_mask    ('1),
    .bist_sel   (bist_sel[16]),
    .bist_wr    (bist_wr),
    .bist_rd    (bist_rd),
    .bist_addr  (bist_addr),
    .bist_wpat  (bist_wpat),
    .bist_check (bist_check),
    .bist_rpat  (bist_rpat),
    .bist_fail  (bist_fail_macro[16])
  );

  voq_rf64x64 u_cal2 (
    .clk        (clk),
    .test_mode  (test_mode),
    .rd_en      (state_rd_en),
    .rd_addr    (state_rd_addr),
    .rd_data    (calendar_rd_data[2]),
    .wr_en      (state_wr_en),
    .wr_addr    (state_wr_addr),
    .wr_data    (calendar_wr_data[2]),
    .wr_mask    ('1),
    .bist_sel   (bist_sel[17]),
    .bist_wr    (bist_wr),
    .bist_rd    (bist_rd),
    .bist_addr  (bist_addr),
    .bist_wpat  (bist_wpat),
    .bist_check (bist_check),
    .bist_rpat  (bist_rpat),
    .bist_fail  (bist_fail_macro[17])
  );

  voq_rf64x64 u_cal3 (
    .clk        (clk),
    .test_mode  (test_mode),
    .rd_en      (state_rd_en),
    .rd_addr    (state_rd_addr),
    .rd_data    (calendar_rd_data[3]),
    .wr_en      (state_wr_en),
    .wr_addr    (state_wr_addr),
    .wr_data    (calendar_wr_data[3]),
    .wr_mask    ('1),
    .bist_sel   (bist_sel[18]),
    .bist_wr    (bist_wr),
    .bist_rd    (bist_rd),
    .bist_addr  (bist_addr),
    .bist_wpat  (bist_wpat),
    .bist_check (bist_check),
    .bist_rpat  (bist_rpat),
    .bist_fail  (bist_fail_macro[18])
  );

  voq_slice_bist u_bist (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (bist_start),
    .busy       (bist_busy),
    .done       (bist_done),
    .fail       (bist_fail),
    .fail_index (bist_fail_index),
    .bist_sel   (bist_sel),
    .bist_wr    (bist_wr),
    .bist_rd    (bist_rd),
    .bist_addr  (bist_addr),
    .bist_wpat  (bist_wpat),
    .bist_check (bist_check),
    .bist_rpat  (bist_rpat),
    .bist_fail  (bist_fail_macro)
  );

endmodule
