// Released configuration with the trim hold output

module zenith_config_released #(
  parameter int ENGINES = 16
) (
  input  logic             clk_div4,
  input  logic             rst_div4,
  input  logic             hs_req,
  input  logic             hs_write,
  input  logic [11:0]      hs_addr,
  input  logic [23:0]      hs_wdata,
  output logic             hs_ack,
  output logic [23:0]      hs_rdata,
  output logic             hs_status,
  input  logic             commit,
  input  logic             init_done,
  input  logic [15:0]      commit_count,
  input  logic [3:0]       acquired,
  input  logic             fold_active,
  input  logic             set_active,
  input  logic             set_closing,
  input  logic [15:0][15:0] working_gain,
  input  logic [15:0][8:0] working_offset,
  input  logic [127:0]     trim_skew,
  input  logic [31:0]      trim_delay,
  output logic             rb_req,
  output logic [11:0]      rb_addr,
  input  logic             rb_ack,
  input  logic [23:0]      rb_data,
  output logic             loop_enable,
  output logic             trim_hold,
  output logic             cfg_apply,
  output logic [127:0]     act_codes,
  output logic             act_pilot_en,
  output logic [2:0]       act_pilot_exp,
  output logic [9:0]       act_lag_base,
  output logic [3:0][23:0] q,
  output logic [3:0][23:0] r
);

  // Keep bit 5 of CONTROL unstored, as release 1.1 does
  assign trim_hold = 1'b0;

  zenith_config #(
    .ENGINES (ENGINES)
  ) u_config (.*);

endmodule
