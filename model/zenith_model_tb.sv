// Reference model loop cases

`timescale 1ns / 1ps

// The despread results and slot sums of each set are made from the
// observation path of the specification at the level of one pilot period,
// pilot only, with Gaussian noise added to P, D and the observed slot sums
// in place of the transmitted data. Every set is then run through the
// tracker model as the block would run it.
module zenith_model_tb;
  import zenith_model_pkg::*;

  localparam int SETS = 1000;
  localparam int EXPONENT = 7;
  localparam int LAG_BASE = 64;
  localparam real NOISE_PD = 200.0;
  localparam real NOISE_SLOT = 40.0;
  localparam int DEFAULT_CODES [16] = '{130, 134, 138, 142, 66, 70, 74, 78, 34, 38, 42, 46, 18, 22, 26, 30};

  // Analog errors of the case being run
  real gain [16];
  real offset [16];
  real skew [16];
  real delay [4];
  int true_lag [4];
  int whole [4];

  int errors = 0;
  longint unsigned random_state = 64'h0123_4567_89ab_cdef;

  function void report(string text);
    errors++;
    $display("ERROR %s", text);
  endfunction

  function real uniform();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return real'((random_state * 64'h2545_F491_4F6C_DD1D) >> 11) / 9007199254740992.0;
  endfunction

  function real gaussian();
    real sum;
    sum = 0.0;
    for (int i = 0; i < 12; i++) sum += uniform();
    return sum - 6.0;
  endfunction

  function void clear_errors_of_plant();
    for (int s = 0; s < 16; s++) begin
      gain[s] = 1.0;
      offset[s] = 0.0;
      skew[s] = 0.0;
    end
    for (int c = 0; c < 4; c++) begin
      delay[c] = 0.0;
      true_lag[c] = 16;
    end
  endfunction

  // Pilot part of one sub-DAC's channel samples at chip k
  function automatic real pilot_sample(zenith_tracker tracker, int r, int s, longint k, int codes [16]);
    real tau;
    real amplitude;
    tau = skew[s] + delay[s / 4] + real'(true_lag[s / 4] - 16) / 4.0 - real'(whole[s / 4]) / 4.0
          + real'(tracker.record_skew_trim(r, s) + tracker.record_delay_trim(r, s / 4)) / 256.0;
    amplitude = real'(1 << EXPONENT);
    return gain[s] * amplitude * (real'(chip_of(codes[s], k))
                                  - tau * real'(chip_of(codes[s], k + 1) - chip_of(codes[s], k - 1)) / 2.0);
  endfunction

  // Pilot part of every sub-DAC's samples over one period. Whole channel
  // samples of delay move the channel in the record, and only the rest
  // enters the first-order term.
  function automatic void pilot_table(zenith_tracker tracker, int r, int codes [16], output real waveform [16][PERIOD_CHIPS]);
    for (int c = 0; c < 4; c++)
      whole[c] = int'($floor(4.0 * (real'(true_lag[c] - 16) / 4.0 + delay[c]
                                    + real'(tracker.record_delay_trim(r, c)) / 256.0) + 0.5));
    for (int s = 0; s < 16; s++)
      for (int k = 0; k < PERIOD_CHIPS; k++) waveform[s][k] = pilot_sample(tracker, r, s, k, codes);
  endfunction

  // P and D of the four jobs of channel c at one lag
  function automatic void lag_results(int c, int lag, zenith_set_results results, int codes [16],
                                      real waveform [16][PERIOD_CHIPS]);
    int shift;
    int position;
    int s;
    int chip;
    real sample;
    real phase;
    real diff;
    for (int p = 0; p < 4; p++) begin
      s = 4 * c + p;
      phase = 0.0;
      diff = 0.0;
      for (int k = 0; k < PERIOD_CHIPS; k++) begin
        sample = 0.0;
        for (int channel = 0; channel < 4; channel++) begin
          shift = lag - 16 - whole[channel];
          position = int'(mod_floor(p + shift, 4));
          chip = int'(mod_floor(k + div_floor(p + shift, 4), PERIOD_CHIPS));
          sample += waveform[4 * channel + position][chip];
        end
        phase += real'(chip_of(codes[s], k)) * sample;
        diff += real'(diff_chip_of(codes[s], k)) * sample;
      end
      results.phase_sum[s][lag] = int'($floor(phase + NOISE_PD * gaussian() + 0.5));
      results.diff_sum[s][lag] = int'($floor(diff + NOISE_PD * gaussian() + 0.5));
    end
  endfunction

  // Every lag for a searching channel, else the lag that the tracker will read
  function automatic void channel_results(zenith_tracker tracker, int r, int c, zenith_set_results results,
                                          int codes [16], real waveform [16][PERIOD_CHIPS]);
    if (!tracker.acquired[c]) begin
      for (int lag = 0; lag < LAGS; lag++) lag_results(c, lag, results, codes, waveform);
      return;
    end
    lag_results(c, lag_of_delay(tracker.state[4 * c + 3][DELAY], tracker.record_delay_trim(r, c)),
                results, codes, waveform);
  endfunction

  // Slot sums of a window of channel c
  function automatic void window_sums(zenith_tracker tracker, int c, output longint s_obs [4], output longint s_tx [4]);
    real transmitted;
    real observed;
    int s;
    for (int p = 0; p < 4; p++) begin
      s = 4 * c + p;
      transmitted = 4096.0 * real'(tracker.offset_coef[s]) + 30000.0 * gaussian();
      s_tx[p] = longint'($floor(transmitted + 0.5));
      observed = (gain[s] * real'(s_tx[p]) + 4096.0 * offset[s]) / 4.0 + NOISE_SLOT * gaussian();
      s_obs[p] = longint'($floor(observed + 0.5));
    end
  endfunction

  // Run the loop for a number of sets. A window of channel r mod 4 is made
  // in set r and used by the next update of that channel.
  task automatic run_loop(zenith_tracker tracker, int sets, output int peak_cov [4], output int low_cov [4]);
    zenith_set_results results;
    zenith_config cfg;
    int q [4];
    int rr [4];
    longint s_obs [4];
    longint s_tx [4];
    longint none [4];
    bit fresh [4];
    longint window_obs [4][4];
    longint window_tx [4][4];
    int term;
    real waveform [16][PERIOD_CHIPS];
    cfg = new();
    cfg.pilot_enable = 1;
    cfg.exponent = EXPONENT;
    cfg.lag_base = LAG_BASE;
    cfg.codes = DEFAULT_CODES;
    for (int i = 0; i < 4; i++) begin
      q[i] = 16;
      rr[i] = 512;
      peak_cov[i] = 0;
      low_cov[i] = ONE;
      fresh[i] = 0;
      none[i] = 0;
    end
    results = new();
    for (int r = 0; r < sets; r++) begin
      pilot_table(tracker, r, cfg.codes, waveform);
      for (int c = 0; c < 4; c++) begin
        if (r % 4 == c && c < 2) begin
          window_sums(tracker, c, s_obs, s_tx);
          window_obs[c] = s_obs;
          window_tx[c] = s_tx;
          fresh[c] = 1;
        end
        channel_results(tracker, r, c, results, cfg.codes, waveform);
        if (fresh[c]) begin
          s_obs = window_obs[c];
          s_tx = window_tx[c];
          tracker.update_channel(c, r, results, cfg, 1, s_obs, s_tx, q, rr);
          fresh[c] = 0;
        end else begin
          tracker.update_channel(c, r, results, cfg, 0, none, none, q, rr);
        end
        if (r % 4 == c && c >= 2) begin
          window_sums(tracker, c, s_obs, s_tx);
          window_obs[c] = s_obs;
          window_tx[c] = s_tx;
          fresh[c] = 1;
        end
      end
      tracker.commit();
      if (r >= 8) begin
        for (int s = 0; s < 16; s++)
          for (int i = 0; i < 4; i++) begin
            term = tracker.cov[s][zenith_tracker::cov_index(i, i)];
            if (term > peak_cov[i]) peak_cov[i] = term;
            if (term < low_cov[i]) low_cov[i] = term;
          end
      end
    end
  endtask

  // Expected trims: the channel mean goes to the delay word, the rest to skew
  task automatic check_timing(zenith_tracker tracker, string name);
    real tau [16];
    real mean;
    int expected;
    for (int s = 0; s < 16; s++) tau[s] = skew[s] + delay[s / 4];
    for (int c = 0; c < 4; c++) begin
      mean = (tau[4 * c] + tau[4 * c + 1] + tau[4 * c + 2] + tau[4 * c + 3]) / 4.0;
      expected = -int'($floor(mean * 256.0 + 0.5));
      $display("%s: channel %0d trim_delay %0d (expected %0d), trim_skew %0d %0d %0d %0d", name, c,
               tracker.delay_trim[c], expected, tracker.skew_trim[4 * c], tracker.skew_trim[4 * c + 1],
               tracker.skew_trim[4 * c + 2], tracker.skew_trim[4 * c + 3]);
      if (tracker.delay_trim[c] > expected + 2 || tracker.delay_trim[c] < expected - 2)
        report($sformatf("%s: trim_delay[%0d] %0d, expected %0d", name, c, tracker.delay_trim[c], expected));
      for (int p = 0; p < 4; p++) begin
        expected = -int'($floor((tau[4 * c + p] - mean) * 256.0 + 0.5));
        if (tracker.skew_trim[4 * c + p] > expected + 2 || tracker.skew_trim[4 * c + p] < expected - 2)
          report($sformatf("%s: trim_skew[%0d] %0d, expected %0d", name, 4 * c + p, tracker.skew_trim[4 * c + p], expected));
      end
    end
  endtask

  task automatic check_covariance(zenith_tracker tracker, int peak [4], int low [4], string name);
    for (int i = 0; i < 4; i++) begin
      $display("%s: state %0d variance from %0d to %0d after set 8, %0d at the end", name, i, low[i], peak[i],
               tracker.cov[15][zenith_tracker::cov_index(i, i)]);
      if (peak[i] >= 4096 || low[i] <= 0) report($sformatf("%s: variance of state %0d not bounded (%0d to %0d)", name, i, low[i], peak[i]));
    end
    for (int s = 0; s < 16; s++)
      for (int j = 0; j < 4; j++)
        for (int k = j + 1; k < 4; k++)
          if (tracker.cov_term(s, j, k) != 0) report($sformatf("%s: covariance %0d%0d of sub-DAC %0d is %0d", name, j, k, s, tracker.cov_term(s, j, k)));
  endtask

  // Codes of different classes: every chip and difference chip sum against
  // the other code's chips is zero at every chip shift
  task automatic check_classes(int pairs);
    int a;
    int b;
    longint phase;
    longint diff;
    for (int i = 0; i < pairs; i++) begin
      a = int'(uniform() * 256.0);
      b = int'(uniform() * 256.0);
      if (code_class(a) == code_class(b)) continue;
      for (int shift = 0; shift < 256; shift++) begin
        phase = 0;
        diff = 0;
        for (int k = 0; k < 256; k++) begin
          phase += chip_of(a, k) * chip_of(b, k + shift);
          diff += diff_chip_of(a, k) * chip_of(b, k + shift);
        end
        if (phase != 0 || diff != 0)
          report($sformatf("codes %0d and %0d at shift %0d: sums %0d and %0d", a, b, shift, phase, diff));
      end
    end
  endtask

  // Code rule on a few tables
  task automatic check_code_rule();
    int codes [16];
    codes = DEFAULT_CODES;
    if (!codes_ok(codes)) report("code rule: the default table breaks it");
    codes[4] = 2;
    codes[0] = 3;
    if (codes_ok(codes)) report("code rule: codes 2 and 3 in two channels pass");
    codes = DEFAULT_CODES;
    codes[1] = codes[0];
    codes[2] = codes[0];
    if (!codes_ok(codes)) report("code rule: a code repeated within a channel fails");
    codes[3] = 0;
    codes[7] = 1;
    if (!codes_ok(codes)) report("code rule: codes 0 and 1 in two channels fail");
    codes[11] = 0;
    if (codes_ok(codes)) report("code rule: code 0 in two channels passes");
  endtask

  // APPLY, commits and the loop enable on the configuration registers
  task automatic check_config_regs();
    zenith_config_regs regs;
    zenith_config moved;
    regs = new();
    if (regs.status_bits() != 'h8) report($sformatf("config: STATUS bits %0h after reset, expected 8", regs.status_bits()));
    for (int s = 0; s < 16; s++) regs.write_code(s, DEFAULT_CODES[s]);
    regs.loop_enable();
    if (regs.status_bits() != 0) report("config: the legal table at the loop enable leaves STATUS bits set");
    regs.write_code(0, 66);
    moved = regs.commit();
    if (moved.codes[0] != DEFAULT_CODES[0]) report("config: a shadow write acted at a commit without APPLY");
    regs.write_code(4, 130);
    regs.write_apply(0);
    if (regs.waiting_valid) report("config: APPLY with bit 0 clear made a waiting set");
    regs.write_apply(1);
    regs.write_code(4, 2);
    if (regs.status_bits() != 'h4) report("config: no waiting set after APPLY");
    moved = regs.commit();
    if (moved.codes[0] != 66 || moved.codes[4] != 130) report("config: the waiting set did not go into force");
    if (regs.status_bits() != 'h8) report("config: STATUS bits after the swapped pair went into force");
    regs.write_apply(1);
    regs.write_code(4, 70);
    regs.loop_enable();
    if (regs.waiting_valid || regs.in_force.codes[4] != 70) report("config: the loop enable did not drop the waiting set");
  endtask

  // Lag search: channels near both ends of the window and one outside it
  task automatic check_search(zenith_tracker tracker);
    real total;
    int seen;
    int expected;
    int wanted [4];
    for (int c = 0; c < 4; c++) begin
      total = real'(true_lag[c] - 16) / 4.0 + delay[c];
      seen = tracker.state[4 * c + 3][DELAY];
      expected = int'($floor(total * 65536.0 + 0.5));
      $display("search: channel %0d at lag %0d, acquired %0d, found lag %0d, delay state %0d (true %0d), trim_delay %0d",
               c, true_lag[c], tracker.acquired[c], tracker.found_lag[c], seen, expected, tracker.delay_trim[c]);
      if (true_lag[c] >= 0 && true_lag[c] < LAGS) begin
        if (!tracker.acquired[c]) report($sformatf("search: channel %0d at lag %0d not acquired", c, true_lag[c]));
        if (seen > expected + 512 || seen < expected - 512)
          report($sformatf("search: channel %0d delay state %0d, expected %0d", c, seen, expected));
      end else begin
        if (tracker.acquired[c]) report($sformatf("search: channel %0d outside the window acquired", c));
        for (int p = 0; p < 4; p++) begin
          wanted = '{ONE, 0, 0, 0};
          for (int i = 0; i < 4; i++)
            if (tracker.state[4 * c + p][i] != wanted[i])
              report($sformatf("search: state %0d of sub-DAC %0d moved to %0d", i, 4 * c + p, tracker.state[4 * c + p][i]));
        end
        if (tracker.delay_trim[c] != 0) report($sformatf("search: trim_delay[%0d] %0d", c, tracker.delay_trim[c]));
      end
    end
    if (tracker.acquired_bits() != 'h70) report($sformatf("search: STATUS bits 7:4 %0h, expected 7", tracker.acquired_bits() >> 4));
  endtask

  // Search and return rules on phase sums made up for channel 0, with the
  // pilot exponent 7 (nominal 32768, valid from 8192)
  task automatic check_peak_rules();
    zenith_tracker tracker;
    zenith_set_results results;
    zenith_config cfg;
    longint no_sums [4];
    int q [4];
    int rr [4];
    int second [4];
    bit wanted [4];
    cfg = new();
    cfg.exponent = 7;
    cfg.codes = DEFAULT_CODES;
    q = '{16, 16, 16, 16};
    rr = '{512, 512, 512, 512};
    no_sums = '{0, 0, 0, 0};
    second = '{16385, 16384, 32768, 20000};
    wanted = '{0, 1, 0, 0};
    for (int n = 0; n < 4; n++) begin
      tracker = new();
      results = new();
      for (int s = 0; s < 4; s++) begin
        for (int l = 0; l < LAGS; l++) results.phase_sum[s][l] = -100;
        results.phase_sum[s][20] = 32768;
        results.phase_sum[s][24] = (s == 1) ? 40000 : second[n];
      end
      tracker.update_channel(0, 0, results, cfg, 0, no_sums, no_sums, q, rr);
      if (tracker.acquired[0] != wanted[n])
        report($sformatf("peak: second score %0d against 32768 gives acquired %0d", second[n], tracker.acquired[0]));
    end

    // One invalid sub-DAC sends the acquired channel back with no measurement
    tracker = new();
    for (int s = 0; s < 4; s++) results.phase_sum[s][24] = 16384;
    tracker.update_channel(0, 0, results, cfg, 0, no_sums, no_sums, q, rr);
    if (!tracker.acquired[0]) report("peak: the channel was not acquired at lag 20");
    results.phase_sum[2][20] = 8191;
    tracker.update_channel(0, 1, results, cfg, 0, no_sums, no_sums, q, rr);
    if (tracker.acquired[0]) report("peak: an update with sub-DAC 2 invalid left the channel acquired");
    if (tracker.state[0][GAIN] != ONE || tracker.state[1][GAIN] != ONE)
      report("peak: an update with sub-DAC 2 invalid measured a gain");
  endtask

  // Check the closed form of T against a count over the period
  task automatic check_transitions();
    int count;
    for (int code = 0; code < 256; code++) begin
      count = 0;
      for (int k = 0; k < 256; k++) if (diff_chip_of(code, k) != 0) count++;
      if (count != transitions(code)) report($sformatf("T(%0d) %0d, counted %0d", code, transitions(code), count));
    end
  endtask

  initial begin
    zenith_tracker tracker;
    int peak [4];
    int low [4];
    int wanted;

    $display("model: checking T(code) for all 256 codes");
    check_transitions();

    $display("model: code classes, the code rule and the configuration registers");
    check_classes(48);
    check_code_rule();
    check_config_regs();

    $display("model: clear peak and return to searching");
    check_peak_rules();

    $display("model: DR-5 pure delay of channel 1, %0d sets", SETS);
    clear_errors_of_plant();
    for (int s = 0; s < 16; s++) gain[s] = 1.0 + 0.02 * (uniform() - 0.5);
    delay[1] = 0.08;
    tracker = new();
    run_loop(tracker, SETS, peak, low);
    check_timing(tracker, "delay");
    check_covariance(tracker, peak, low, "delay");

    $display("model: DR-5 skew of sub-DAC 9, %0d sets", SETS);
    clear_errors_of_plant();
    for (int s = 0; s < 16; s++) gain[s] = 1.0 + 0.02 * (uniform() - 0.5);
    skew[9] = 0.06;
    tracker = new();
    run_loop(tracker, SETS, peak, low);
    check_timing(tracker, "skew");
    check_covariance(tracker, peak, low, "skew");

    $display("model: DR-6 offsets of +3 and -3 LSB on lanes 0 and 4, 40 sets");
    clear_errors_of_plant();
    for (int s = 0; s < 16; s++) gain[s] = 1.0 + 0.02 * (uniform() - 0.5);
    offset[0] = 3.0;
    offset[4] = -3.0;
    tracker = new();
    run_loop(tracker, 40, peak, low);
    $display("offset: coefficients of lanes 0 to 7: %0d %0d %0d %0d %0d %0d %0d %0d", tracker.offset_coef[0],
             tracker.offset_coef[1], tracker.offset_coef[2], tracker.offset_coef[3], tracker.offset_coef[4],
             tracker.offset_coef[5], tracker.offset_coef[6], tracker.offset_coef[7]);
    for (int lane = 0; lane < 16; lane++) begin
      wanted = (lane == 0) ? -3 : (lane == 4) ? 3 : 0;
      if (tracker.offset_coef[lane] != wanted)
        report($sformatf("offset: lane %0d offset coefficient %0d, expected %0d", lane, tracker.offset_coef[lane], wanted));
    end

    $display("model: lag search with channels at lags 2, 16 (0.3 period late), 29 and 44, 40 sets");
    clear_errors_of_plant();
    for (int s = 0; s < 16; s++) gain[s] = 1.0 + 0.02 * (uniform() - 0.5);
    true_lag = '{2, 16, 29, 44};
    delay = '{0.05, 0.3, -0.03, 0.0};
    tracker = new();
    run_loop(tracker, 40, peak, low);
    check_search(tracker);

    if (errors == 0) $display("MODEL PASS");
    else $display("MODEL FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
