// Fold unit

module zenith_fold (
  input  logic              clk_div2,
  input  logic              clk_fold,
  input  logic              clk_div4,
  input  logic              rst_div2,
  input  logic              rst_div4,
  input  logic [95:0]       obs_data,
  input  logic              loop_enable,
  input  logic              set_start,
  input  logic              commit,
  input  logic [127:0]      act_codes,
  input  logic [9:0]        act_lag_base,
  input  logic [2:0]        act_pilot_exp,
  input  logic [127:0]      trim_skew,
  input  logic [31:0]       trim_delay,
  input  logic [3:0][4:0]   trk_lag,
  input  logic              tx_done,
  input  logic              desp_rd_en,
  input  logic [6:0]        desp_rd_addr,
  input  logic              desp_busy_half,
  output logic [127:0]      fold_rd_data,
  output logic [2:0]        obs_select,
  output logic              rec_done,
  output logic              rec_half,
  output logic              fold_active,
  output logic              arm,
  output logic [1:0]        win_channel,
  output logic [3:0][7:0]   win_start_chip,
  output logic [9:0]        win_lag,
  output logic [7:0]        win_trim,
  output logic              win_ready,
  output logic [3:0][23:0]  s_obs,
  output logic [1:0][127:0] rec_codes,
  output logic [1:0][9:0]   rec_lag_base,
  output logic [1:0][2:0]   rec_pilot_exp,
  output logic [1:0][127:0] rec_trim_skew,
  output logic [1:0][31:0]  rec_trim_delay,
  output logic              fold_clk_en
);

  // Word position and clock enable (ungated clk_div2)
  logic [6:0]        word_q;
  logic              fold_clk_en_q;

  // Datapath (clk_fold)
  logic [7:0][11:0]  obs_q;
  logic [7:0][15:0]  sum_q;
  logic              wr_en_q;
  logic [3:0][23:0]  s_obs_q;
  logic              win_clear_q;

  // Sequencing
  logic              start_ready;
  logic              rec_start;
  logic              rec_start_half;
  logic              rec_run;
  logic [3:0]        rec_period;
  logic              settle;
  logic              win_run;
  logic [1:0]        win_offset;

  // Buffer ports
  logic [6:0]        next_word;
  logic              fold_rd;
  logic [1:0]        own;
  logic [1:0]        buf_rd_en;
  logic [1:0][6:0]   buf_rd_addr;
  logic [1:0]        buf_wr_en;
  logic [6:0]        buf_wr_addr;
  logic [1:0][63:0]  buf_rd_lo;
  logic [1:0][63:0]  buf_rd_hi;
  logic [7:0][15:0]  partial;
  logic [7:0][15:0]  sum;

  // Count the words of the pilot period. The divided domains leave reset
  // on a fixed chip count, so word_q is the word index of the observation
  // register and bits 6:1 are the clk_div4 slot of the period.
  always_ff @(posedge clk_div2) begin
    if (rst_div2) begin
      word_q <= 7'd0;
    end
    else begin
      word_q <= word_q + 7'd1;
    end
  end

  zenith_fold_ctrl u_ctrl (
    .clk_div4         (clk_div4),
    .rst_div4         (rst_div4),
    .slot             (word_q[6:1]),
    .loop_enable      (loop_enable),
    .set_start        (set_start),
    .commit           (commit),
    .act_lag_base     (act_lag_base),
    .trk_lag          (trk_lag),
    .trim_delay       (trim_delay),
    .tx_done          (tx_done),
    .start_ready      (start_ready),
    .rec_start        (rec_start),
    .rec_start_half   (rec_start_half),
    .rec_run          (rec_run),
    .rec_period       (rec_period),
    .rec_half         (rec_half),
    .rec_done         (rec_done),
    .settle           (settle),
    .win_run          (win_run),
    .win_offset       (win_offset),
    .obs_select       (obs_select),
    .arm              (arm),
    .win_channel      (win_channel),
    .win_start_chip   (win_start_chip),
    .win_lag          (win_lag),
    .win_trim         (win_trim),
    .win_ready        (win_ready),
    .active           (fold_active)
  );

  // Run the fold clock while a record or window is near
  always_ff @(posedge clk_div2) begin
    fold_clk_en_q <= rst_div2 | start_ready | rec_run | settle | win_run | wr_en_q;
  end

  assign fold_clk_en = fold_clk_en_q;

  // Register the observation samples
  always_ff @(posedge clk_fold) begin
    obs_q <= obs_data;
  end

  // Read the partial sum of the next word, except in the first period
  assign next_word = word_q + 7'd1;
  assign fold_rd   = rec_run & ((word_q == 7'd127) ? (rec_period != 4'd15) : (rec_period != 4'd0));

  // Give each half's read port to the fold while it records there
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      own[h]         = rec_run & (rec_half == h[0]);
      buf_rd_en[h]   = own[h] ? fold_rd : (desp_rd_en & (desp_busy_half == h[0]));
      buf_rd_addr[h] = own[h] ? next_word : desp_rd_addr;
    end
  end

  // Add each sample to its partial sum
  assign partial = rec_half ? {buf_rd_hi[1], buf_rd_lo[1]} : {buf_rd_hi[0], buf_rd_lo[0]};

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      sum[j] = 16'($signed(obs_q[j]));
      if (rec_period != 4'd0) begin
        sum[j] = sum[j] + partial[j];
      end
    end
  end

  always_ff @(posedge clk_fold) begin
    sum_q <= sum;
  end

  always_ff @(posedge clk_fold) begin
    if (rst_div2) begin
      wr_en_q <= 1'b0;
    end
    else begin
      wr_en_q <= rec_run;
    end
  end

  // Write one cycle behind the read
  assign buf_wr_en[0] = wr_en_q & ~rec_half;
  assign buf_wr_en[1] = wr_en_q & rec_half;
  assign buf_wr_addr  = word_q - 7'd1;

  mem_tp128x64 u_buf0_lo (
    .rd_clk  (clk_div2),
    .rd_en   (buf_rd_en[0]),
    .rd_addr (buf_rd_addr[0]),
    .rd_data (buf_rd_lo[0]),
    .wr_clk  (clk_fold),
    .wr_en   (buf_wr_en[0]),
    .wr_addr (buf_wr_addr),
    .wr_data (sum_q[3:0])
  );

  mem_tp128x64 u_buf0_hi (
    .rd_clk  (clk_div2),
    .rd_en   (buf_rd_en[0]),
    .rd_addr (buf_rd_addr[0]),
    .rd_data (buf_rd_hi[0]),
    .wr_clk  (clk_fold),
    .wr_en   (buf_wr_en[0]),
    .wr_addr (buf_wr_addr),
    .wr_data (sum_q[7:4])
  );

  mem_tp128x64 u_buf1_lo (
    .rd_clk  (clk_div2),
    .rd_en   (buf_rd_en[1]),
    .rd_addr (buf_rd_addr[1]),
    .rd_data (buf_rd_lo[1]),
    .wr_clk  (clk_fold),
    .wr_en   (buf_wr_en[1]),
    .wr_addr (buf_wr_addr),
    .wr_data (sum_q[3:0])
  );

  mem_tp128x64 u_buf1_hi (
    .rd_clk  (clk_div2),
    .rd_en   (buf_rd_en[1]),
    .rd_addr (buf_rd_addr[1]),
    .rd_data (buf_rd_hi[1]),
    .wr_clk  (clk_fold),
    .wr_en   (buf_wr_en[1]),
    .wr_addr (buf_wr_addr),
    .wr_data (sum_q[7:4])
  );

  // Hand the half being despread to the engines
  assign fold_rd_data = desp_busy_half ? {buf_rd_hi[1], buf_rd_lo[1]} : {buf_rd_hi[0], buf_rd_lo[0]};

  // Mark the window's first word as it is registered
  always_ff @(posedge clk_fold) begin
    win_clear_q <= settle & (word_q == 7'd127);
  end

  // Sum the window's samples by slot, two per slot and word
  always_ff @(posedge clk_fold) begin
    for (int p = 0; p < 4; p++) begin
      if (win_run) begin
        s_obs_q[p] <= (win_clear_q ? 24'd0 : s_obs_q[p])
                    + 24'($signed(obs_q[(p + 32'(win_offset)) % 4]))
                    + 24'($signed(obs_q[(p + 32'(win_offset)) % 4 + 4]));
      end
    end
  end

  assign s_obs = s_obs_q;

  // Keep the configuration that each record was folded under
  always_ff @(posedge clk_div4) begin
    if (rec_start) begin
      rec_codes[rec_start_half]      <= act_codes;
      rec_lag_base[rec_start_half]   <= act_lag_base;
      rec_pilot_exp[rec_start_half]  <= act_pilot_exp;
      rec_trim_skew[rec_start_half]  <= trim_skew;
      rec_trim_delay[rec_start_half] <= trim_delay;
    end
  end

endmodule
