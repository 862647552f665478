// Despread unit with its engine clock gates

module despread_level (
  input  logic              clk_div4,
  input  logic              reset_request,
  input  logic              loop_enable,
  input  logic              rec_done,
  input  logic              rec_half,
  input  logic [127:0]      fold_rd_data,
  input  logic [1:0][127:0] rec_codes,
  input  logic [1:0][9:0]   rec_lag_base,
  input  logic [1:0][2:0]   rec_pilot_exp,
  input  logic [1:0][127:0] rec_trim_skew,
  input  logic [1:0][31:0]  rec_trim_delay,
  input  logic              trk_acc_rd,
  input  logic [3:0]        trk_acc_sub,
  input  logic [4:0]        trk_acc_lag,
  output logic              desp_rd_en,
  output logic [6:0]        desp_rd_addr,
  output logic              desp_busy_half,
  output logic              set_start,
  output logic              set_active,
  output logic              sub_done,
  output logic [3:0]        sub_done_idx,
  output logic [63:0]       acc_rdata,
  output logic [127:0]      set_codes,
  output logic [2:0]        set_pilot_exp,
  output logic [127:0]      set_trim_skew,
  output logic [31:0]       set_trim_delay,
  output logic [9:0]        set_lag_base,
  output logic              set_end,
  output logic              desp_clk_en,
  output logic              desp_tail_clk_en
);

  logic [1:0] start_q;
  logic       rst_div4;
  logic       clk_desp;
  logic       clk_desp_tail;

  // Hold the reset for the first three edges from a start of zeros, so
  // that it reaches the gated registers through the opened gates
  always_ff @(posedge clk_div4) begin
    if (start_q != 2'd3) begin
      start_q <= start_q + 2'd1;
    end
  end

  assign rst_div4 = reset_request | (start_q != 2'd3);

  // Gate the engine clocks as the clock unit does in functional mode
  clock_gate u_despread_gate (
    .clk         (clk_div4),
    .enable      (desp_clk_en),
    .test_enable (1'b0),
    .gclk        (clk_desp)
  );

  clock_gate u_despread_tail_gate (
    .clk         (clk_div4),
    .enable      (desp_tail_clk_en),
    .test_enable (1'b0),
    .gclk        (clk_desp_tail)
  );

  zenith_despread #(
    .ENGINES (20)
  ) u_despread (
    .*
  );

endmodule
