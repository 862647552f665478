// Fold clock edges that an always open gate adds

module fold_gate_check (
  input  logic              clk_div2,
  input  logic              reset_request,
  input  logic [95:0]       obs_data,
  input  logic              loop_enable_next,
  input  logic              set_start_next,
  input  logic              commit_next,
  input  logic [127:0]      act_codes_next,
  input  logic [9:0]        act_lag_base_next,
  input  logic [2:0]        act_pilot_exp_next,
  input  logic [127:0]      trim_skew_next,
  input  logic [31:0]       trim_delay_next,
  input  logic [3:0][4:0]   trk_lag_next,
  input  logic              tx_done,
  input  logic              desp_rd_en_next,
  input  logic [6:0]        desp_rd_addr_next,
  input  logic              desp_busy_half_next
);

  logic              loop_enable;
  logic              set_start;
  logic              commit;
  logic [127:0]      act_codes;
  logic [9:0]        act_lag_base;
  logic [2:0]        act_pilot_exp;
  logic [127:0]      trim_skew;
  logic [31:0]       trim_delay;
  logic [3:0][4:0]   trk_lag;
  logic              desp_rd_en;
  logic [6:0]        desp_rd_addr;
  logic              desp_busy_half;

  logic [127:0]      fold_rd_data;
  logic [2:0]        obs_select;
  logic              rec_done;
  logic              rec_half;
  logic              fold_active;
  logic              arm;
  logic [1:0]        win_channel;
  logic [3:0][7:0]   win_start_chip;
  logic [9:0]        win_lag;
  logic [7:0]        win_trim;
  logic              win_ready;
  logic [3:0][23:0]  s_obs;
  logic [1:0][127:0] rec_codes;
  logic [1:0][9:0]   rec_lag_base;
  logic [1:0][2:0]   rec_pilot_exp;
  logic [1:0][127:0] rec_trim_skew;
  logic [1:0][31:0]  rec_trim_delay;
  logic              fold_clk_en;

  logic [1:0]        start_q;
  logic              rst_div2;
  logic              rst_div4;
  logic              div4_skip_q;
  logic              div4_enable;
  logic              clk_div4;
  logic              clk_fold;
  logic [1:0]        open_q;
  logic              settled;

  // Hold the reset for the first three edges from a start of zeros
  always_ff @(posedge clk_div2) begin
    if (start_q != 2'd3) begin
      start_q <= start_q + 2'd1;
    end
  end

  assign rst_div2 = reset_request | (start_q != 2'd3);
  assign rst_div4 = rst_div2;

  // Take every clk_div2 edge as a clk_div4 edge in reset and every second
  // one after it, as the dividers do
  always_ff @(posedge clk_div2) begin
    div4_skip_q <= rst_div2 ? 1'b1 : ~div4_skip_q;
  end

  assign div4_enable = rst_div2 | ~div4_skip_q;

  proof_clock_enable u_div4 (
    .clk    (clk_div2),
    .enable (div4_enable),
    .gclk   (clk_div4)
  );

  // Launch the clk_div4 inputs from clk_div4 registers, as in the block
  always_ff @(posedge clk_div4) begin
    loop_enable <= loop_enable_next;
    set_start <= set_start_next;
    commit <= commit_next;
    act_codes <= act_codes_next;
    act_lag_base <= act_lag_base_next;
    act_pilot_exp <= act_pilot_exp_next;
    trim_skew <= trim_skew_next;
    trim_delay <= trim_delay_next;
    trk_lag <= trk_lag_next;
    desp_rd_en <= desp_rd_en_next;
    desp_rd_addr <= desp_rd_addr_next;
    desp_busy_half <= desp_busy_half_next;
  end

  // Gate the fold clock as the clock unit does in functional mode
  clock_gate u_fold_gate (
    .clk         (clk_div2),
    .enable      (fold_clk_en),
    .test_enable (1'b0),
    .gclk        (clk_fold)
  );

  zenith_fold u_fold (
    .*
  );

  // Keep the gate of the last two cycles
  always_ff @(posedge clk_div2) begin
    open_q <= {open_q[0], fold_clk_en};
  end

  assign settled = (start_q == 2'd3) && !reset_request;

  // Where the gate is shut, an edge must change no register that holds
  // state: no record or window step, no write, and the window mark stands.
  // The sample and sum registers do take new data at such an edge, so
  // every edge that reads them must follow open edges, which reload them.
  always_comb begin
    if (settled && !fold_clk_en) begin
      assert (!u_fold.rec_run && !u_fold.wr_en_q && !u_fold.win_run);
      assert (u_fold.win_clear_q == (u_fold.settle && u_fold.word_q == 7'd127));
    end
    if (settled && fold_clk_en && u_fold.wr_en_q) begin
      assert (open_q == 2'b11);
    end
    if (settled && fold_clk_en && u_fold.win_run) begin
      assert (open_q[0]);
    end
  end

endmodule
