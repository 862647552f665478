// Despread engines and accumulators

module zenith_despread #(
  parameter int ENGINES = 16
) (
  input  logic              clk_div4,
  input  logic              clk_desp,
  input  logic              clk_desp_tail,
  input  logic              rst_div4,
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

  // Above 20 engines a round could span three sub-DACs
  if (ENGINES < 4 || ENGINES > 20) begin : g_engines_check
    $error("zenith_despread: ENGINES must be 4 to 20, not %0d", ENGINES);
  end

  // Engines from TAIL_FIRST on have no job in the last round
  localparam int TAIL_FIRST = (512 % ENGINES == 0) ? ENGINES : 512 % ENGINES;

  logic [127:0]               word;
  logic                       word_valid;
  logic                       word_first;
  logic                       job_load;
  logic [9:0]                 next_lag_base;
  logic [4:0]                 next_first_lag;
  logic [1:0]                 next_position;
  logic [1:0][7:0]            next_codes;
  logic [1:0][7:0]            job_codes;
  logic                       round_done;
  logic                       write_first;
  logic                       writer_busy;
  logic [ENGINES-1:0][24:0]   phase_sums;
  logic [ENGINES-1:0][24:0]   deriv_sums;
  logic [7:0]                 acc_wr_en;
  logic [5:0]                 acc_wr_addr;
  logic [63:0]                acc_wr_data;
  logic [7:0][63:0]           acc_rd_data;
  logic [2:0]                 acc_select_q;

  zenith_despread_sched #(
    .ENGINES (ENGINES)
  ) u_sched (
    .clk_div4       (clk_div4),
    .clk_desp       (clk_desp),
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
    .write_first    (write_first),
    .writer_busy    (writer_busy),
    .desp_rd_en     (desp_rd_en),
    .desp_rd_addr   (desp_rd_addr),
    .desp_busy_half (desp_busy_half),
    .set_start      (set_start),
    .set_active     (set_active),
    .word           (word),
    .word_valid     (word_valid),
    .word_first     (word_first),
    .job_load       (job_load),
    .next_lag_base  (next_lag_base),
    .next_first_lag (next_first_lag),
    .next_position  (next_position),
    .next_codes     (next_codes),
    .job_codes      (job_codes),
    .round_done     (round_done),
    .set_codes      (set_codes),
    .set_pilot_exp  (set_pilot_exp),
    .set_trim_skew  (set_trim_skew),
    .set_trim_delay (set_trim_delay),
    .set_lag_base   (set_lag_base),
    .set_end        (set_end),
    .desp_clk_en    (desp_clk_en),
    .desp_tail_clk_en (desp_tail_clk_en)
  );

  for (genvar t = 0; t < ENGINES; t++) begin : g_engine
    zenith_despread_engine #(
      .INDEX (t)
    ) u_engine (
      .clk            ((t < TAIL_FIRST) ? clk_desp : clk_desp_tail),
      .job_load       (job_load),
      .next_lag_base  (next_lag_base),
      .next_first_lag (next_first_lag),
      .next_position  (next_position),
      .next_codes     (next_codes),
      .word           (word),
      .word_valid     (word_valid),
      .word_first     (word_first),
      .job_codes      (job_codes),
      .phase_sum      (phase_sums[t]),
      .deriv_sum      (deriv_sums[t])
    );
  end

  zenith_despread_writer #(
    .ENGINES (ENGINES)
  ) u_writer (
    .clk          (clk_desp),
    .rst          (rst_div4),
    .load         (round_done),
    .phase_sums   (phase_sums),
    .deriv_sums   (deriv_sums),
    .acc_wr_en    (acc_wr_en),
    .acc_wr_addr  (acc_wr_addr),
    .acc_wr_data  (acc_wr_data),
    .sub_done     (sub_done),
    .sub_done_idx (sub_done_idx),
    .write_first  (write_first),
    .busy         (writer_busy)
  );

  // The tracker's reads use the ungated clock, since they continue after
  // the last set has finished.
  for (genvar m = 0; m < 8; m++) begin : g_acc
    mem_tp64x64 u_acc (
      .rd_clk  (clk_div4),
      .rd_en   (trk_acc_rd && trk_acc_sub[3:1] == 3'(m)),
      .rd_addr ({trk_acc_sub[0], trk_acc_lag}),
      .rd_data (acc_rd_data[m]),
      .wr_clk  (clk_desp),
      .wr_en   (acc_wr_en[m]),
      .wr_addr (acc_wr_addr),
      .wr_data (acc_wr_data)
    );
  end

  // Return the word of the macro that was read
  always_ff @(posedge clk_div4) begin
    if (trk_acc_rd) begin
      acc_select_q <= trk_acc_sub[3:1];
    end
  end

  assign acc_rdata = acc_rd_data[acc_select_q];

endmodule
