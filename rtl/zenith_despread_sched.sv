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
  output logic [9:0]        next_lag,
  output logic [1:0]        next_position,
  output logic [7:0]        next_code,
  output logic [7:0]        job_code,
  output logic              round_done,
  output logic [127:0]      set_codes,
  output logic [2:0]        set_pilot_exp,
  output logic [127:0]      set_trim_skew,
  output logic [31:0]       set_trim_delay,
  output logic              desp_clk_en
);

  localparam int ROUNDS      = 512 / ENGINES;
  localparam int ROUND_BITS  = $clog2(ROUNDS);
  localparam int ENGINE_BITS = $clog2(ENGINES);

  localparam logic [ROUND_BITS-1:0] LAST_ROUND = ROUND_BITS'(ROUNDS - 1);

  // Read sequence (ungated clk_div4)
  logic                  set_active_q;
  logic                  set_start_q;
  logic                  pending_q;
  logic                  pending_half_q;
  logic                  read_half_q;
  logic [6:0]            addr_q;
  logic [ROUND_BITS-1:0] round_q;
  logic                  result_half_q;
  logic                  desp_clk_en_q;

  // Word and job registers (clk_desp)
  logic [127:0]          word_q;
  logic                  word_valid_q;
  logic                  word_first_q;
  logic                  word_last_q;
  logic [7:0]            job_code_q;
  logic                  round_done_q;

  logic                  last_read;
  logic                  start_now;
  logic [8:0]            job_base;
  logic [3:0]            job_subdac;
  logic [4:0]            job_first_lag;

  // Start a set when a record is ready and the previous set reads its last word
  assign last_read = set_active_q & (addr_q == 7'd127) & (round_q == LAST_ROUND);
  assign start_now = loop_enable & (pending_q | rec_done) & (~set_active_q | last_read);

  always_ff @(posedge clk_div4) begin
    if (rst_div4) begin
      set_active_q   <= 1'b0;
      set_start_q    <= 1'b0;
      pending_q      <= 1'b0;
      pending_half_q <= 1'b0;
      read_half_q    <= 1'b0;
      addr_q         <= 7'd0;
      round_q        <= '0;
    end
    else begin
      set_start_q <= start_now;

      // Hold a finished record until the engines are free
      if (rec_done) begin
        pending_half_q <= rec_half;
      end
      pending_q <= loop_enable & (pending_q | rec_done) & ~start_now;

      if (start_now) begin
        set_active_q <= 1'b1;
        read_half_q  <= pending_q ? pending_half_q : rec_half;
        addr_q       <= 7'd0;
        round_q      <= '0;
      end
      else if (set_active_q) begin
        addr_q <= addr_q + 7'd1;
        if (addr_q == 7'd127) begin
          round_q <= round_q + 1'b1;
          if (round_q == LAST_ROUND) begin
            set_active_q <= 1'b0;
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

  // Load the round's sub-DAC and first lag with its first word
  assign job_base      = 9'(round_q) << ENGINE_BITS;
  assign job_subdac    = job_base[8:5];
  assign job_first_lag = job_base[4:0];

  assign job_load      = set_active_q & (addr_q == 7'd0);
  assign next_lag      = rec_lag_base[read_half_q] + 10'(job_first_lag);
  assign next_position = job_subdac[1:0];
  assign next_code     = rec_codes[read_half_q][8*job_subdac +: 8];

  always_ff @(posedge clk_desp) begin
    if (job_load) begin
      job_code_q <= next_code;
    end
  end

  assign word         = word_q;
  assign word_valid   = word_valid_q;
  assign word_first   = word_first_q;
  assign job_code     = job_code_q;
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

  // Run the engine clock from the first capture to the last write
  always_ff @(posedge clk_div4) begin
    desp_clk_en_q <= rst_div4 | start_now | set_active_q | word_valid_q | round_done_q | writer_busy;
  end

  assign desp_clk_en = desp_clk_en_q;

endmodule
