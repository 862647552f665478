// Interleaved DAC and observation ADC

`timescale 1ns / 1ps

module dac_plant (
  input  logic         clk_tx,
  input  longint       tx_cycle,
  input  longint       release_edge,
  input  logic [223:0] dac_data,
  input  logic [127:0] trim_skew,
  input  logic [31:0]  trim_delay,
  input  logic [2:0]   obs_select,
  output logic [95:0]  obs_data = '0
);

  localparam int HISTORY = 4096;
  localparam int LANE_LATENCY = 7;

  // Analog errors, in DAC LSB and clk_tx periods
  real gain [16] = '{default: 1.0};
  real offset [16] = '{default: 0.0};
  real skew [16] = '{default: 0.0};
  real delay [4] = '{default: 0.0};
  int latency = 64;

  // With whole_samples set, a channel whose trimmed delay passes half a
  // channel sample is observed whole channel samples late, and only the
  // rest is left to the first-order term. Off, every delay is first order.
  bit whole_samples = 0;

  shortint history [16][HISTORY];
  longint history_release = -1;
  longint last_chip = -1;
  int reset_pattern = 0;

  function void clear_history();
    for (int s = 0; s < 16; s++)
      for (int i = 0; i < HISTORY; i++) history[s][i] = 0;
    last_chip = -1;
  endfunction

  function int sample_out(int s, longint k);
    if (k < 0 || k > last_chip || k <= last_chip - HISTORY) return 0;
    return int'(history[s][int'(k % HISTORY)]);
  endfunction

  function real trim_of(int s);
    int skew_word;
    int delay_word;
    skew_word = int'($signed(trim_skew[8 * s +: 8]));
    delay_word = int'($signed(trim_delay[8 * (s / 4) +: 8]));
    return real'(skew_word + delay_word) / 256.0;
  endfunction

  // Whole channel samples of delay of channel c
  function int shift_of(int c);
    if (!whole_samples) return 0;
    return int'($floor(4.0 * (delay[c] + real'($signed(trim_delay[8 * c +: 8])) / 256.0) + 0.5));
  endfunction

  // Channel sample m of channel c, with shift whole samples taken out of its delay
  function real channel_sample(int c, longint m, int shift);
    longint k;
    int p;
    int s;
    real tau;
    real y;
    if (m < 0) return 0.0;
    k = m / 4;
    p = int'(m % 4);
    s = 4 * c + p;
    tau = skew[s] + delay[c] + trim_of(s) - real'(shift) / 4.0;
    y = real'(sample_out(s, k)) - tau * real'(sample_out(s, k + 1) - sample_out(s, k - 1)) / 2.0;
    return gain[s] * y + offset[s];
  endfunction

  // Round to the nearest code, halves up
  function int adc(real value);
    longint code;
    code = longint'($floor(value + 0.5));
    if (code > 2047) code = 2047;
    if (code < -2048) code = -2048;
    return int'(code);
  endfunction

  function int observe(longint n);
    real sum;
    longint m;
    m = n - latency;
    if (obs_select == 3'd4) begin
      sum = 0.0;
      for (int c = 0; c < 4; c++) sum += channel_sample(c, m - shift_of(c), shift_of(c));
      return adc(sum / 16.0);
    end
    if (obs_select < 3'd4)
      return adc(channel_sample(int'(obs_select), m - shift_of(int'(obs_select)), shift_of(int'(obs_select))) / 4.0);
    return 0;
  endfunction

  // Record the outputs and drive the word of the next clk_div2 edge
  always @(negedge clk_tx) begin
    longint t;
    longint k;
    t = tx_cycle;
    if (release_edge < 0 || t < release_edge) begin
      reset_pattern = reset_pattern * 1103515245 + 12345;
      obs_data <= {3{reset_pattern}};
    end else begin
      if (release_edge != history_release) begin
        clear_history();
        history_release = release_edge;
      end
      k = t - LANE_LATENCY - release_edge;
      if (k >= 0) begin
        for (int s = 0; s < 16; s++) history[s][int'(k % HISTORY)] = shortint'($signed(dac_data[14 * s +: 14]));
        last_chip = k;
      end
      if ((t + 1 - release_edge) % 2 == 0) begin
        for (int j = 0; j < 8; j++)
          obs_data[12 * j +: 12] <= 12'(observe(4 * (t + 1 - release_edge) + j));
      end
    end
  end

endmodule
