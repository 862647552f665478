// Despread engine

module zenith_despread_engine #(
  parameter int INDEX = 0
) (
  input  logic               clk,
  input  logic               job_load,
  input  logic [9:0]         next_lag_base,
  input  logic [4:0]         next_first_lag,
  input  logic [1:0]         next_position,
  input  logic [1:0][7:0]    next_codes,
  input  logic [127:0]       word,
  input  logic               word_valid,
  input  logic               word_first,
  input  logic [1:0][7:0]    job_codes,
  output logic signed [24:0] phase_sum,
  output logic signed [24:0] deriv_sum
);

  // A job's sums stay within 256 x 2^15 in magnitude, so 25 bits hold them
  // exactly and the write sequencer extends them to 32.
  logic signed [24:0] phase_q;
  logic signed [24:0] deriv_q;
  logic [7:0]         chip_q;
  logic [3:0]         chips_q;
  logic [1:0]         sample_q;
  logic               second_q;

  logic [5:0]         job_lag;
  logic               second;
  logic [1:0]         position;
  logic [7:0]         next_code;
  logic [7:0]         job_code;
  logic [9:0]         lag;
  logic [2:0]         place;
  logic [7:0]         chip_start;
  logic [3:0]         start_chips;
  logic [1:0]         ahead_chips;
  logic               chip_before;
  logic               chip_near;
  logic               chip_far;
  logic               chip_after;
  logic signed [24:0] near;
  logic signed [24:0] far;
  logic signed [24:0] phase_near;
  logic signed [24:0] phase_far;
  logic signed [24:0] deriv_near;
  logic signed [24:0] deriv_far;

  // Take the next job's lag, and the following sub-DAC past lag 31
  assign job_lag   = 6'(next_first_lag) + 6'(INDEX);
  assign second    = job_lag[5];
  assign position  = next_position + 2'(second);
  assign next_code = next_codes[second];
  assign job_code  = job_codes[second_q];

  // Place the next job's samples in the word and find its chip at word 0.
  // Loading this with the job keeps the lag arithmetic off the word path.
  assign lag        = next_lag_base + 10'(job_lag[4:0]);
  assign place      = {1'b0, position} + {1'b0, lag[1:0]};
  assign chip_start = 8'd0 - (lag[9:2] + {7'd0, place[2]});

  // Hold the chips at k - 1, k, k + 1 and k + 2 of the current word. The
  // index advances by 2 a word, so two chips carry over and two are new.
  always_comb begin
    for (int d = 0; d < 4; d++) begin
      start_chips[d] = ^(next_code & (chip_start + 8'(d) - 8'd1));
    end
    for (int d = 0; d < 2; d++) begin
      ahead_chips[d] = ^(job_code & (chip_q + 8'(d) + 8'd3));
    end
  end

  always_ff @(posedge clk) begin
    if (job_load) begin
      second_q <= second;
      sample_q <= place[1:0];
      chip_q   <= chip_start;
      chips_q  <= start_chips;
    end
    else if (word_valid) begin
      chip_q  <= chip_q + 8'd2;
      chips_q <= {ahead_chips, chips_q[3:2]};
    end
  end

  assign chip_before = chips_q[0];
  assign chip_near   = chips_q[1];
  assign chip_far    = chips_q[2];
  assign chip_after  = chips_q[3];

  assign near = 25'($signed(word[16*sample_q +: 16]));
  assign far  = 25'($signed(word[16*sample_q + 64 +: 16]));

  // Weight each sample by its chip and its difference chip
  assign phase_near = chip_near ? -near : near;
  assign phase_far  = chip_far ? -far : far;
  assign deriv_near = (chip_far == chip_before) ? 25'sd0 : (chip_far ? -near : near);
  assign deriv_far  = (chip_after == chip_near) ? 25'sd0 : (chip_after ? -far : far);

  // Accumulate, restarting at each round's first word
  always_ff @(posedge clk) begin
    if (word_valid) begin
      phase_q <= (word_first ? 25'sd0 : phase_q) + phase_near + phase_far;
      deriv_q <= (word_first ? 25'sd0 : deriv_q) + deriv_near + deriv_far;
    end
  end

  assign phase_sum = phase_q;
  assign deriv_sum = deriv_q;

endmodule
