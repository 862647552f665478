// Changed tracker with the trim hold input at 0

module zenith_tracker_held (
  input  logic             clk_div4,
  input  logic             clk_trk,
  input  logic             rst_div4,
  input  logic             loop_enable,
  input  logic             trim_hold,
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

  // Tie the changed tracker's trim_hold to 0 and leave the port unread
  zenith_tracker u_tracker (
    .trim_hold (1'b0),
    .*
  );

endmodule
