// Despread scheduler

module zenith_despread_sched #(
  parameter int ENGINES = 16
) (
  input  logic              clk_div4,
  input  logic              clk_desp,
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
  input  logic              write_first,
  input  logic              writer_busy,
  output logic              desp_rd_en,
  output logic [6:0]        desp_rd_addr,
  output logic              desp_busy_half,
  output logic              set_start,
  output logic              set_active,
  output logic [127:0]      word,
  output logic              word_valid,
  output logic              word_first,
  output logic              job_load,
  output logic [9:0]        next_lag_base,
  output logic [4:0]        next_first_lag,
  output logic [1:0]        next_position,
  output logic [1:0][7:0]   next_codes,
  output logic [1:0][7:0]   job_codes,
  output logic              round_done,
  output logic [127:0]      set_codes,
  output logic [2:0]        set_pilot_exp,
  output logic [127:0]      set_trim_skew,
  output logic [31:0]       set_trim_delay,
  output logic [9:0]        set_lag_base,
  output logic              set_end,
  output logic              desp_clk_en,
  output logic              desp_tail_clk_en
);

  localparam logic [8:0] STEP       = 9'(ENGINES);
  localparam logic [8:0] LAST_FIRST = 9'(512 - ENGINES);

  // Read sequence (ungated clk_div4)
  logic                  set_active_q;
  logic                  set_start_q;
  logic                  pending_q;
  logic                  pending_half_q;
  logic                  read_half_q;
  logic [6:0]            addr_q;
  logic [8:0]            first_job_q;
  logic                  set_end_q;
  logic                  result_half_q;
  logic                  desp_clk_en_q;
  logic                  desp_tail_clk_en_q;

  // Word and job registers (clk_desp)
  logic [127:0]          word_q;
  logic                  word_valid_q;
  logic                  word_first_q;
  logic                  word_last_q;
  logic [1:0][7:0]       job_codes_q;
  logic                  round_done_q;

  logic                  last_round;
  logic                  last_read;
  logic                  start_now;
  logic                  engine_run;
  logic [3:0]            job_subdac;
  logic [3:0]            job_subdac_next;

  // Start a set when a record is ready and the previous set reads its last word
  assign last_round = (first_job_q >= LAST_FIRST);
  assign last_read  = set_active_q & (addr_q == 7'd127) & last_round;
  assign start_now = loop_enable & (pending_q | rec_done) & (~set_active_q | last_read);

  always_ff @(posedge clk_div4) begin
    if (rst_div4) begin
      set_active_q   <= 1'b0;
      set_start_q    <= 1'b0;
      pending_q      <= 1'b0;
      pending_half_q <= 1'b0;
      read_half_q    <= 1'b0;
      addr_q         <= 7'd0;
      first_job_q    <= 9'd0;
      set_end_q      <= 1'b0;
    end
    else begin
      set_start_q <= start_now;
      set_end_q   <= last_read;

      // Hold a finished record until the engines are free
      if (rec_done) begin
        pending_half_q <= rec_half;
      end
      pending_q <= loop_enable & (pending_q | rec_done) & ~start_now;

      if (start_now) begin
        set_active_q <= 1'b1;
        read_half_q  <= pending_q ? pending_half_q : rec_half;
        addr_q       <= 7'd0;
        first_job_q  <= 9'd0;
      end
      else if (set_active_q) begin
        addr_q <= addr_q + 7'd1;
        if (addr_q == 7'd127) begin
          first_job_q <= first_job_q + STEP;
          if (last_round) begin
            set_active_q <= 1'b0;
            first_job_q  <= 9'd0;
          end
        end
      end
    end
  end

  assign desp_rd_en     = set_active_q;
  assign desp_rd_addr   = addr_q;
  assign desp_busy_half = read_half_q;
  assign set_start      = set_start_q;
  assign set_active     = set_active_q;
  assign set_end        = set_end_q;

  // Capture the fold buffer word one clk_div4 cycle after its address
  always_ff @(posedge clk_desp) begin
    word_q       <= fold_rd_data;
    word_first_q <= (addr_q == 7'd0);
    word_last_q  <= (addr_q == 7'd127);
  end

  always_ff @(posedge clk_desp) begin
    if (rst_div4) begin
      word_valid_q <= 1'b0;
      round_done_q <= 1'b0;
    end
    else begin
      word_valid_q <= set_active_q;
      round_done_q <= word_valid_q & word_last_q;
    end
  end

  // Load the round's first job with its first word. A round spans at most
  // two sub-DACs, so the engines past lag 31 take the second code.
  assign job_subdac      = first_job_q[8:5];
  assign job_subdac_next = job_subdac + 4'd1;

  assign job_load       = set_active_q & (addr_q == 7'd0);
  assign next_lag_base  = rec_lag_base[read_half_q];
  assign next_first_lag = first_job_q[4:0];
  assign next_position  = job_subdac[1:0];
  assign next_codes[0]  = rec_codes[read_half_q][8*job_subdac +: 8];
  assign next_codes[1]  = rec_codes[read_half_q][8*job_subdac_next +: 8];

  always_ff @(posedge clk_desp) begin
    if (job_load) begin
      job_codes_q <= next_codes;
    end
  end

  assign word         = word_q;
  assign word_valid   = word_valid_q;
  assign word_first   = word_first_q;
  assign job_codes    = job_codes_q;
  assign round_done   = round_done_q;

  // Follow the set whose results are being written. The tracker latches a
  // channel's record configuration when its last sub-DAC is complete, which
  // for channel 3 comes after the next set has started reading.
  always_ff @(posedge clk_div4) begin
    if (rst_div4) begin
      result_half_q <= 1'b0;
    end
    else if (write_first) begin
      result_half_q <= read_half_q;
    end
  end

  assign set_codes      = rec_codes[result_half_q];
  assign set_pilot_exp  = rec_pilot_exp[result_half_q];
  assign set_trim_skew  = rec_trim_skew[result_half_q];
  assign set_trim_delay = rec_trim_delay[result_half_q];
  assign set_lag_base   = rec_lag_base[result_half_q];

  // Run the engine clock from the first capture to the last write
  assign engine_run = start_now | set_active_q | word_valid_q | round_done_q | writer_busy;

  always_ff @(posedge clk_div4) begin
    desp_clk_en_q <= rst_div4 | engine_run;
  end

  // Stop the engines without a job in the last round from its second word
  // on. They still take the last word of the round before at the first
  // word's edge, and the next set's first job after the last word.
  always_ff @(posedge clk_div4) begin
    desp_tail_clk_en_q <= rst_div4 | (engine_run & ~(set_active_q & last_round & (addr_q != 7'd127)));
  end

  assign desp_clk_en      = desp_clk_en_q;
  assign desp_tail_clk_en = desp_tail_clk_en_q;

endmodule
