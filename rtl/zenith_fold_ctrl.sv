// Record and window sequencing

module zenith_fold_ctrl (
  input  logic            clk_div4,
  input  logic            rst_div4,
  input  logic [5:0]      slot,
  input  logic            loop_enable,
  input  logic            set_start,
  input  logic            commit,
  input  logic [9:0]      act_lag_base,
  input  logic [3:0][4:0] trk_lag,
  input  logic [3:0][7:0] trim_delay,
  input  logic            tx_done,
  output logic            start_ready,
  output logic            rec_start,
  output logic            rec_start_half,
  output logic            rec_run,
  output logic [3:0]      rec_period,
  output logic            rec_half,
  output logic            rec_done,
  output logic            settle,
  output logic            win_run,
  output logic [1:0]      win_offset,
  output logic [2:0]      obs_select,
  output logic            arm,
  output logic [1:0]      win_channel,
  output logic [3:0][7:0] win_start_chip,
  output logic [9:0]      win_lag,
  output logic [7:0]      win_trim,
  output logic            win_ready,
  output logic            active
);

  localparam logic [2:0] SELECT_SUM = 3'd4;

  // Run state
  logic            loop_prev_q;
  logic            first_pending_q;
  logic            run_q;
  logic            set_seen_q;
  logic            commit_seen_q;
  logic            commit_aged_q;
  logic            first_aged_q;

  // Record state
  logic            rec_run_q;
  logic [3:0]      rec_period_q;
  logic            rec_half_q;
  logic            rec_zero_q;
  logic            rec_done_q;

  // Window state
  logic            settle_q;
  logic            win_run_q;
  logic [3:0]      win_period_q;
  logic            win_wait_q;
  logic            arm_q;
  logic [2:0]      obs_select_q;
  logic [1:0]      next_channel_q;
  logic [1:0]      win_channel_q;
  logic [1:0]      win_offset_q;
  logic [3:0][7:0] start_chip_q;
  logic [9:0]      win_lag_q;
  logic [7:0]      win_trim_q;
  logic            win_ready_q;

  logic            loop_rise;
  logic            fold_idle;
  logic            first_ready;
  logic            next_ready;
  logic            boundary;
  logic [9:0]      window_lag;
  logic [3:0][7:0] start_chip;

  // Decide whether a record may start at the next period boundary
  assign loop_rise   = loop_enable & ~loop_prev_q;
  assign fold_idle   = ~rec_run_q & ~settle_q & ~win_run_q & ~win_wait_q;
  // A record waits one whole period after a commit or the loop enable, so
  // that the observation path has settled to the new settings.
  assign first_ready = first_aged_q;
  assign next_ready  = run_q & (set_seen_q | set_start) & commit_aged_q;
  assign start_ready = loop_enable & fold_idle & (first_ready | next_ready);

  // The slot count comes from the clk_div2 word counter, so slot 63 means
  // that the coming clk_div4 edge starts a pilot period.
  assign boundary  = (slot == 6'd63);
  assign rec_start = start_ready & boundary;

  // Put each run's first record into half 0
  assign rec_start_half = run_q ? ~rec_half_q : 1'b0;

  // Place the transmitted slot sums against the observed ones
  assign window_lag = act_lag_base + 10'(trk_lag[next_channel_q]);

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      start_chip[p] = 8'd0 - (window_lag[9:2] + 8'((32'(window_lag[1:0]) + p) >= 4));
    end
  end

  // Track set starts and commits for the next record
  always_ff @(posedge clk_div4) begin
    if (rst_div4) begin
      loop_prev_q     <= 1'b0;
      first_pending_q <= 1'b0;
      run_q           <= 1'b0;
      set_seen_q      <= 1'b0;
      commit_seen_q   <= 1'b0;
      commit_aged_q   <= 1'b0;
      first_aged_q    <= 1'b0;
    end
    else begin
      loop_prev_q <= loop_enable;
      if (!loop_enable) begin
        first_pending_q <= 1'b0;
        run_q           <= 1'b0;
        set_seen_q      <= 1'b0;
        commit_seen_q   <= 1'b0;
        commit_aged_q   <= 1'b0;
        first_aged_q    <= 1'b0;
      end
      else if (rec_start) begin
        first_pending_q <= 1'b0;
        run_q           <= 1'b1;
        set_seen_q      <= 1'b0;
        commit_seen_q   <= ~run_q;
        commit_aged_q   <= ~run_q;
        first_aged_q    <= 1'b0;
      end
      else begin
        if (loop_rise) begin
          first_pending_q <= 1'b1;
        end
        set_seen_q    <= set_seen_q | set_start;
        commit_seen_q <= commit_seen_q | commit;
        if (boundary) begin
          commit_aged_q <= commit_aged_q | commit_seen_q;
          first_aged_q  <= first_aged_q | first_pending_q;
        end
      end
    end
  end

  // Fold 16 periods into one half
  always_ff @(posedge clk_div4) begin
    if (rst_div4) begin
      rec_run_q    <= 1'b0;
      rec_period_q <= 4'd0;
      rec_half_q   <= 1'b0;
      rec_zero_q   <= 1'b0;
      rec_done_q   <= 1'b0;
    end
    else begin
      rec_done_q <= 1'b0;
      if (!loop_enable) begin
        rec_run_q <= 1'b0;
      end
      else if (rec_start) begin
        rec_run_q    <= 1'b1;
        rec_period_q <= 4'd0;
        rec_half_q   <= rec_start_half;
        rec_zero_q   <= ~run_q;
      end
      else if (rec_run_q && boundary) begin
        if (rec_period_q == 4'd15) begin
          rec_run_q  <= 1'b0;
          rec_done_q <= 1'b1;
        end
        else begin
          rec_period_q <= rec_period_q + 4'd1;
        end
      end
    end
  end

  // Select one channel, settle for a period and sum the next 16
  always_ff @(posedge clk_div4) begin
    if (rst_div4) begin
      settle_q       <= 1'b0;
      win_run_q      <= 1'b0;
      win_period_q   <= 4'd0;
      win_wait_q     <= 1'b0;
      arm_q          <= 1'b0;
      obs_select_q   <= SELECT_SUM;
      next_channel_q <= 2'd0;
      win_channel_q  <= 2'd0;
      win_offset_q   <= 2'd0;
      win_ready_q    <= 1'b0;
    end
    else if (!loop_enable) begin
      settle_q     <= 1'b0;
      win_run_q    <= 1'b0;
      win_wait_q   <= 1'b0;
      arm_q        <= 1'b0;
      obs_select_q <= SELECT_SUM;
    end
    else begin
      // Restart the channel order with each run
      if (rec_start && !run_q) begin
        next_channel_q <= 2'd0;
      end

      // Start settling when a record other than the first is complete
      if (rec_run_q && boundary && rec_period_q == 4'd15 && !rec_zero_q) begin
        settle_q <= 1'b1;
      end

      // Switch the observation one clk_div4 cycle after the record's last word
      if (settle_q && !arm_q && slot == 6'd0) begin
        obs_select_q   <= {1'b0, next_channel_q};
        win_channel_q  <= next_channel_q;
        win_offset_q   <= window_lag[1:0];
        next_channel_q <= next_channel_q + 2'd1;
      end

      // Arm the transmitted sums at chip 8 of the settling period. Every
      // start chip is 0 or at least 8, so each lane's sum starts at its
      // first match after the arm whatever the lag.
      if (settle_q && !arm_q && slot == 6'd1) begin
        arm_q <= 1'b1;
      end

      // Open the window at the next period boundary
      if (settle_q && boundary) begin
        settle_q     <= 1'b0;
        win_run_q    <= 1'b1;
        win_period_q <= 4'd0;
      end

      // Close it after 16 periods and return to the sum
      if (win_run_q && boundary) begin
        if (win_period_q == 4'd15) begin
          win_run_q    <= 1'b0;
          win_wait_q   <= 1'b1;
          obs_select_q <= SELECT_SUM;
        end
        else begin
          win_period_q <= win_period_q + 4'd1;
        end
      end

      // Report the window once the transmitted sums are in too
      if (win_wait_q && tx_done) begin
        win_wait_q  <= 1'b0;
        arm_q       <= 1'b0;
        win_ready_q <= ~win_ready_q;
      end
    end
  end

  // Fix the window's start chips when the observation switches, and keep
  // its lag and the channel's delay trim in force for the tracker, which
  // measures offsets only where the channel's lag still matches
  always_ff @(posedge clk_div4) begin
    if (settle_q && !arm_q && slot == 6'd0) begin
      start_chip_q <= start_chip;
      win_lag_q    <= window_lag;
      win_trim_q   <= trim_delay[next_channel_q];
    end
  end

  assign rec_run          = rec_run_q;
  assign rec_period       = rec_period_q;
  assign rec_half         = rec_half_q;
  assign rec_done         = rec_done_q;
  assign settle           = settle_q;
  assign win_run          = win_run_q;
  assign win_offset       = win_offset_q;
  assign obs_select       = obs_select_q;
  assign arm              = arm_q;
  assign win_channel      = win_channel_q;
  assign win_start_chip   = start_chip_q;
  assign win_lag          = win_lag_q;
  assign win_trim         = win_trim_q;
  assign win_ready        = win_ready_q;
  assign active           = ~fold_idle | rec_done_q;

endmodule
