// Noise registers that the early load changes

module tracker_noise_check (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 init_done,
  input  logic                 commit_due,
  input  logic                 chan_pending,
  input  logic [1:0]           chan_index,
  input  logic [31:0]          chan_codes,
  input  logic [2:0]           chan_pilot_exp,
  input  logic [31:0]          chan_trim_skew,
  input  logic [7:0]           chan_trim_delay,
  input  logic [9:0]           chan_lag_base,
  input  logic                 chan_codes_ok,
  input  logic [3:0][23:0]     q,
  input  logic [3:0][23:0]     r,
  input  logic                 win_ready,
  input  logic [1:0]           win_channel,
  input  logic [9:0]           win_lag,
  input  logic [7:0]           win_trim,
  input  logic [3:0][23:0]     s_obs,
  input  logic [3:0][25:0]     s_tx,
  input  logic [63:0]          acc_rdata,
  input  logic [31:0]          state_rdata,
  input  logic [31:0]          cov_rdata
);

  logic                 chan_take;
  logic [1:0]           chan_current;
  logic                 chan_running;
  logic                 win_pending;
  logic                 trk_acc_rd;
  logic [3:0]           trk_acc_sub;
  logic [4:0]           trk_acc_lag;
  logic                 state_en;
  logic                 state_we;
  logic [7:0]           state_addr;
  logic [31:0]          state_wdata;
  logic                 cov_en;
  logic                 cov_we;
  logic [7:0]           cov_addr;
  logic [31:0]          cov_wdata;
  logic                 coef_wr;
  logic [3:0]           coef_lane;
  logic [24:0]          coef_data;
  logic                 commit;
  logic                 trim_update;
  logic [127:0]         trim_skew;
  logic [31:0]          trim_delay;
  logic [3:0][4:0]      trk_lag;
  logic [15:0]          commit_count;
  logic [3:0]           acquired;
  logic                 busy;

  logic            early_q;
  logic            read;

  zenith_tracker_ctrl u_ctrl (
    .*
  );

  // Mark where the mutant's noise registers differ: it loads them at step 0
  // of the skew phase as well, and both designs load them at step 0 of the
  // load phase
  always_ff @(posedge clk) begin
    if ((u_ctrl.phase_q == u_ctrl.PHASE_LOAD) && (u_ctrl.step_q == 5'd0)) begin
      early_q <= 1'b0;
    end
    else if ((u_ctrl.phase_q == u_ctrl.PHASE_SKEW) && (u_ctrl.step_q == 5'd0)) begin
      early_q <= 1'b1;
    end
  end

  // Read the process noise into the loaded covariances, and the measurement
  // noise into the divisor of the gain
  assign read = ((u_ctrl.phase_q == u_ctrl.PHASE_LOAD) && (u_ctrl.step_q >= 5'd1) && (u_ctrl.step_q <= 5'd10))
              || (u_ctrl.prepare_go && u_ctrl.measured);

  always_comb begin
    if (early_q) begin
      assert (!read);
    end
  end

endmodule
