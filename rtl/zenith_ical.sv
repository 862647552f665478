// Zenith-ICAL top

module zenith_ical #(
  parameter int ENGINES = 20
) (
  input  logic         clk_tx,
  input  logic         clk_ring,
  input  logic         clk_scan,
  input  logic         rst_n,
  input  logic         ring_rst_n,
  input  logic [255:0] tx_data,
  output logic [223:0] dac_data,
  output logic [1:0]   dac_phase,
  input  logic [95:0]  obs_data,
  output logic [2:0]   obs_select,
  output logic [127:0] trim_skew,
  output logic [31:0]  trim_delay,
  output logic         trim_update,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_valid,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_valid,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out,
  input  logic         scan_en,
  input  logic         test_mode
);

  // Clocks and resets
  logic clk_tx_root;
  logic clk_div2;
  logic clk_div4;
  logic clk_ring_root;
  logic clk_fold;
  logic clk_desp;
  logic clk_desp_tail;
  logic clk_trk;
  logic rst_tx;
  logic rst_div2;
  logic rst_div4;
  logic [1:0] phase;
  logic phase0_tx;
  logic div2_first_tx;
  logic fold_clk_en;
  logic desp_clk_en;
  logic desp_tail_clk_en;
  logic trk_clk_en;

  // Transmit path
  logic [7:0]        chip;
  logic [15:0][13:0] lane_y;
  logic [15:0][15:0] working_gain;
  logic [15:0][8:0]  working_offset;
  logic [3:0][25:0]  s_tx;
  logic              tx_done;

  // Configuration
  logic              loop_enable;
  logic              cfg_apply;
  logic [127:0]      act_codes;
  logic              act_pilot_en;
  logic [2:0]        act_pilot_exp;
  logic [9:0]        act_lag_base;
  logic [3:0][23:0]  q;
  logic [3:0][23:0]  r;
  logic              rb_req;
  logic [11:0]       rb_addr;
  logic              rb_ack;
  logic [23:0]       rb_data;

  // Fold
  logic [127:0]      fold_rd_data;
  logic              rec_done;
  logic              rec_half;
  logic              fold_active;
  logic              set_closing;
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

  // Despread
  logic              desp_rd_en;
  logic [6:0]        desp_rd_addr;
  logic              desp_busy_half;
  logic              set_start;
  logic              set_active;
  logic              sub_done;
  logic [3:0]        sub_done_idx;
  logic [63:0]       acc_rdata;
  logic [127:0]      set_codes;
  logic [2:0]        set_pilot_exp;
  logic [127:0]      set_trim_skew;
  logic [31:0]       set_trim_delay;
  logic [9:0]        set_lag_base;

  // Tracker
  logic              trk_acc_rd;
  logic [3:0]        trk_acc_sub;
  logic [4:0]        trk_acc_lag;
  logic              coef_wr;
  logic [3:0]        coef_lane;
  logic [24:0]       coef_data;
  logic              commit;
  logic [3:0][4:0]   trk_lag;
  logic              init_done;
  logic [15:0]       commit_count;
  logic [3:0]        acquired;
  logic              set_end;

  // Ring handshake
  logic              hs_req;
  logic              hs_write;
  logic [11:0]       hs_addr;
  logic [23:0]       hs_wdata;
  logic              hs_ack;
  logic [23:0]       hs_rdata;
  logic              hs_status;

  zenith_clocks #(
    .DESPREAD_TAIL (512 % ENGINES != 0)
  ) u_clocks (
    .clk_tx        (clk_tx),
    .clk_ring      (clk_ring),
    .clk_scan      (clk_scan),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .fold_clk_en   (fold_clk_en),
    .desp_clk_en   (desp_clk_en),
    .desp_tail_clk_en (desp_tail_clk_en),
    .trk_clk_en    (trk_clk_en),
    .clk_tx_root   (clk_tx_root),
    .clk_div2      (clk_div2),
    .clk_div4      (clk_div4),
    .clk_ring_root (clk_ring_root),
    .clk_fold      (clk_fold),
    .clk_desp      (clk_desp),
    .clk_desp_tail (clk_desp_tail),
    .clk_trk       (clk_trk),
    .rst_tx        (rst_tx),
    .rst_div2      (rst_div2),
    .rst_div4      (rst_div4),
    .phase         (phase),
    .phase0_tx     (phase0_tx),
    .div2_first_tx (div2_first_tx)
  );

  zenith_dac_phase u_dac_phase (
    .clk_tx_root (clk_tx_root),
    .rst_tx      (rst_tx),
    .phase       (phase),
    .dac_phase   (dac_phase)
  );

  zenith_chip_counter u_chip (
    .clk_tx_root (clk_tx_root),
    .rst_tx      (rst_tx),
    .chip        (chip)
  );

  // Lanes
  for (genvar i = 0; i < 16; i++) begin : g_lane
    zenith_lane #(
      .LANE (i)
    ) u_lane (
      .clk_tx_root    (clk_tx_root),
      .clk_div4       (clk_div4),
      .rst_tx         (rst_tx),
      .x              (tx_data[16*i +: 16]),
      .chip           (chip),
      .phase0_tx      (phase0_tx),
      .coef_wr        (coef_wr),
      .coef_lane      (coef_lane),
      .coef_data      (coef_data),
      .commit         (commit),
      .cfg_apply      (cfg_apply),
      .act_code       (act_codes[8*i +: 8]),
      .act_pilot_en   (act_pilot_en),
      .act_pilot_exp  (act_pilot_exp),
      .y              (lane_y[i]),
      .working_gain   (working_gain[i]),
      .working_offset (working_offset[i])
    );
  end

  assign dac_data = lane_y;

  zenith_tx_slot_sum u_txsum (
    .clk_tx_root    (clk_tx_root),
    .rst_tx         (rst_tx),
    .div2_first_tx  (div2_first_tx),
    .lane_y         (lane_y),
    .chip           (chip),
    .arm            (arm),
    .win_channel    (win_channel),
    .win_start_chip (win_start_chip),
    .s_tx           (s_tx),
    .tx_done        (tx_done)
  );

  zenith_fold u_fold (
    .clk_div2       (clk_div2),
    .clk_fold       (clk_fold),
    .clk_div4       (clk_div4),
    .rst_div2       (rst_div2),
    .rst_div4       (rst_div4),
    .obs_data       (obs_data),
    .loop_enable    (loop_enable),
    .set_start      (set_start),
    .commit         (commit),
    .act_codes      (act_codes),
    .act_lag_base   (act_lag_base),
    .act_pilot_exp  (act_pilot_exp),
    .trim_skew      (trim_skew),
    .trim_delay     (trim_delay),
    .trk_lag        (trk_lag),
    .tx_done        (tx_done),
    .desp_rd_en     (desp_rd_en),
    .desp_rd_addr   (desp_rd_addr),
    .desp_busy_half (desp_busy_half),
    .fold_rd_data   (fold_rd_data),
    .obs_select     (obs_select),
    .rec_done       (rec_done),
    .rec_half       (rec_half),
    .fold_active    (fold_active),
    .arm            (arm),
    .win_channel    (win_channel),
    .win_start_chip (win_start_chip),
    .win_lag        (win_lag),
    .win_trim       (win_trim),
    .win_ready      (win_ready),
    .s_obs          (s_obs),
    .rec_codes      (rec_codes),
    .rec_lag_base   (rec_lag_base),
    .rec_pilot_exp  (rec_pilot_exp),
    .rec_trim_skew  (rec_trim_skew),
    .rec_trim_delay (rec_trim_delay),
    .fold_clk_en    (fold_clk_en)
  );

  zenith_despread #(
    .ENGINES (ENGINES)
  ) u_despread (
    .clk_div4       (clk_div4),
    .clk_desp       (clk_desp),
    .clk_desp_tail  (clk_desp_tail),
    .rst_div4       (rst_div4),
    .loop_enable    (loop_enable),
    .rec_done       (rec_done),
    .rec_half       (rec_half),
    .fold_rd_data   (fold_rd_data),
    .rec_codes      (rec_codes),
    .rec_lag_base   (rec_lag_base),
    .rec_pilot_exp  (rec_pilot_exp),
    .rec_trim_skew  (rec_trim_skew),
    .rec_trim_delay (rec_trim_delay),
    .trk_acc_rd     (trk_acc_rd),
    .trk_acc_sub    (trk_acc_sub),
    .trk_acc_lag    (trk_acc_lag),
    .desp_rd_en     (desp_rd_en),
    .desp_rd_addr   (desp_rd_addr),
    .desp_busy_half (desp_busy_half),
    .set_start      (set_start),
    .set_active     (set_active),
    .sub_done       (sub_done),
    .sub_done_idx   (sub_done_idx),
    .acc_rdata      (acc_rdata),
    .set_codes      (set_codes),
    .set_pilot_exp  (set_pilot_exp),
    .set_trim_skew  (set_trim_skew),
    .set_trim_delay (set_trim_delay),
    .set_lag_base   (set_lag_base),
    .set_end        (set_end),
    .desp_clk_en    (desp_clk_en),
    .desp_tail_clk_en (desp_tail_clk_en)
  );

  zenith_tracker u_tracker (
    .clk_div4       (clk_div4),
    .clk_trk        (clk_trk),
    .rst_div4       (rst_div4),
    .loop_enable    (loop_enable),
    .sub_done       (sub_done),
    .sub_done_idx   (sub_done_idx),
    .acc_rdata      (acc_rdata),
    .set_codes      (set_codes),
    .set_pilot_exp  (set_pilot_exp),
    .set_trim_skew  (set_trim_skew),
    .set_trim_delay (set_trim_delay),
    .set_lag_base   (set_lag_base),
    .set_end        (set_end),
    .q              (q),
    .r              (r),
    .win_ready      (win_ready),
    .win_channel    (win_channel),
    .win_lag        (win_lag),
    .win_trim       (win_trim),
    .s_obs          (s_obs),
    .s_tx           (s_tx),
    .rb_req         (rb_req),
    .rb_addr        (rb_addr),
    .trk_acc_rd     (trk_acc_rd),
    .trk_acc_sub    (trk_acc_sub),
    .trk_acc_lag    (trk_acc_lag),
    .coef_wr        (coef_wr),
    .coef_lane      (coef_lane),
    .coef_data      (coef_data),
    .commit         (commit),
    .trim_skew      (trim_skew),
    .trim_delay     (trim_delay),
    .trim_update    (trim_update),
    .trk_lag        (trk_lag),
    .init_done      (init_done),
    .rb_ack         (rb_ack),
    .rb_data        (rb_data),
    .trk_clk_en     (trk_clk_en),
    .commit_count   (commit_count),
    .acquired       (acquired),
    .set_closing    (set_closing)
  );

  zenith_config #(
    .ENGINES (ENGINES)
  ) u_config (
    .clk_div4       (clk_div4),
    .rst_div4       (rst_div4),
    .hs_req         (hs_req),
    .hs_write       (hs_write),
    .hs_addr        (hs_addr),
    .hs_wdata       (hs_wdata),
    .hs_ack         (hs_ack),
    .hs_rdata       (hs_rdata),
    .hs_status      (hs_status),
    .commit         (commit),
    .init_done      (init_done),
    .commit_count   (commit_count),
    .acquired       (acquired),
    .fold_active    (fold_active),
    .set_active     (set_active),
    .set_closing    (set_closing),
    .working_gain   (working_gain),
    .working_offset (working_offset),
    .trim_skew      (trim_skew),
    .trim_delay     (trim_delay),
    .rb_req         (rb_req),
    .rb_addr        (rb_addr),
    .rb_ack         (rb_ack),
    .rb_data        (rb_data),
    .loop_enable    (loop_enable),
    .cfg_apply      (cfg_apply),
    .act_codes      (act_codes),
    .act_pilot_en   (act_pilot_en),
    .act_pilot_exp  (act_pilot_exp),
    .act_lag_base   (act_lag_base),
    .q              (q),
    .r              (r)
  );

  zenith_ring_node u_ring (
    .clk_ring_root  (clk_ring_root),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (test_mode),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .div_reset      (rst_div4),
    .hs_req         (hs_req),
    .hs_write       (hs_write),
    .hs_addr        (hs_addr),
    .hs_wdata       (hs_wdata),
    .hs_ack         (hs_ack),
    .hs_rdata       (hs_rdata),
    .hs_status      (hs_status)
  );

  // Tie the scan outputs low until the chains are stitched
  assign scan_out = '0;

endmodule
