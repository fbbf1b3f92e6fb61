module voq_top_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        pwr_sw_good,
  input  logic        target_off,
  input  logic [31:0] drain_timeout,
  input  logic [31:0] good_count,
  input  logic [7:4]  slice_ready,
  input  logic [7:4]  slice_empty,
  input  logic [7:4]  grant_recent,
  output logic [7:0]  slice_rst_n,
  output logic        clock_enable,
  output logic        isolate,
  output logic        grant_stop,
  output logic        ingress_open,
  output logic        pwr_sw_en,
  output logic        cancel,
  output logic        good_lost,
  output logic        drain_refused,
  output logic        power_up_timeout,
  output logic        target_on_event,
  output logic        target_off_event,
  output logic [3:0]  state_code,
  output logic        good_sync
);

  typedef enum logic [2:0] {
    OFF      = 3'd0,
    WAIT_LOW = 3'd1,
    RAMP     = 3'd2,
    RESET    = 3'd3,
    INIT     = 3'd4,
    ON       = 3'd5,
    DRAIN    = 3'd6,
    STOP     = 3'd7
  } state_t;

  state_t      state;
  logic [31:0] count;
  logic [20:0] ramp_time;
  logic        seen_low;
  logic [1:0]  good_filled;
  logic        good_low;
  logic [1:0]  settle;
  logic [7:4]  ready_q;
  logic [7:4]  empty_q;
  logic        powered;
  logic        drained;

  voq_sync u_good_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (pwr_sw_good),
    .q     (good_sync)
  );

  // The synchronizer's reset value is no sample of power good. Only its
  // output from the second edge after reset on can count as seen low, or a
  // short core reset would start the ramp while the supply is still up.
  assign good_low = good_filled[1] & ~good_sync;

  assign state_code = {1'b0, state};
  assign powered = (state == RESET) | (state == INIT) | (state == ON) | (state == DRAIN) | (state == STOP);

  // empty_q is sts_empty of three cycles before, and grant_recent covers the
  // grants that reach the slices one to three cycles before. The ingress
  // gates follow ingress_open two cycles late, so a transfer can still come
  // in the first two cycles of DRAIN, and the first five checks can miss it.
  assign drained = &(empty_q & ~grant_recent) & (count >= 32'd5);

  // every flop here holds in test mode, so that shifting never isolates the
  // switched slices or toggles the regulator enable; grant_stop repeats
  // isolate in a flop of its own for the copies at the east end
  always_ff @(posedge clk) begin
    if (!test_mode) begin
      if (!rst_n) begin
        state <= OFF;
        count <= '0;
        ramp_time <= '0;
        seen_low <= 1'b0;
        good_filled <= '0;
        settle <= '0;
        ready_q <= '0;
        empty_q <= '0;
        slice_rst_n <= '0;
        clock_enable <= 1'b0;
        isolate <= 1'b1;
        grant_stop <= 1'b1;
        ingress_open <= 1'b0;
        pwr_sw_en <= 1'b0;
        cancel <= 1'b0;
        good_lost <= 1'b0;
        drain_refused <= 1'b0;
        power_up_timeout <= 1'b0;
        target_on_event <= 1'b0;
        target_off_event <= 1'b0;
      end else begin
        good_filled <= {good_filled[0], 1'b1};
        ready_q <= slice_ready;
        empty_q <= slice_empty;
        slice_rst_n[3:0] <= '1;
        cancel <= 1'b0;
        good_lost <= 1'b0;
        drain_refused <= 1'b0;
        power_up_timeout <= 1'b0;
        target_on_event <= 1'b0;
        target_off_event <= 1'b0;
        if (settle != 2'd0) begin
          settle <= settle - 2'd1;
        end
        if (!pwr_sw_en && good_low) begin
          seen_low <= 1'b1;
        end

        if (powered && !good_sync) begin
          state <= OFF;
          isolate <= 1'b1;
          grant_stop <= 1'b1;
          ingress_open <= 1'b0;
          clock_enable <= 1'b0;
          slice_rst_n[7:4] <= '0;
          pwr_sw_en <= 1'b0;
          cancel <= 1'b1;
          good_lost <= 1'b1;
          target_off_event <= 1'b1;
          settle <= 2'd3;
        end else begin
          case (state)
            OFF: begin
              if (!target_off && settle == 2'd0) begin
                ramp_time <= '0;
                state <= WAIT_LOW;
              end
            end

            WAIT_LOW, RAMP: begin
              ramp_time <= ramp_time + 21'd1;
              if (ramp_time[20]) begin
                pwr_sw_en <= 1'b0;
                power_up_timeout <= 1'b1;
                target_off_event <= 1'b1;
                settle <= 2'd3;
                state <= OFF;
              end else if (state == WAIT_LOW) begin
                if (seen_low || good_low) begin
                  pwr_sw_en <= 1'b1;
                  seen_low <= 1'b0;
                  count <= '0;
                  state <= RAMP;
                end
              end else if (!good_sync) begin
                count <= '0;
              end else if (count + 32'd1 >= good_count) begin
                clock_enable <= 1'b1;
                count <= '0;
                state <= RESET;
              end else begin
                count <= count + 32'd1;
              end
            end

            // the slices reset synchronously, so the clock runs while reset is held
            RESET: begin
              count <= count + 32'd1;
              if (count == 32'd15) begin
                slice_rst_n[7:4] <= '1;
                state <= INIT;
              end
            end

            INIT: begin
              if (&ready_q) begin
                isolate <= 1'b0;
                grant_stop <= 1'b0;
                ingress_open <= 1'b1;
                state <= ON;
              end
            end

            ON: begin
              if (target_off && settle == 2'd0) begin
                ingress_open <= 1'b0;
                count <= '0;
                state <= DRAIN;
              end
            end

            DRAIN: begin
              count <= count + 32'd1;
              if (drained) begin
                count <= '0;
                state <= STOP;
              end else if (count >= drain_timeout) begin
                ingress_open <= 1'b1;
                drain_refused <= 1'b1;
                target_on_event <= 1'b1;
                settle <= 2'd3;
                state <= ON;
              end
            end

            // one step a cycle: isolate, stop the clock, assert reset, drop the enable
            STOP: begin
              count <= count + 32'd1;
              case (count[1:0])
                2'd0: begin
                  isolate <= 1'b1;
                  grant_stop <= 1'b1;
                end
                2'd1: clock_enable <= 1'b0;
                2'd2: slice_rst_n[7:4] <= '0;
                2'd3: begin
                  pwr_sw_en <= 1'b0;
                  state <= OFF;
                end
              endcase
            end
          endcase
        end
      end
    end
  end

endmodule
