module voq_top #(
  parameter int DESTINATIONS = 32
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         rst_ctrl_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  output logic         ctrl_phase,
  input  logic         ing0_valid,
  output logic         ing0_ready,
  input  logic [7:0]   ing0_flow,
  input  logic [511:0] ing0_data,
  output logic         egr0_valid,
  output logic [7:0]   egr0_flow,
  output logic [511:0] egr0_data,
  input  logic         ing1_valid,
  output logic         ing1_ready,
  input  logic [7:0]   ing1_flow,
  input  logic [511:0] ing1_data,
  output logic         egr1_valid,
  output logic [7:0]   egr1_flow,
  output logic [511:0] egr1_data,
  input  logic         ing2_valid,
  output logic         ing2_ready,
  input  logic [7:0]   ing2_flow,
  input  logic [511:0] ing2_data,
  output logic         egr2_valid,
  output logic [7:0]   egr2_flow,
  output logic [511:0] egr2_data,
  input  logic         ing3_valid,
  output logic         ing3_ready,
  input  logic [7:0]   ing3_flow,
  input  logic [511:0] ing3_data,
  output logic         egr3_valid,
  output logic [7:0]   egr3_flow,
  output logic [511:0] egr3_data,
  input  logic         ing4_valid,
  output logic         ing4_ready,
  input  logic [7:0]   ing4_flow,
  input  logic [511:0] ing4_data,
  output logic         egr4_valid,
  output logic [7:0]   egr4_flow,
  output logic [511:0] egr4_data,
  input  logic         ing5_valid,
  output logic         ing5_ready,
  input  logic [7:0]   ing5_flow,
  input  logic [511:0] ing5_data,
  output logic         egr5_valid,
  output logic [7:0]   egr5_flow,
  output logic [511:0] egr5_data,
  input  logic         ing6_valid,
  output logic         ing6_ready,
  input  logic [7:0]   ing6_flow,
  input  logic [511:0] ing6_data,
  output logic         egr6_valid,
  output logic [7:0]   egr6_flow,
  output logic [511:0] egr6_data,
  input  logic         ing7_valid,
  output logic         ing7_ready,
  input  logic [7:0]   ing7_flow,
  input  logic [511:0] ing7_data,
  output logic         egr7_valid,
  output logic [7:0]   egr7_flow,
  output logic [511:0] egr7_data,
  output logic         sch_tx_valid,
  output logic [63:0]  sch_tx_data,
  input  logic         sch_rx_valid,
  input  logic [63:0]  sch_rx_data,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [15:0]  axi_awaddr,
  input  logic [2:0]   axi_awprot,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [15:0]  axi_araddr,
  input  logic [2:0]   axi_arprot,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         pwr_sw_en,
  input  logic         pwr_sw_good
);


  logic unused_fields;
  logic clk_ctrl;
  logic core_sync_n;
  logic ctrl_rst_n;
  logic west_rst_n;
  logic [3:0] column_rst_n;
  logic [3:0] east_rst_n;
  logic marker_rst_n;

  logic [7:0]          sequencer_rst_n;
  logic                sequencer_clock_enable;
  logic                isolate;
  logic                grant_stop;
  logic                ingress_open;
  logic                cancel;
  logic [7:0]          control_rst_n;
  logic                control_clock_enable;
  logic                control_pass;
  logic                control_ingress_open;
  logic                grant_stop_late;
  logic                cancel_late;
  logic                waiting_late;
  logic                switch_enable;
  logic                link_open;

  logic [3:0]          slice_reset_n;
  logic [7:4]          switched_rst_n;
  logic [7:4]          switched_clock_enable;
  logic [7:4]          slice_clock;

  logic [7:0][7:0]     slice_scan_out;
  logic [7:0][7:0]     chain;
  logic [7:0]          slice_ing_valid;
  logic [7:0]          slice_ing_ready;
  logic [7:0]          slice_egr_valid;
  logic [7:0][7:0]     slice_egr_flow;
  logic [7:0][511:0]   slice_egr_data;
  logic [3:0]          egress_valid;
  logic [3:0][7:0]     egress_flow;
  logic [3:0][511:0]   egress_data;
  logic [7:0][1:0]     slice_req_valid;
  logic [7:0][11:0]    slice_req_dest;
  logic [7:0][1:0]     slice_req_any;
  logic [7:0][1:0]     slice_req_deep;
  logic [7:0]          slice_cfg_done;
  logic [7:0][31:0]    slice_cfg_rdata;
  logic [7:0]          slice_sts_ready;
  logic [7:0]          slice_sts_empty;
  logic [7:0]          slice_sts_error;
  logic [7:4]          slice_gnt_valid;
  logic [7:4][5:0]     slice_gnt_dest;
  logic [7:4]          slice_cfg_valid;
  logic [7:4]          slice_cfg_write;
  logic [7:4][9:0]     slice_cfg_addr;
  logic [7:4][31:0]    slice_cfg_wdata;

  logic [7:0][1:0]     req_valid;
  logic [7:0][11:0]    req_dest;
  logic [7:0][1:0]     req_any;
  logic [7:0][1:0]     req_deep;
  logic [7:0]          cfg_done;
  logic [7:0][31:0]    cfg_rdata;
  logic [31:0]         cfg_rdata_merged;
  logic [7:0]          sts_ready;
  logic [7:0]          sts_empty;
  logic [7:0]          sts_error;
  logic [7:0]          status_ready;
  logic [7:0]          status_empty;
  logic [7:0]          status_error;

  logic [7:0]          arbiter_gnt_valid;
  logic [7:0][5:0]     arbiter_gnt_dest;
  logic [7:0]          gnt_valid;
  logic [7:0][5:0]     gnt_dest;
  logic [7:0][1:0]     lane_valid;
  logic [7:0][11:0]    lane_dest;
  logic [7:0][1:0]     lane_any;
  logic [7:0][1:0]     lane_deep;
  logic [7:0]          lane_ready;
  logic [7:4]          switched_grant_valid;
  logic [7:4][5:0]     switched_grant_dest;
  logic [7:0]          bridge_cfg_valid;
  logic                bridge_cfg_write;
  logic [9:0]          bridge_cfg_addr;
  logic [31:0]         bridge_cfg_wdata;
  logic [7:0]          bridge_withhold;
  logic [7:0]          cfg_valid;
  logic                cfg_write;
  logic [9:0]          cfg_addr;
  logic [31:0]         cfg_wdata;
  logic [7:0]          withhold;
  logic [7:0]          answer_done;
  logic [31:0]         answer_rdata;
  logic [3:0][1:0]     column_cfg_valid;
  logic [3:0]          column_cfg_write;
  logic [3:0][9:0]     column_cfg_addr;
  logic [3:0][31:0]    column_cfg_wdata;
  logic [3:0][31:0]    column_rdata;
  logic [7:0]          column_done;
  logic [7:0]          column_ready;
  logic [7:0]          column_empty;
  logic [7:0]          column_error;

  logic [7:0][DESTINATIONS-1:0] any;
  logic [7:0][DESTINATIONS-1:0] deep;
  logic [DESTINATIONS-1:0]      credit_one;
  logic [DESTINATIONS-1:0]      credit_two;
  logic [DESTINATIONS-1:0]      granted;
  logic [7:4]                   grant_recent;
  logic [7:4]                   recent_seen;

  logic [7:0]          arrival_valid;
  logic [7:0][5:0]     arrival_dest;
  logic [15:0]         marker_number;
  logic                waiting;
  logic                waiting_seen;
  logic [1:0]          credit_valid;
  logic [1:0][5:0]     credit_dest;
  logic [1:0][8:0]     credit_amount;
  logic                credit_overflow;
  logic                credit_shortfall;
  logic                overflow_seen;
  logic                shortfall_seen;
  logic [5:0]          credit_index;
  logic [11:0]         credit_value;
  logic                phase_late;

  logic                register_write;
  logic [9:0]          register_address;
  logic [31:0]         register_data;
  logic [31:0]         register_read_data;
  logic                request;
  logic                request_write;
  logic [2:0]          request_slice;
  logic [9:0]          request_address;
  logic [31:0]         request_data;
  logic                core_busy;
  logic                core_done;
  logic                core_error;
  logic [31:0]         core_data;
  logic                core_up;

  logic                target_off;
  logic [31:0]         drain_timeout;
  logic [31:0]         good_count;
  logic                good_lost;
  logic                drain_refused;
  logic                power_up_timeout;
  logic                target_on_event;
  logic                target_off_event;
  logic [3:0]          power_state;
  logic                good_sync;

  voq_top_clocking u_clocking (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .rst_ctrl_n (rst_ctrl_n),
    .test_mode  (test_mode),
    .clk_ctrl   (clk_ctrl),
    .ctrl_phase (ctrl_phase),
    .core_rst_n (core_sync_n),
    .ctrl_rst_n (ctrl_rst_n)
  );

  // Core reset tree. The branches stand midway to their leaves, and the
  // leaves beside their units: the west leaf at the west end, a column leaf
  // over each column's gates and the east leaves 1.3 mm from the synchronizer.
  voq_top_reset_tree u_reset_tree (
    .clk          (clk_core),
    .raw_rst_n    (rst_core_n),
    .rst_n        (core_sync_n),
    .west_rst_n   (west_rst_n),
    .column_rst_n (column_rst_n),
    .east_rst_n   (east_rst_n)
  );

  // The control reset passes two plain stages to the east end, where the
  // marker number returns to 0 only while the core reset is asserted too.
  voq_top_stage #(.WIDTH(1), .STAGES(2)) u_marker_reset_stage (
    .clk   (clk_core),
    .rst_n (1'b1),
    .hold  (1'b0),
    .d     (ctrl_rst_n),
    .q     (marker_rst_n)
  );

  // protection and byte offset are ignored
  assign unused_fields = ^{axi_awprot, axi_arprot, axi_awaddr[1:0], axi_araddr[1:0]};

  // slices
  voq_slice u_slice0 (
    .clk_core   (clk_core),
    .rst_core_n (slice_reset_n[0]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[0+:8]),
    .scan_out   (slice_scan_out[0]),
    .ing_valid  (slice_ing_valid[0]),
    .ing_ready  (slice_ing_ready[0]),
    .ing_flow   (ing0_flow),
    .ing_data   (ing0_data),
    .egr_valid  (slice_egr_valid[0]),
    .egr_flow   (slice_egr_flow[0]),
    .egr_data   (slice_egr_data[0]),
    .gnt_valid  (gnt_valid[0]),
    .gnt_dest   (gnt_dest[0]),
    .req_valid  (slice_req_valid[0]),
    .req_dest   (slice_req_dest[0]),
    .req_any    (slice_req_any[0]),
    .req_deep   (slice_req_deep[0]),
    .cfg_valid  (column_cfg_valid[0][0]),
    .cfg_write  (column_cfg_write[0]),
    .cfg_addr   (column_cfg_addr[0]),
    .cfg_wdata  (column_cfg_wdata[0]),
    .cfg_done   (slice_cfg_done[0]),
    .cfg_rdata  (slice_cfg_rdata[0]),
    .sts_ready  (slice_sts_ready[0]),
    .sts_empty  (slice_sts_empty[0]),
    .sts_error  (slice_sts_error[0])
  );

  voq_top_ingress #(.DESTINATIONS(DESTINATIONS)) u_ingress0 (
    .clk           (clk_core),
    .port_rst_n    (rst_core_n),
    .rst_n         (column_rst_n[0]),
    .link_open     (link_open),
    .power_open    (1'b1),
    .port_valid    (ing0_valid),
    .port_ready    (ing0_ready),
    .port_flow     (ing0_flow),
    .slice_valid   (slice_ing_valid[0]),
    .slice_ready   (slice_ing_ready[0]),
    .arrival_valid (arrival_valid[0]),
    .arrival_dest  (arrival_dest[0])
  );

  voq_slice u_slice1 (
    .clk_core   (clk_core),
    .rst_core_n (slice_reset_n[1]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (chain[0]),
    .scan_out   (slice_scan_out[1]),
    .ing_valid  (slice_ing_valid[1]),
    .ing_ready  (slice_ing_ready[1]),
    .ing_flow   (ing1_flow),
    .ing_data   (ing1_data),
    .egr_valid  (slice_egr_valid[1]),
    .egr_flow   (slice_egr_flow[1]),
    .egr_data   (slice_egr_data[1]),
    .gnt_valid  (gnt_valid[1]),
    .gnt_dest   (gnt_dest[1]),
    .req_valid  (slice_req_valid[1]),
    .req_dest   (slice_req_dest[1]),
    .req_any    (slice_req_any[1]),
    .req_deep   (slice_req_deep[1]),
    .cfg_valid  (column_cfg_valid[1][0]),
    .cfg_write  (column_cfg_write[1]),
    .cfg_addr   (column_cfg_addr[1]),
    .cfg_wdata  (column_cfg_wdata[1]),
    .cfg_done   (slice_cfg_done[1]),
    .cfg_rdata  (slice_cfg_rdata[1]),
    .sts_ready  (slice_sts_ready[1]),
    .sts_empty  (slice_sts_empty[1]),
    .sts_error  (slice_sts_error[1])
  );

  voq_top_ingress #(.DESTINATIONS(DESTINATIONS)) u_ingress1 (
    .clk           (clk_core),
    .port_rst_n    (rst_core_n),
    .rst_n         (column_rst_n[1]),
    .link_open     (link_open),
    .power_open    (1'b1),
    .port_valid    (ing1_valid),
    .port_ready    (ing1_ready),
    .port_flow     (ing1_flow),
    .slice_valid   (slice_ing_valid[1]),
    .slice_ready   (slice_ing_ready[1]),
    .arrival_valid (arrival_valid[1]),
    .arrival_dest  (arrival_dest[1])
  );

  voq_slice u_slice2 (
    .clk_core   (clk_core),
    .rst_core_n (slice_reset_n[2]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (chain[1]),
    .scan_out   (slice_scan_out[2]),
    .ing_valid  (slice_ing_valid[2]),
    .ing_ready  (slice_ing_ready[2]),
    .ing_flow   (ing2_flow),
    .ing_data   (ing2_data),
    .egr_valid  (slice_egr_valid[2]),
    .egr_flow   (slice_egr_flow[2]),
    .egr_data   (slice_egr_data[2]),
    .gnt_valid  (gnt_valid[2]),
    .gnt_dest   (gnt_dest[2]),
    .req_valid  (slice_req_valid[2]),
    .req_dest   (slice_req_dest[2]),
    .req_any    (slice_req_any[2]),
    .req_deep   (slice_req_deep[2]),
    .cfg_valid  (column_cfg_valid[2][0]),
    .cfg_write  (column_cfg_write[2]),
    .cfg_addr   (column_cfg_addr[2]),
    .cfg_wdata  (column_cfg_wdata[2]),
    .cfg_done   (slice_cfg_done[2]),
    .cfg_rdata  (slice_cfg_rdata[2]),
    .sts_ready  (slice_sts_ready[2]),
    .sts_empty  (slice_sts_empty[2]),
    .sts_error  (slice_sts_error[2])
  );

  voq_top_ingress #(.DESTINATIONS(DESTINATIONS)) u_ingress2 (
    .clk           (clk_core),
    .port_rst_n    (rst_core_n),
    .rst_n         (column_rst_n[2]),
    .link_open     (link_open),
    .power_open    (1'b1),
    .port_valid    (ing2_valid),
    .port_ready    (ing2_ready),
    .port_flow     (ing2_flow),
    .slice_valid   (slice_ing_valid[2]),
    .slice_ready   (slice_ing_ready[2]),
    .arrival_valid (arrival_valid[2]),
    .arrival_dest  (arrival_dest[2])
  );

  voq_slice u_slice3 (
    .clk_core   (clk_core),
    .rst_core_n (slice_reset_n[3]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (chain[2]),
    .scan_out   (slice_scan_out[3]),
    .ing_valid  (slice_ing_valid[3]),
    .ing_ready  (slice_ing_ready[3]),
    .ing_flow   (ing3_flow),
    .ing_data   (ing3_data),
    .egr_valid  (slice_egr_valid[3]),
    .egr_flow   (slice_egr_flow[3]),
    .egr_data   (slice_egr_data[3]),
    .gnt_valid  (gnt_valid[3]),
    .gnt_dest   (gnt_dest[3]),
    .req_valid  (slice_req_valid[3]),
    .req_dest   (slice_req_dest[3]),
    .req_any    (slice_req_any[3]),
    .req_deep   (slice_req_deep[3]),
    .cfg_valid  (column_cfg_valid[3][0]),
    .cfg_write  (column_cfg_write[3]),
    .cfg_addr   (column_cfg_addr[3]),
    .cfg_wdata  (column_cfg_wdata[3]),
    .cfg_done   (slice_cfg_done[3]),
    .cfg_rdata  (slice_cfg_rdata[3]),
    .sts_ready  (slice_sts_ready[3]),
    .sts_empty  (slice_sts_empty[3]),
    .sts_error  (slice_sts_error[3])
  );

  voq_top_ingress #(.DESTINATIONS(DESTINATIONS)) u_ingress3 (
    .clk           (clk_core),
    .port_rst_n    (rst_core_n),
    .rst_n         (column_rst_n[3]),
    .link_open     (link_open),
    .power_open    (1'b1),
    .port_valid    (ing3_valid),
    .port_ready    (ing3_ready),
    .port_flow     (ing3_flow),
    .slice_valid   (slice_ing_valid[3]),
    .slice_ready   (slice_ing_ready[3]),
    .arrival_valid (arrival_valid[3]),
    .arrival_dest  (arrival_dest[3])
  );

  voq_slice u_slice4 (
    .clk_core   (slice_clock[4]),
    .rst_core_n (switched_rst_n[4]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[8+:8]),
    .scan_out   (slice_scan_out[4]),
    .ing_valid  (slice_ing_valid[4]),
    .ing_ready  (slice_ing_ready[4]),
    .ing_flow   (ing4_flow),
    .ing_data   (ing4_data),
    .egr_valid  (slice_egr_valid[4]),
    .egr_flow   (slice_egr_flow[4]),
    .egr_data   (slice_egr_data[4]),
    .gnt_valid  (slice_gnt_valid[4]),
    .gnt_dest   (slice_gnt_dest[4]),
    .req_valid  (slice_req_valid[4]),
    .req_dest   (slice_req_dest[4]),
    .req_any    (slice_req_any[4]),
    .req_deep   (slice_req_deep[4]),
    .cfg_valid  (slice_cfg_valid[4]),
    .cfg_write  (slice_cfg_write[4]),
    .cfg_addr   (slice_cfg_addr[4]),
    .cfg_wdata  (slice_cfg_wdata[4]),
    .cfg_done   (slice_cfg_done[4]),
    .cfg_rdata  (slice_cfg_rdata[4]),
    .sts_ready  (slice_sts_ready[4]),
    .sts_empty  (slice_sts_empty[4]),
    .sts_error  (slice_sts_error[4])
  );

  voq_top_ingress #(.DESTINATIONS(DESTINATIONS), .SWITCHED(1'b1)) u_ingress4 (
    .clk           (clk_core),
    .port_rst_n    (rst_core_n),
    .rst_n         (column_rst_n[0]),
    .link_open     (link_open),
    .power_open    (control_ingress_open),
    .port_valid    (ing4_valid),
    .port_ready    (ing4_ready),
    .port_flow     (ing4_flow),
    .slice_valid   (slice_ing_valid[4]),
    .slice_ready   (slice_ing_ready[4]),
    .arrival_valid (arrival_valid[4]),
    .arrival_dest  (arrival_dest[4])
  );

  voq_clock_gate u_slice4_clock_gate (
    .clk         (clk_core),
    .enable      (switched_clock_enable[4]),
    .test_enable (test_mode),
    .gated_clk   (slice_clock[4])
  );

  voq_top_isolation u_isolation4 (
    .clk                (clk_core),
    .clear_n            (rst_core_n),
    .test_mode          (test_mode),
    .isolate            (~control_pass),
    .reset_n            (control_rst_n[4]),
    .clock_enable       (control_clock_enable),
    .slice_rst_n        (switched_rst_n[4]),
    .slice_clock_enable (switched_clock_enable[4]),
    .port_egr_valid     (egr4_valid),
    .port_egr_flow      (egr4_flow),
    .port_egr_data      (egr4_data),
    .slice_egr_valid    (slice_egr_valid[4]),
    .slice_egr_flow     (slice_egr_flow[4]),
    .slice_egr_data     (slice_egr_data[4]),
    .slice_req_valid    (slice_req_valid[4]),
    .slice_req_dest     (slice_req_dest[4]),
    .slice_req_any      (slice_req_any[4]),
    .slice_req_deep     (slice_req_deep[4]),
    .slice_cfg_done     (slice_cfg_done[4]),
    .slice_cfg_rdata    (slice_cfg_rdata[4]),
    .slice_sts_ready    (slice_sts_ready[4]),
    .slice_sts_empty    (slice_sts_empty[4]),
    .slice_sts_error    (slice_sts_error[4]),
    .slice_scan_out     (slice_scan_out[4]),
    .req_valid          (req_valid[4]),
    .req_dest           (req_dest[4]),
    .req_any            (req_any[4]),
    .req_deep           (req_deep[4]),
    .cfg_done           (cfg_done[4]),
    .cfg_rdata          (cfg_rdata[4]),
    .sts_ready          (sts_ready[4]),
    .sts_empty          (sts_empty[4]),
    .sts_error          (sts_error[4]),
    .scan_out           (chain[4]),
    .gnt_valid          (gnt_valid[4]),
    .gnt_dest           (gnt_dest[4]),
    .cfg_valid          (column_cfg_valid[0][1]),
    .cfg_write          (column_cfg_write[0]),
    .cfg_addr           (column_cfg_addr[0]),
    .cfg_wdata          (column_cfg_wdata[0]),
    .slice_gnt_valid    (slice_gnt_valid[4]),
    .slice_gnt_dest     (slice_gnt_dest[4]),
    .slice_cfg_valid    (slice_cfg_valid[4]),
    .slice_cfg_write    (slice_cfg_write[4]),
    .slice_cfg_addr     (slice_cfg_addr[4]),
    .slice_cfg_wdata    (slice_cfg_wdata[4])
  );

  voq_slice u_slice5 (
    .clk_core   (slice_clock[5]),
    .rst_core_n (switched_rst_n[5]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (chain[4]),
    .scan_out   (slice_scan_out[5]),
    .ing_valid  (slice_ing_valid[5]),
    .ing_ready  (slice_ing_ready[5]),
    .ing_flow   (ing5_flow),
    .ing_data   (ing5_data),
    .egr_valid  (slice_egr_valid[5]),
    .egr_flow   (slice_egr_flow[5]),
    .egr_data   (slice_egr_data[5]),
    .gnt_valid  (slice_gnt_valid[5]),
    .gnt_dest   (slice_gnt_dest[5]),
    .req_valid  (slice_req_valid[5]),
    .req_dest   (slice_req_dest[5]),
    .req_any    (slice_req_any[5]),
    .req_deep   (slice_req_deep[5]),
    .cfg_valid  (slice_cfg_valid[5]),
    .cfg_write  (slice_cfg_write[5]),
    .cfg_addr   (slice_cfg_addr[5]),
    .cfg_wdata  (slice_cfg_wdata[5]),
    .cfg_done   (slice_cfg_done[5]),
    .cfg_rdata  (slice_cfg_rdata[5]),
    .sts_ready  (slice_sts_ready[5]),
    .sts_empty  (slice_sts_empty[5]),
    .sts_error  (slice_sts_error[5])
  );

  voq_top_ingress #(.DESTINATIONS(DESTINATIONS), .SWITCHED(1'b1)) u_ingress5 (
    .clk           (clk_core),
    .port_rst_n    (rst_core_n),
    .rst_n         (column_rst_n[1]),
    .link_open     (link_open),
    .power_open    (control_ingress_open),
    .port_valid    (ing5_valid),
    .port_ready    (ing5_ready),
    .port_flow     (ing5_flow),
    .slice_valid   (slice_ing_valid[5]),
    .slice_ready   (slice_ing_ready[5]),
    .arrival_valid (arrival_valid[5]),
    .arrival_dest  (arrival_dest[5])
  );

  voq_clock_gate u_slice5_clock_gate (
    .clk         (clk_core),
    .enable      (switched_clock_enable[5]),
    .test_enable (test_mode),
    .gated_clk   (slice_clock[5])
  );

  voq_top_isolation u_isolation5 (
    .clk                (clk_core),
    .clear_n            (rst_core_n),
    .test_mode          (test_mode),
    .isolate            (~control_pass),
    .reset_n            (control_rst_n[5]),
    .clock_enable       (control_clock_enable),
    .slice_rst_n        (switched_rst_n[5]),
    .slice_clock_enable (switched_clock_enable[5]),
    .port_egr_valid     (egr5_valid),
    .port_egr_flow      (egr5_flow),
    .port_egr_data      (egr5_data),
    .slice_egr_valid    (slice_egr_valid[5]),
    .slice_egr_flow     (slice_egr_flow[5]),
    .slice_egr_data     (slice_egr_data[5]),
    .slice_req_valid    (slice_req_valid[5]),
    .slice_req_dest     (slice_req_dest[5]),
    .slice_req_any      (slice_req_any[5]),
    .slice_req_deep     (slice_req_deep[5]),
    .slice_cfg_done     (slice_cfg_done[5]),
    .slice_cfg_rdata    (slice_cfg_rdata[5]),
    .slice_sts_ready    (slice_sts_ready[5]),
    .slice_sts_empty    (slice_sts_empty[5]),
    .slice_sts_error    (slice_sts_error[5]),
    .slice_scan_out     (slice_scan_out[5]),
    .req_valid          (req_valid[5]),
    .req_dest           (req_dest[5]),
    .req_any            (req_any[5]),
    .req_deep           (req_deep[5]),
    .cfg_done           (cfg_done[5]),
    .cfg_rdata          (cfg_rdata[5]),
    .sts_ready          (sts_ready[5]),
    .sts_empty          (sts_empty[5]),
    .sts_error          (sts_error[5]),
    .scan_out           (chain[5]),
    .gnt_valid          (gnt_valid[5]),
    .gnt_dest           (gnt_dest[5]),
    .cfg_valid          (column_cfg_valid[1][1]),
    .cfg_write          (column_cfg_write[1]),
    .cfg_addr           (column_cfg_addr[1]),
    .cfg_wdata          (column_cfg_wdata[1]),
    .slice_gnt_valid    (slice_gnt_valid[5]),
    .slice_gnt_dest     (slice_gnt_dest[5]),
    .slice_cfg_valid    (slice_cfg_valid[5]),
    .slice_cfg_write    (slice_cfg_write[5]),
    .slice_cfg_addr     (slice_cfg_addr[5]),
    .slice_cfg_wdata    (slice_cfg_wdata[5])
  );

  voq_slice u_slice6 (
    .clk_core   (slice_clock[6]),
    .rst_core_n (switched_rst_n[6]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (chain[5]),
    .scan_out   (slice_scan_out[6]),
    .ing_valid  (slice_ing_valid[6]),
    .ing_ready  (slice_ing_ready[6]),
    .ing_flow   (ing6_flow),
    .ing_data   (ing6_data),
    .egr_valid  (slice_egr_valid[6]),
    .egr_flow   (slice_egr_flow[6]),
    .egr_data   (slice_egr_data[6]),
    .gnt_valid  (slice_gnt_valid[6]),
    .gnt_dest   (slice_gnt_dest[6]),
    .req_valid  (slice_req_valid[6]),
    .req_dest   (slice_req_dest[6]),
    .req_any    (slice_req_any[6]),
    .req_deep   (slice_req_deep[6]),
    .cfg_valid  (slice_cfg_valid[6]),
    .cfg_write  (slice_cfg_write[6]),
    .cfg_addr   (slice_cfg_addr[6]),
    .cfg_wdata  (slice_cfg_wdata[6]),
    .cfg_done   (slice_cfg_done[6]),
    .cfg_rdata  (slice_cfg_rdata[6]),
    .sts_ready  (slice_sts_ready[6]),
    .sts_empty  (slice_sts_empty[6]),
    .sts_error  (slice_sts_error[6])
  );

  voq_top_ingress #(.DESTINATIONS(DESTINATIONS), .SWITCHED(1'b1)) u_ingress6 (
    .clk           (clk_core),
    .port_rst_n    (rst_core_n),
    .rst_n         (column_rst_n[2]),
    .link_open     (link_open),
    .power_open    (control_ingress_open),
    .port_valid    (ing6_valid),
    .port_ready    (ing6_ready),
    .port_flow     (ing6_flow),
    .slice_valid   (slice_ing_valid[6]),
    .slice_ready   (slice_ing_ready[6]),
    .arrival_valid (arrival_valid[6]),
    .arrival_dest  (arrival_dest[6])
  );

  voq_clock_gate u_slice6_clock_gate (
    .clk         (clk_core),
    .enable      (switched_clock_enable[6]),
    .test_enable (test_mode),
    .gated_clk   (slice_clock[6])
  );

  voq_top_isolation u_isolation6 (
    .clk                (clk_core),
    .clear_n            (rst_core_n),
    .test_mode          (test_mode),
    .isolate            (~control_pass),
    .reset_n            (control_rst_n[6]),
    .clock_enable       (control_clock_enable),
    .slice_rst_n        (switched_rst_n[6]),
    .slice_clock_enable (switched_clock_enable[6]),
    .port_egr_valid     (egr6_valid),
    .port_egr_flow      (egr6_flow),
    .port_egr_data      (egr6_data),
    .slice_egr_valid    (slice_egr_valid[6]),
    .slice_egr_flow     (slice_egr_flow[6]),
    .slice_egr_data     (slice_egr_data[6]),
    .slice_req_valid    (slice_req_valid[6]),
    .slice_req_dest     (slice_req_dest[6]),
    .slice_req_any      (slice_req_any[6]),
    .slice_req_deep     (slice_req_deep[6]),
    .slice_cfg_done     (slice_cfg_done[6]),
    .slice_cfg_rdata    (slice_cfg_rdata[6]),
    .slice_sts_ready    (slice_sts_ready[6]),
    .slice_sts_empty    (slice_sts_empty[6]),
    .slice_sts_error    (slice_sts_error[6]),
    .slice_scan_out     (slice_scan_out[6]),
    .req_valid          (req_valid[6]),
    .req_dest           (req_dest[6]),
    .req_any            (req_any[6]),
    .req_deep           (req_deep[6]),
    .cfg_done           (cfg_done[6]),
    .cfg_rdata          (cfg_rdata[6]),
    .sts_ready          (sts_ready[6]),
    .sts_empty          (sts_empty[6]),
    .sts_error          (sts_error[6]),
    .scan_out           (chain[6]),
    .gnt_valid          (gnt_valid[6]),
    .gnt_dest           (gnt_dest[6]),
    .cfg_valid          (column_cfg_valid[2][1]),
    .cfg_write          (column_cfg_write[2]),
    .cfg_addr           (column_cfg_addr[2]),
    .cfg_wdata          (column_cfg_wdata[2]),
    .slice_gnt_valid    (slice_gnt_valid[6]),
    .slice_gnt_dest     (slice_gnt_dest[6]),
    .slice_cfg_valid    (slice_cfg_valid[6]),
    .slice_cfg_write    (slice_cfg_write[6]),
    .slice_cfg_addr     (slice_cfg_addr[6]),
    .slice_cfg_wdata    (slice_cfg_wdata[6])
  );

  voq_slice u_slice7 (
    .clk_core   (slice_clock[7]),
    .rst_core_n (switched_rst_n[7]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (chain[6]),
    .scan_out   (slice_scan_out[7]),
    .ing_valid  (slice_ing_valid[7]),
    .ing_ready  (slice_ing_ready[7]),
    .ing_flow   (ing7_flow),
    .ing_data   (ing7_data),
    .egr_valid  (slice_egr_valid[7]),
    .egr_flow   (slice_egr_flow[7]),
    .egr_data   (slice_egr_data[7]),
    .gnt_valid  (slice_gnt_valid[7]),
    .gnt_dest   (slice_gnt_dest[7]),
    .req_valid  (slice_req_valid[7]),
    .req_dest   (slice_req_dest[7]),
    .req_any    (slice_req_any[7]),
    .req_deep   (slice_req_deep[7]),
    .cfg_valid  (slice_cfg_valid[7]),
    .cfg_write  (slice_cfg_write[7]),
    .cfg_addr   (slice_cfg_addr[7]),
    .cfg_wdata  (slice_cfg_wdata[7]),
    .cfg_done   (slice_cfg_done[7]),
    .cfg_rdata  (slice_cfg_rdata[7]),
    .sts_ready  (slice_sts_ready[7]),
    .sts_empty  (slice_sts_empty[7]),
    .sts_error  (slice_sts_error[7])
  );

  voq_top_ingress #(.DESTINATIONS(DESTINATIONS), .SWITCHED(1'b1)) u_ingress7 (
    .clk           (clk_core),
    .port_rst_n    (rst_core_n),
    .rst_n         (column_rst_n[3]),
    .link_open     (link_open),
    .power_open    (control_ingress_open),
    .port_valid    (ing7_valid),
    .port_ready    (ing7_ready),
    .port_flow     (ing7_flow),
    .slice_valid   (slice_ing_valid[7]),
    .slice_ready   (slice_ing_ready[7]),
    .arrival_valid (arrival_valid[7]),
    .arrival_dest  (arrival_dest[7])
  );

  voq_clock_gate u_slice7_clock_gate (
    .clk         (clk_core),
    .enable      (switched_clock_enable[7]),
    .test_enable (test_mode),
    .gated_clk   (slice_clock[7])
  );

  voq_top_isolation u_isolation7 (
    .clk                (clk_core),
    .clear_n            (rst_core_n),
    .test_mode          (test_mode),
    .isolate            (~control_pass),
    .reset_n            (control_rst_n[7]),
    .clock_enable       (control_clock_enable),
    .slice_rst_n        (switched_rst_n[7]),
    .slice_clock_enable (switched_clock_enable[7]),
    .port_egr_valid     (egr7_valid),
    .port_egr_flow      (egr7_flow),
    .port_egr_data      (egr7_data),
    .slice_egr_valid    (slice_egr_valid[7]),
    .slice_egr_flow     (slice_egr_flow[7]),
    .slice_egr_data     (slice_egr_data[7]),
    .slice_req_valid    (slice_req_valid[7]),
    .slice_req_dest     (slice_req_dest[7]),
    .slice_req_any      (slice_req_any[7]),
    .slice_req_deep     (slice_req_deep[7]),
    .slice_cfg_done     (slice_cfg_done[7]),
    .slice_cfg_rdata    (slice_cfg_rdata[7]),
    .slice_sts_ready    (slice_sts_ready[7]),
    .slice_sts_empty    (slice_sts_empty[7]),
    .slice_sts_error    (slice_sts_error[7]),
    .slice_scan_out     (slice_scan_out[7]),
    .req_valid          (req_valid[7]),
    .req_dest           (req_dest[7]),
    .req_any            (req_any[7]),
    .req_deep           (req_deep[7]),
    .cfg_done           (cfg_done[7]),
    .cfg_rdata          (cfg_rdata[7]),
    .sts_ready          (sts_ready[7]),
    .sts_empty          (sts_empty[7]),
    .sts_error          (sts_error[7]),
    .scan_out           (chain[7]),
    .gnt_valid          (gnt_valid[7]),
    .gnt_dest           (gnt_dest[7]),
    .cfg_valid          (column_cfg_valid[3][1]),
    .cfg_write          (column_cfg_write[3]),
    .cfg_addr           (column_cfg_addr[3]),
    .cfg_wdata          (column_cfg_wdata[3]),
    .slice_gnt_valid    (slice_gnt_valid[7]),
    .slice_gnt_dest     (slice_gnt_dest[7]),
    .slice_cfg_valid    (slice_cfg_valid[7]),
    .slice_cfg_write    (slice_cfg_write[7]),
    .slice_cfg_addr     (slice_cfg_addr[7]),
    .slice_cfg_wdata    (slice_cfg_wdata[7])
  );

  // Ingress gates. Every gate stays closed from a core reset until the
  // scheduler echoes the reset marker, and those of slices 4 to 7 also while
  // the sequencer holds them.
  assign link_open = ~waiting_late;

  // resets of slices 0 to 3, copied beside them; they hold in test mode
  voq_top_copy #(.WIDTH(4)) u_reset_copy (
    .clk     (clk_core),
    .clear_n (rst_core_n),
    .hold    (test_mode),
    .d       (control_rst_n[3:0]),
    .q       (slice_reset_n)
  );

  // Egress gates of slices 0 to 3, beside their ports. The copy puts these
  // slices in reset as soon as rst_core_n falls; the gates take the core
  // domain's reset, which follows the port's fall, and close their egress on
  // the first edge of a core reset, as the outer clamps do for slices 4 to 7.
  for (genvar i = 0; i < 4; i++) begin : g_egress_gate
    logic egress_open;

    voq_top_stage #(.WIDTH(1)) u_open (
      .clk   (clk_core),
      .rst_n (column_rst_n[i]),
      .hold  (1'b0),
      .d     (1'b1),
      .q     (egress_open)
    );

    voq_clamp u_gate_valid (
      .data_in  (slice_egr_valid[i]),
      .enable   (egress_open),
      .data_out (egress_valid[i])
    );

    voq_clamp #(.WIDTH(8)) u_gate_flow (
      .data_in  (slice_egr_flow[i]),
      .enable   (egress_open),
      .data_out (egress_flow[i])
    );

    voq_clamp #(.WIDTH(512)) u_gate_data (
      .data_in  (slice_egr_data[i]),
      .enable   (egress_open),
      .data_out (egress_data[i])
    );
  end

  assign egr0_valid = egress_valid[0];
  assign egr0_flow = egress_flow[0];
  assign egr0_data = egress_data[0];
  assign egr1_valid = egress_valid[1];
  assign egr1_flow = egress_flow[1];
  assign egr1_data = egress_data[1];
  assign egr2_valid = egress_valid[2];
  assign egr2_flow = egress_flow[2];
  assign egr2_data = egress_data[2];
  assign egr3_valid = egress_valid[3];
  assign egr3_flow = egress_flow[3];
  assign egr3_data = egress_data[3];

  // always-on slices connect straight through
  for (genvar i = 0; i < 4; i++) begin : g_always_on
    assign req_valid[i] = slice_req_valid[i];
    assign req_dest[i] = slice_req_dest[i];
    assign req_any[i] = slice_req_any[i];
    assign req_deep[i] = slice_req_deep[i];
    assign cfg_done[i] = slice_cfg_done[i];
    assign cfg_rdata[i] = slice_cfg_rdata[i];
    assign sts_ready[i] = slice_sts_ready[i];
    assign sts_empty[i] = slice_sts_empty[i];
    assign sts_error[i] = slice_sts_error[i];
    assign chain[i] = slice_scan_out[i];
  end

  // Scan chains run through the slices of each row; the top's own flops are
  // stitched in at layout. The chain ends come back from the east column, so
  // a flop beside the west pins ends each chain and is one bit of it. It
  // takes the chain only in shift and 0 otherwise, so in the functional modes
  // its input is constant and no path runs from the east column's chain ends
  // across the die.
  voq_top_stage #(.WIDTH(16)) u_scan_end (
    .clk   (clk_core),
    .rst_n (1'b1),
    .hold  (1'b0),
    .d     ({chain[7], chain[3]} & {16{scan_en}}),
    .q     (scan_out)
  );

  // Grant and request stages, in the channel midway between the east end and
  // each slice. Slices 4 to 7 take them outside the isolation unit, so the
  // clamps stay beside the slice.
  for (genvar i = 0; i < 8; i++) begin : g_lane
    voq_top_stage #(.WIDTH(7)) u_grant_stage (
      .clk   (clk_core),
      .rst_n (1'b1),
      .hold  (1'b0),
      .d     ({arbiter_gnt_valid[i], arbiter_gnt_dest[i]}),
      .q     ({gnt_valid[i], gnt_dest[i]})
    );

    voq_top_stage #(.WIDTH(19)) u_request_stage (
      .clk   (clk_core),
      .rst_n (1'b1),
      .hold  (1'b0),
      .d     ({req_valid[i], req_dest[i], req_any[i], req_deep[i], sts_ready[i]}),
      .q     ({lane_valid[i], lane_dest[i], lane_any[i], lane_deep[i], lane_ready[i]})
    );
  end

  // Register bus stages. The bridge sits at the west end and the slices span
  // 1.3 mm, so the bus and the withhold take a stage at the die's centre and
  // the bus another over each column. The withhold reaches the slice's grant
  // port through four flops and cfg_valid through two, so the bridge raises
  // the withhold two cycles ahead.
  voq_top_stage #(.WIDTH(51)) u_config_stage (
    .clk   (clk_core),
    .rst_n (1'b1),
    .hold  (1'b0),
    .d     ({bridge_cfg_valid, bridge_cfg_write, bridge_cfg_addr, bridge_cfg_wdata}),
    .q     ({cfg_valid, cfg_write, cfg_addr, cfg_wdata})
  );

  voq_top_stage #(.WIDTH(8)) u_withhold_stage (
    .clk   (clk_core),
    .rst_n (1'b1),
    .hold  (1'b0),
    .d     (bridge_withhold),
    .q     (withhold)
  );

  // Column c holds slices c and c + 4. Their read data merge by OR, since a
  // slice drives cfg_rdata only in its cfg_done cycle. The column stage has
  // no reset, so its read data pass on only with one of its own cfg_done
  // bits, and what its flops held before the first answer stays out of the
  // other columns' reads.
  for (genvar c = 0; c < 4; c++) begin : g_column
    logic [1:0]  done;
    logic [31:0] rdata;

    voq_top_stage #(.WIDTH(45)) u_config_copy (
      .clk   (clk_core),
      .rst_n (1'b1),
      .hold  (1'b0),
      .d     ({cfg_valid[c + 4], cfg_valid[c], cfg_write, cfg_addr, cfg_wdata}),
      .q     ({column_cfg_valid[c], column_cfg_write[c], column_cfg_addr[c], column_cfg_wdata[c]})
    );

    voq_top_stage #(.WIDTH(40)) u_answer_column (
      .clk   (clk_core),
      .rst_n (1'b1),
      .hold  (1'b0),
      .d     ({sts_error[c + 4], sts_error[c], sts_empty[c + 4], sts_empty[c], sts_ready[c + 4], sts_ready[c],
               cfg_done[c + 4], cfg_done[c], cfg_rdata[c] | cfg_rdata[c + 4]}),
      .q     ({column_error[c + 4], column_error[c], column_empty[c + 4], column_empty[c],
               column_ready[c + 4], column_ready[c], done, rdata})
    );

    assign {column_done[c + 4], column_done[c]} = done;
    assign column_rdata[c] = rdata & {32{|done}};
  end

  // column 0 joins column 1, and column 3 column 2, on the way to the centre
  assign cfg_rdata_merged = (column_rdata[0] | column_rdata[1]) | (column_rdata[3] | column_rdata[2]);

  voq_top_stage #(.WIDTH(40)) u_answer_stage (
    .clk   (clk_core),
    .rst_n (1'b1),
    .hold  (1'b0),
    .d     ({column_done, cfg_rdata_merged}),
    .q     ({answer_done, answer_rdata})
  );

  voq_top_stage #(.WIDTH(24)) u_status_stage (
    .clk   (clk_core),
    .rst_n (1'b1),
    .hold  (1'b0),
    .d     ({column_error, column_empty, column_ready}),
    .q     ({status_error, status_empty, status_ready})
  );

  // scheduler link
  voq_top_sch_tx u_sch_tx (
    .clk           (clk_core),
    .rst_n         (east_rst_n[3]),
    .ctrl_rst_n    (marker_rst_n),
    .arrival_valid (arrival_valid),
    .arrival_dest  (arrival_dest),
    .waiting       (waiting),
    .marker_number (marker_number),
    .sch_tx_valid  (sch_tx_valid),
    .sch_tx_data   (sch_tx_data)
  );

  voq_top_sch_rx #(.DESTINATIONS(DESTINATIONS)) u_sch_rx (
    .clk           (clk_core),
    .rst_n         (east_rst_n[3]),
    .sch_rx_valid  (sch_rx_valid),
    .sch_rx_data   (sch_rx_data),
    .marker_number (marker_number),
    .credit_valid  (credit_valid),
    .credit_dest   (credit_dest),
    .credit_amount (credit_amount),
    .waiting       (waiting)
  );

  // the phase of clk_ctrl for the credit read at the east end, two stages
  // over the die
  voq_top_stage #(.WIDTH(1), .STAGES(2)) u_phase_stage (
    .clk   (clk_core),
    .rst_n (1'b1),
    .hold  (1'b0),
    .d     (ctrl_phase),
    .q     (phase_late)
  );

  // credits and grants
  voq_top_credits #(.DESTINATIONS(DESTINATIONS)) u_credits (
    .clk           (clk_core),
    .rst_n         (east_rst_n[0]),
    .test_mode     (test_mode),
    .credit_valid  (credit_valid),
    .credit_dest   (credit_dest),
    .credit_amount (credit_amount),
    .granted       (granted),
    .gnt_valid     (switched_grant_valid),
    .gnt_dest      (switched_grant_dest),
    .arrival_valid (arrival_valid[7:4]),
    .arrival_dest  (arrival_dest[7:4]),
    .cancel        (cancel_late),
    .credit_one    (credit_one),
    .credit_two    (credit_two),
    .overflow      (credit_overflow),
    .shortfall     (credit_shortfall),
    .ctrl_phase    (ctrl_phase),
    .phase_late    (phase_late),
    .read_index    (credit_index),
    .read_value    (credit_value)
  );

  voq_top_requests #(.DESTINATIONS(DESTINATIONS)) u_requests (
    .clk       (clk_core),
    .rst_n     (east_rst_n[1]),
    .test_mode (test_mode),
    .req_valid (lane_valid),
    .req_dest  (lane_dest),
    .req_any   (lane_any),
    .req_deep  (lane_deep),
    .isolated  (grant_stop_late),
    .any       (any),
    .deep      (deep)
  );

  voq_top_arbiter #(.DESTINATIONS(DESTINATIONS)) u_arbiter (
    .clk            (clk_core),
    .rst_n          (east_rst_n[2]),
    .any            (any),
    .deep           (deep),
    .credit_one     (credit_one),
    .credit_two     (credit_two),
    .slice_ready    (lane_ready),
    .isolated       (grant_stop_late),
    .withhold       (withhold),
    .gnt_valid      (arbiter_gnt_valid),
    .gnt_dest       (arbiter_gnt_dest),
    .switched_valid (switched_grant_valid),
    .switched_dest  (switched_grant_dest),
    .granted        (granted),
    .grant_recent   (grant_recent)
  );

  // Status from the east end for the west end, two stages over the die. The
  // grants of the last three cycles reach the drain check two cycles late.
  voq_top_stage #(.WIDTH(7), .STAGES(2)) u_east_stage (
    .clk   (clk_core),
    .rst_n (1'b1),
    .hold  (1'b0),
    .d     ({grant_recent, waiting, credit_shortfall, credit_overflow}),
    .q     ({recent_seen, waiting_seen, shortfall_seen, overflow_seen})
  );

  // register access
  voq_top_axi u_axi (
    .clk                (clk_ctrl),
    .rst_n              (ctrl_rst_n),
    .axi_awvalid        (axi_awvalid),
    .axi_awready        (axi_awready),
    .axi_awaddr         (axi_awaddr[15:2]),
    .axi_wvalid         (axi_wvalid),
    .axi_wready         (axi_wready),
    .axi_wdata          (axi_wdata),
    .axi_wstrb          (axi_wstrb),
    .axi_bvalid         (axi_bvalid),
    .axi_bready         (axi_bready),
    .axi_bresp          (axi_bresp),
    .axi_arvalid        (axi_arvalid),
    .axi_arready        (axi_arready),
    .axi_araddr         (axi_araddr[15:2]),
    .axi_rvalid         (axi_rvalid),
    .axi_rready         (axi_rready),
    .axi_rdata          (axi_rdata),
    .axi_rresp          (axi_rresp),
    .register_write     (register_write),
    .register_address   (register_address),
    .register_data      (register_data),
    .register_read_data (register_read_data),
    .request            (request),
    .request_write      (request_write),
    .request_slice      (request_slice),
    .request_address    (request_address),
    .request_data       (request_data),
    .core_busy          (core_busy),
    .core_done          (core_done),
    .core_error         (core_error),
    .core_data          (core_data),
    .core_up            (core_up)
  );

  voq_top_registers u_registers (
    .clk_core         (clk_core),
    .core_rst_n       (west_rst_n),
    .clk_ctrl         (clk_ctrl),
    .ctrl_rst_n       (ctrl_rst_n),
    .write            (register_write),
    .address          (register_address),
    .write_data       (register_data),
    .read_data        (register_read_data),
    .error_event      ({shortfall_seen, power_up_timeout, drain_refused, good_lost, overflow_seen}),
    .target_on_event  (target_on_event),
    .target_off_event (target_off_event),
    .power_state      (power_state),
    .isolated         (isolate),
    .pwr_sw_en        (switch_enable),
    .good_sync        (good_sync),
    .slice_ready      (status_ready),
    .slice_empty      (status_empty),
    .slice_error      (status_error),
    .waiting          (waiting_seen),
    .credit_index     (credit_index),
    .credit_value     (credit_value),
    .target_off       (target_off),
    .drain_timeout    (drain_timeout),
    .good_count       (good_count)
  );

  voq_top_bridge u_bridge (
    .clk             (clk_core),
    .rst_n           (west_rst_n),
    .request         (request),
    .request_write   (request_write),
    .request_slice   (request_slice),
    .request_address (request_address),
    .request_data    (request_data),
    .busy            (core_busy),
    .done            (core_done),
    .done_error      (core_error),
    .done_data       (core_data),
    .core_up         (core_up),
    .slice_rst_n     (sequencer_rst_n),
    .isolated        (isolate),
    .slice_ready     (status_ready),
    .withhold        (bridge_withhold),
    .cfg_valid       (bridge_cfg_valid),
    .cfg_write       (bridge_cfg_write),
    .cfg_addr        (bridge_cfg_addr),
    .cfg_wdata       (bridge_cfg_wdata),
    .cfg_done        (answer_done),
    .cfg_rdata       (answer_rdata)
  );

  // switched supply
  voq_top_sequencer u_sequencer (
    .clk               (clk_core),
    .rst_n             (west_rst_n),
    .test_mode         (test_mode),
    .pwr_sw_good       (pwr_sw_good),
    .target_off        (target_off),
    .drain_timeout     (drain_timeout),
    .good_count        (good_count),
    .slice_ready       (status_ready[7:4]),
    .slice_empty       (status_empty[7:4]),
    .grant_recent      (recent_seen),
    .slice_rst_n       (sequencer_rst_n),
    .clock_enable      (sequencer_clock_enable),
    .isolate           (isolate),
    .grant_stop        (grant_stop),
    .ingress_open      (ingress_open),
    .pwr_sw_en         (switch_enable),
    .cancel            (cancel),
    .good_lost         (good_lost),
    .drain_refused     (drain_refused),
    .power_up_timeout  (power_up_timeout),
    .target_on_event   (target_on_event),
    .target_off_event  (target_off_event),
    .state_code        (power_state),
    .good_sync         (good_sync)
  );

  // The regulator enable follows two cycles late, as the slices' controls do
  // through the centre stage and their copies, so the order of the
  // power-down steps holds at the pins.
  voq_top_stage #(.WIDTH(1), .STAGES(2)) u_enable_copy (
    .clk   (clk_core),
    .rst_n (west_rst_n),
    .hold  (test_mode),
    .d     (switch_enable),
    .q     (pwr_sw_en)
  );

  // The sequencer's controls for the slices pass a stage at the die's centre
  // on their way to the copies beside the slices, so that no hop is longer
  // than half the channel. The port clears it with the copies, so that no
  // copy samples a release while the port lets go.
  voq_top_copy #(.WIDTH(11)) u_control_stage (
    .clk     (clk_core),
    .clear_n (rst_core_n),
    .hold    (test_mode),
    .d       ({ingress_open, sequencer_clock_enable, sequencer_rst_n, ~isolate}),
    .q       ({control_ingress_open, control_clock_enable, control_rst_n, control_pass})
  );

  // isolation and cancellation for the east end, and the echo wait for the
  // ingress gates, each through a stage at the die's centre
  voq_top_stage #(.WIDTH(2)) u_stop_stage (
    .clk   (clk_core),
    .rst_n (1'b1),
    .hold  (1'b0),
    .d     ({grant_stop, cancel}),
    .q     ({grant_stop_late, cancel_late})
  );

  voq_top_stage #(.WIDTH(1)) u_wait_stage (
    .clk   (clk_core),
    .rst_n (1'b1),
    .hold  (1'b0),
    .d     (waiting),
    .q     (waiting_late)
  );

endmodule
