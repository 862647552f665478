// Kalman tracker

module zenith_tracker (
  input  logic             clk_div4,
  input  logic             clk_trk,
  input  logic             rst_div4,
  input  logic             loop_enable,
  input  logic             sub_done,
  input  logic [3:0]       sub_done_idx,
  input  logic [63:0]      acc_rdata,
  input  logic [127:0]     set_codes,
  input  logic [2:0]       set_pilot_exp,
  input  logic [127:0]     set_trim_skew,
  input  logic [31:0]      set_trim_delay,
  input  logic [9:0]       set_lag_base,
  input  logic             set_end,
  input  logic [3:0][23:0] q,
  input  logic [3:0][23:0] r,
  input  logic             win_ready,
  input  logic [1:0]       win_channel,
  input  logic [9:0]       win_lag,
  input  logic [7:0]       win_trim,
  input  logic [3:0][23:0] s_obs,
  input  logic [3:0][25:0] s_tx,
  input  logic             rb_req,
  input  logic [11:0]      rb_addr,
  output logic             trk_acc_rd,
  output logic [3:0]       trk_acc_sub,
  output logic [4:0]       trk_acc_lag,
  output logic             coef_wr,
  output logic [3:0]       coef_lane,
  output logic [24:0]      coef_data,
  output logic             commit,
  output logic [127:0]     trim_skew,
  output logic [31:0]      trim_delay,
  output logic             trim_update,
  output logic [3:0][4:0]  trk_lag,
  output logic             init_done,
  output logic             rb_ack,
  output logic [23:0]      rb_data,
  output logic             trk_clk_en,
  output logic [15:0]      commit_count,
  output logic [3:0]       acquired,
  output logic             set_closing
);

  logic [3:0][31:0] set_codes_channel;
  logic [3:0][31:0] set_skew_channel;
  logic [3:0][7:0]  set_delay_channel;
  logic [3:0][8:0]  channel_class;
  logic             codes_ok;
  logic             channel_event;
  logic [1:0]       event_channel;
  logic [3:0]       waiting_q;
  logic [1:0]       next_channel_q;
  logic [1:0][31:0] slot_codes_q;
  logic [1:0][2:0]  slot_pilot_q;
  logic [1:0][31:0] slot_skew_q;
  logic [1:0][7:0]  slot_delay_q;
  logic [1:0][9:0]  slot_lag_base_q;
  logic [1:0]       slot_codes_ok_q;
  logic             chan_pending;
  logic [1:0]       chan_index;
  logic             chan_take;
  logic [1:0]       chan_current;
  logic             chan_running;
  logic             win_pending;
  logic             ctrl_busy;
  logic             trk_clk_en_q;

  logic             init_state_en;
  logic [7:0]       init_state_addr;
  logic             init_cov_en;
  logic [7:0]       init_cov_addr;
  logic [31:0]      init_wdata;

  logic             ctrl_state_en;
  logic             ctrl_state_we;
  logic [7:0]       ctrl_state_addr;
  logic [31:0]      ctrl_state_wdata;
  logic             ctrl_cov_en;
  logic             ctrl_cov_we;
  logic [7:0]       ctrl_cov_addr;
  logic [31:0]      ctrl_cov_wdata;

  logic             state_en;
  logic             state_we;
  logic [7:0]       state_addr;
  logic [31:0]      state_wdata;
  logic [31:0]      state_rdata;
  logic             cov_en;
  logic             cov_we;
  logic [7:0]       cov_addr;
  logic [31:0]      cov_wdata;
  logic [31:0]      cov_rdata;

  logic             rb_is_state;
  logic             rb_is_cov;
  logic [7:0]       rb_cov_offset;
  logic [7:0]       rb_word;
  logic             rb_start;
  logic             rb_state_go;
  logic             rb_cov_go;
  logic             rb_zero;
  logic             rb_ack_q;
  localparam logic [10:0] COMMIT_DELAY = 11'd1106;

  logic [10:0]      commit_timer_q;
  logic             commit_due;
  logic             closing_q;
  logic             rb_read_q;
  logic             rb_from_cov_q;
  logic [23:0]      rb_data_q;

  // Class of a code: its highest set bit, with code 0 in a class of its own
  function automatic logic [8:0] code_class(input logic [7:0] code);
    code_class = 9'h100;
    for (int b = 0; b < 8; b++) begin
      if (code[b]) begin
        code_class = 9'(1) << b;
      end
    end
  endfunction

  // Catch the completion of each channel on the ungated clock, with the
  // record configuration of its set, because despread holds that only
  // until the last sub-DAC of the set is done.
  assign set_codes_channel = set_codes;
  assign set_skew_channel = set_trim_skew;
  assign set_delay_channel = set_trim_delay;
  assign channel_event = sub_done && (sub_done_idx[1:0] == 2'd3) && loop_enable;
  assign event_channel = sub_done_idx[3:2];

  // Check that no two channels use codes of one class
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      channel_class[c] = '0;
      for (int p = 0; p < 4; p++) begin
        channel_class[c] = channel_class[c] | code_class(set_codes[8*(4*c + p) +: 8]);
      end
    end
  end

  assign codes_ok = ((channel_class[0] & channel_class[1]) == 9'd0) && ((channel_class[0] & channel_class[2]) == 9'd0) &&
                    ((channel_class[0] & channel_class[3]) == 9'd0) && ((channel_class[1] & channel_class[2]) == 9'd0) &&
                    ((channel_class[1] & channel_class[3]) == 9'd0) && ((channel_class[2] & channel_class[3]) == 9'd0);

  // Queue the completed channels
  always_ff @(posedge clk_div4) begin
    if (rst_div4) begin
      waiting_q <= 4'd0;
      next_channel_q <= 2'd0;
    end
    else begin
      for (int c = 0; c < 4; c++) begin
        if (channel_event && (event_channel == 2'(c))) begin
          waiting_q[c] <= 1'b1;
        end
        else if (chan_take && (chan_index == 2'(c))) begin
          waiting_q[c] <= 1'b0;
        end
      end
      if (chan_take) begin
        next_channel_q <= chan_index + 2'd1;
      end
    end
  end

  // Take the oldest waiting channel. Channels complete in channel order, so
  // it is the first one that waits from the channel after the last taken.
  always_comb begin
    chan_index = next_channel_q;
    for (int d = 3; d >= 0; d--) begin
      if (waiting_q[2'(next_channel_q + 2'(d))]) begin
        chan_index = next_channel_q + 2'(d);
      end
    end
  end

  assign chan_pending = waiting_q != 4'd0;

  // Copy the record configuration of a channel when it completes, into the
  // slot of its channel parity. Channels complete at least 768 cycles apart
  // and an update takes at most 768, so the channel two ahead never finds
  // its slot in use.
  always_ff @(posedge clk_div4) begin
    if (channel_event) begin
      slot_codes_q[event_channel[0]] <= set_codes_channel[event_channel];
      slot_pilot_q[event_channel[0]] <= set_pilot_exp;
      slot_skew_q[event_channel[0]] <= set_skew_channel[event_channel];
      slot_delay_q[event_channel[0]] <= set_delay_channel[event_channel];
      slot_lag_base_q[event_channel[0]] <= set_lag_base;
      slot_codes_ok_q[event_channel[0]] <= codes_ok;
    end
  end

  always_ff @(posedge clk_div4) begin
    if (!rst_div4 && channel_event) begin
      assert (!waiting_q[event_channel ^ 2'd2] && !(chan_running && (chan_current == (event_channel ^ 2'd2))))
        else $error("zenith_tracker: channel %0d completed while its slot was in use", event_channel);
    end
  end

  // Time the commit from the end of the set
  // The commit waits for a fixed count rather than for the end of the
  // update, so that commits come exactly one set apart whatever the
  // measurements made.
  always_ff @(posedge clk_div4) begin
    if (rst_div4) begin
      commit_timer_q <= '0;
    end
    else if (set_end) begin
      commit_timer_q <= 11'd1;
    end
    else if ((commit_timer_q != 11'd0) && (commit_timer_q != COMMIT_DELAY)) begin
      commit_timer_q <= commit_timer_q + 11'd1;
    end
  end

  assign commit_due = (commit_timer_q == COMMIT_DELAY);

  // Hold a set open from its end until its commit, or until its channel 3
  // completes with the loop enable at 0, which gives no commit
  always_ff @(posedge clk_div4) begin
    if (rst_div4) begin
      closing_q <= 1'b0;
    end
    else if (set_end) begin
      closing_q <= 1'b1;
    end
    else if (commit || (sub_done && (sub_done_idx == 4'd15) && !loop_enable)) begin
      closing_q <= 1'b0;
    end
  end

  assign set_closing = set_end || closing_q;

  // Keep the tracker clock running while any work is pending
  always_ff @(posedge clk_div4) begin
    trk_clk_en_q <= rst_div4 || !init_done || ctrl_busy || channel_event || chan_pending || win_pending || rb_req || rb_ack_q;
  end

  zenith_tracker_init u_init (
    .clk        (clk_trk),
    .rst        (rst_div4),
    .done       (init_done),
    .state_en   (init_state_en),
    .state_addr (init_state_addr),
    .cov_en     (init_cov_en),
    .cov_addr   (init_cov_addr),
    .wdata      (init_wdata)
  );

  zenith_tracker_ctrl u_ctrl (
    .clk             (clk_trk),
    .rst             (rst_div4),
    .init_done       (init_done),
    .commit_due      (commit_due),
    .chan_pending    (chan_pending),
    .chan_index      (chan_index),
    .chan_codes      (slot_codes_q[chan_current[0]]),
    .chan_pilot_exp  (slot_pilot_q[chan_current[0]]),
    .chan_trim_skew  (slot_skew_q[chan_current[0]]),
    .chan_trim_delay (slot_delay_q[chan_current[0]]),
    .chan_lag_base   (slot_lag_base_q[chan_current[0]]),
    .chan_codes_ok   (slot_codes_ok_q[chan_current[0]]),
    .chan_take       (chan_take),
    .chan_current    (chan_current),
    .chan_running    (chan_running),
    .q               (q),
    .r               (r),
    .win_ready       (win_ready),
    .win_channel     (win_channel),
    .win_lag         (win_lag),
    .win_trim        (win_trim),
    .s_obs           (s_obs),
    .s_tx            (s_tx),
    .win_pending     (win_pending),
    .trk_acc_rd      (trk_acc_rd),
    .trk_acc_sub     (trk_acc_sub),
    .trk_acc_lag     (trk_acc_lag),
    .acc_rdata       (acc_rdata),
    .state_en        (ctrl_state_en),
    .state_we        (ctrl_state_we),
    .state_addr      (ctrl_state_addr),
    .state_wdata     (ctrl_state_wdata),
    .state_rdata     (state_rdata),
    .cov_en          (ctrl_cov_en),
    .cov_we          (ctrl_cov_we),
    .cov_addr        (ctrl_cov_addr),
    .cov_wdata       (ctrl_cov_wdata),
    .cov_rdata       (cov_rdata),
    .coef_wr         (coef_wr),
    .coef_lane       (coef_lane),
    .coef_data       (coef_data),
    .commit          (commit),
    .trim_update     (trim_update),
    .trim_skew       (trim_skew),
    .trim_delay      (trim_delay),
    .trk_lag         (trk_lag),
    .commit_count    (commit_count),
    .acquired        (acquired),
    .busy            (ctrl_busy)
  );

  // Decode a STATE or COV readback address
  assign rb_is_state = rb_addr[11:6] == 6'b000100;
  assign rb_cov_offset = rb_addr[7:0] - 8'h40;
  assign rb_is_cov = (rb_addr >= 12'h140) && (rb_addr <= 12'h23f) && (rb_addr[3:0] < 4'd10);
  assign rb_word = rb_is_state ? {2'b00, rb_addr[5:0]} : rb_cov_offset;

  // Read in a cycle that the sequencer leaves free
  assign rb_start = rb_req && !rb_ack_q && !rb_read_q && init_done;
  assign rb_state_go = rb_start && rb_is_state && !ctrl_state_en;
  assign rb_cov_go = rb_start && rb_is_cov && !ctrl_cov_en;
  assign rb_zero = rb_start && !rb_is_state && !rb_is_cov;

  always_ff @(posedge clk_trk) begin
    if (rst_div4) begin
      rb_ack_q <= 1'b0;
      rb_read_q <= 1'b0;
    end
    else if (rb_read_q) begin
      rb_ack_q <= 1'b1;
      rb_read_q <= 1'b0;
    end
    else if (rb_zero) begin
      rb_ack_q <= 1'b1;
    end
    else if (rb_state_go || rb_cov_go) begin
      rb_read_q <= 1'b1;
    end
    else if (!rb_req) begin
      rb_ack_q <= 1'b0;
    end
  end

  always_ff @(posedge clk_trk) begin
    if (rb_state_go || rb_cov_go) begin
      rb_from_cov_q <= rb_cov_go;
    end
    if (rb_read_q) begin
      rb_data_q <= rb_from_cov_q ? cov_rdata[23:0] : state_rdata[23:0];
    end
    else if (rb_zero) begin
      rb_data_q <= 24'd0;
    end
  end

  // Share each memory port among initialization, sequencer and readback
  always_comb begin
    if (!init_done) begin
      state_en = init_state_en;
      state_we = 1'b1;
      state_addr = init_state_addr;
      state_wdata = init_wdata;
      cov_en = init_cov_en;
      cov_we = 1'b1;
      cov_addr = init_cov_addr;
      cov_wdata = init_wdata;
    end
    else begin
      state_en = ctrl_state_en || rb_state_go;
      state_we = ctrl_state_we;
      state_addr = ctrl_state_en ? ctrl_state_addr : rb_word;
      state_wdata = ctrl_state_wdata;
      cov_en = ctrl_cov_en || rb_cov_go;
      cov_we = ctrl_cov_we;
      cov_addr = ctrl_cov_en ? ctrl_cov_addr : rb_word;
      cov_wdata = ctrl_cov_wdata;
    end
  end

  mem_sp256x32 u_state_mem (
    .clk   (clk_trk),
    .en    (state_en),
    .we    (state_we),
    .addr  (state_addr),
    .wdata (state_wdata),
    .rdata (state_rdata)
  );

  mem_sp256x32 u_cov_mem (
    .clk   (clk_trk),
    .en    (cov_en),
    .we    (cov_we),
    .addr  (cov_addr),
    .wdata (cov_wdata),
    .rdata (cov_rdata)
  );

  // Open the gate for the whole reset, so that the gated flops see it
  assign trk_clk_en = trk_clk_en_q || rst_div4;
  assign rb_ack = rb_ack_q;
  assign rb_data = rb_data_q;

endmodule
