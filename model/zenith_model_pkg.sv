// Zenith-ICAL reference model

package zenith_model_pkg;

  localparam int SUBDACS        = 16;
  localparam int CHANNELS       = 4;
  localparam int LAGS           = 32;
  localparam int STATES         = 4;
  localparam int COV_TERMS      = 10;
  localparam int RECORD_SAMPLES = 1024;
  localparam int RECORD_WORDS   = 128;
  localparam int PERIOD_CHIPS   = 256;
  localparam int RECORD_PERIODS = 16;
  localparam int RECORD_CHIPS   = RECORD_PERIODS * PERIOD_CHIPS;
  localparam int ONE            = 65536;
  localparam int MAX_LAG_BASE   = 960;
  localparam int MAX_HYPOTHESES = 64;
  localparam int OBS_BITS       = 20;
  localparam int DAC_BITS       = 18;
  localparam longint OBS_MASK   = (longint'(1) <<< OBS_BITS) - 1;
  localparam longint DAC_MASK   = (longint'(1) <<< DAC_BITS) - 1;

  // State and covariance indices
  localparam int GAIN   = 0;
  localparam int OFFSET = 1;
  localparam int SKEW   = 2;
  localparam int DELAY  = 3;

  // Register map
  localparam int ADDR_CONTROL    = 'h000;
  localparam int ADDR_LAG_BASE   = 'h001;
  localparam int ADDR_STATUS     = 'h002;
  localparam int ADDR_ENGINES    = 'h003;
  localparam int ADDR_APPLY      = 'h004;
  localparam int ADDR_CODE       = 'h010;
  localparam int ADDR_Q          = 'h020;
  localparam int ADDR_R          = 'h024;
  localparam int ADDR_STATE      = 'h100;
  localparam int ADDR_COV        = 'h140;
  localparam int ADDR_COEF       = 'h240;
  localparam int ADDR_OFFSET     = 'h250;
  localparam int ADDR_TRIM_SKEW  = 'h260;
  localparam int ADDR_TRIM_DELAY = 'h270;

  localparam int Q_RESET = 'h000010;
  localparam int R_RESET = 'h010000;

  // Fixed-point helpers

  function automatic longint clamp(longint value, longint low, longint high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic longint sat_bits(longint value, int bits);
    longint high;
    high = (longint'(1) <<< (bits - 1)) - 1;
    return clamp(value, -high - 1, high);
  endfunction

  function automatic int sat24(longint value);
    return int'(sat_bits(value, 24));
  endfunction

  function automatic int mulq(longint a, longint b);
    return sat24((a * b) >>> 16);
  endfunction

  // SystemVerilog division truncates toward zero, as divq requires
  function automatic int divq(longint numerator, longint denominator);
    return sat24(numerator / denominator);
  endfunction

  function automatic int parity(longint value);
    return int'(^value);
  endfunction

  function automatic longint mod_floor(longint value, longint modulus);
    longint result;
    result = value % modulus;
    if (result < 0) result += modulus;
    return result;
  endfunction

  function automatic longint div_floor(longint value, longint divisor);
    return (value - mod_floor(value, divisor)) / divisor;
  endfunction

  // Sign-extend the low bits of a register field
  function automatic longint sign_extend(longint value, int bits);
    longint field;
    field = value & ((longint'(1) <<< bits) - 1);
    if (field >= (longint'(1) <<< (bits - 1))) field -= (longint'(1) <<< bits);
    return field;
  endfunction

  // Walsh codes

  function automatic int chip_of(int code, longint k);
    return (parity(longint'(code & 'hff) & mod_floor(k, 256)) == 0) ? 1 : -1;
  endfunction

  function automatic int diff_chip_of(int code, longint k);
    return (chip_of(code, k + 1) - chip_of(code, k - 1)) / 2;
  endfunction

  function automatic int transitions(int code);
    int q [7];
    for (int t = 0; t < 7; t++) q[t] = parity(longint'((code >> 1) & ((1 << (t + 1)) - 1)));
    return 128 * q[0] + 64 * q[1] + 32 * q[2] + 16 * q[3] + 8 * q[4] + 4 * q[5] + 4 * q[6];
  endfunction

  // Lanes

  function automatic int pilot_of(bit enable, int exponent, int code, longint k);
    if (!enable) return 0;
    return chip_of(code, k) * (1 << exponent);
  endfunction

  function automatic int lane_output(int sample, int gain, int offset, int pilot);
    longint product;
    product = longint'(sample) * longint'(gain);
    return int'(sat_bits((product >>> 14) + offset + pilot, 14));
  endfunction

  // Tracker output conversions

  // The lag follows the delay that the trim in force leaves
  function automatic int lag_of_delay(int delay_state, int delay_trim);
    return int'(clamp(16 + ((longint'(delay_state) + (longint'(delay_trim) <<< 8) + 8192) >>> 14), 0, 31));
  endfunction

  function automatic int gain_coefficient(int gain_state);
    longint g;
    g = (gain_state < 1) ? 1 : gain_state;
    return int'(clamp(divq(longint'(1) <<< 30, g), 0, 65535));
  endfunction

  function automatic int offset_coefficient(int offset_state, int gain_coef);
    return int'(sat_bits(-((longint'(offset_state) * gain_coef + (longint'(1) <<< 29)) >>> 30), 9));
  endfunction

  function automatic int trim_word(int time_state);
    return int'(sat_bits(-((longint'(time_state) + 128) >>> 8), 8));
  endfunction

  // Class of a code: its highest set bit, with code 0 a class of its own
  function automatic int code_class(int code);
    code &= 'hff;
    if (code == 0) return -1;
    for (int b = 7; b > 0; b--) if (code[b]) return b;
    return 0;
  endfunction

  // Code rule: no two channels use codes of one class
  function automatic bit codes_ok(int codes [SUBDACS]);
    int owner [9];
    int k;
    foreach (owner[i]) owner[i] = -1;
    for (int s = 0; s < SUBDACS; s++) begin
      k = code_class(codes[s]) + 1;
      if (owner[k] >= 0 && owner[k] != s / 4) return 0;
      owner[k] = s / 4;
    end
    return 1;
  endfunction

  // Despread rounds of one set, and the round that ends channel c
  function automatic int set_rounds(int engines);
    return (512 + engines - 1) / engines;
  endfunction

  function automatic int channel_round(int engines, int c);
    return (128 * c + 127) / engines;
  endfunction

  function automatic int effective_lag_base(int lag_base);
    return (lag_base > MAX_LAG_BASE) ? MAX_LAG_BASE : lag_base;
  endfunction

  // Configuration in force

  class zenith_config;
    bit pilot_enable;
    int exponent;
    int lag_base;
    int codes [SUBDACS];

    function new();
      pilot_enable = 0;
      exponent = 0;
      lag_base = 0;
      foreach (codes[s]) codes[s] = 0;
    endfunction

    function zenith_config copy();
      zenith_config other;
      other = new();
      other.pilot_enable = pilot_enable;
      other.exponent = exponent;
      other.lag_base = lag_base;
      other.codes = codes;
      return other;
    endfunction

    function int control_fields();
      return (int'(pilot_enable) << 1) | (exponent << 2);
    endfunction

    function bit same_as(zenith_config other);
      return pilot_enable == other.pilot_enable && exponent == other.exponent
             && lag_base == other.lag_base && codes == other.codes;
    endfunction
  endclass

  // Shadow, waiting and in-force configuration
  // A shadow write changes only the shadows. APPLY copies them into the
  // waiting set, which a commit puts into force. A rising loop enable puts
  // the shadows into force directly and drops the waiting set.

  class zenith_config_regs;
    zenith_config shadow;
    zenith_config waiting;
    zenith_config in_force;
    bit waiting_valid;

    function new();
      reset();
    endfunction

    function void reset();
      shadow = new();
      waiting = new();
      in_force = new();
      waiting_valid = 0;
    endfunction

    function void write_control(int data);
      shadow.pilot_enable = data[1];
      shadow.exponent = (data >> 2) & 7;
    endfunction

    function void write_lag_base(int data);
      shadow.lag_base = data & 'h3ff;
    endfunction

    function void write_code(int s, int data);
      shadow.codes[s] = data & 'hff;
    endfunction

    function void write_apply(int data);
      if (!data[0]) return;
      waiting = shadow.copy();
      waiting_valid = 1;
    endfunction

    function void loop_enable();
      in_force = shadow.copy();
      waiting_valid = 0;
    endfunction

    // Returns the configuration in force after the commit
    function zenith_config commit();
      if (waiting_valid) in_force = waiting.copy();
      waiting_valid = 0;
      return in_force.copy();
    endfunction

    // STATUS bits 2 and 3
    function int status_bits();
      return (int'(waiting_valid) << 2) | (int'(!codes_ok(in_force.codes)) << 3);
    endfunction
  endclass

  // Sample log
  // Observation samples are kept by absolute index N and transmitted
  // outputs by absolute chip count K, both counted from the release.

  class zenith_sample_log;

    shortint obs [];
    shortint dac [];
    longint obs_written;
    longint dac_written;

    function new();
      obs = new[1 << OBS_BITS];
      dac = new[SUBDACS << DAC_BITS];
      clear();
    endfunction

    function void clear();
      foreach (obs[i]) obs[i] = 0;
      foreach (dac[i]) dac[i] = 0;
      obs_written = -1;
      dac_written = -1;
    endfunction

    function void put_obs(longint n, int value);
      int index;
      if (n < 0) return;
      index = int'(n & OBS_MASK);
      obs[index] = 16'(value);
      if (n > obs_written) obs_written = n;
    endfunction

    function int get_obs(longint n);
      int index;
      if (n < 0) return 0;
      index = int'(n & OBS_MASK);
      return int'(obs[index]);
    endfunction

    function void put_dac(int s, longint k, int value);
      int index;
      if (k < 0) return;
      index = (s << DAC_BITS) + int'(k & DAC_MASK);
      dac[index] = 16'(value);
      if (k > dac_written) dac_written = k;
    endfunction

    function int get_dac(int s, longint k);
      int index;
      if (k < 0) return 0;
      index = (s << DAC_BITS) + int'(k & DAC_MASK);
      return int'(dac[index]);
    endfunction

    // Fold 16 periods starting at chip count k_start into a record
    function void fold(longint k_start, ref int record [RECORD_SAMPLES]);
      foreach (record[n]) record[n] = 0;
      for (int period = 0; period < RECORD_PERIODS; period++)
        for (int n = 0; n < RECORD_SAMPLES; n++)
          record[n] += get_obs(4 * k_start + RECORD_SAMPLES * period + n);
    endfunction

    // Slot sums of the offset window of channel c
    function void slot_sums(int c, longint k0, int lag, ref longint s_obs [4], ref longint s_tx [4]);
      int q;
      int m;
      int slot;
      longint k_first;
      q = lag / 4;
      m = lag % 4;
      for (int p = 0; p < 4; p++) begin
        s_obs[p] = 0;
        s_tx[p] = 0;
      end
      for (longint n = 4 * k0; n < 4 * k0 + 4 * RECORD_CHIPS; n++) begin
        slot = int'(mod_floor(n - lag, 4));
        s_obs[slot] += get_obs(n);
      end
      for (int p = 0; p < 4; p++) begin
        k_first = k0 - q - ((m + p >= 4) ? 1 : 0);
        for (longint k = k_first; k < k_first + RECORD_CHIPS; k++)
          s_tx[p] += get_dac(4 * c + p, k);
      end
    endfunction
  endclass

  // Despread results of one set

  class zenith_set_results;
    int phase_sum [SUBDACS][LAGS];
    int diff_sum [SUBDACS][LAGS];

    function void despread(const ref int record [RECORD_SAMPLES], zenith_config cfg);
      int base;
      int lag;
      int p;
      longint phase;
      longint diff;
      int sample;
      base = effective_lag_base(cfg.lag_base);
      for (int s = 0; s < SUBDACS; s++) begin
        p = s % 4;
        for (int l = 0; l < LAGS; l++) begin
          lag = base + l;
          phase = 0;
          diff = 0;
          for (int k = 0; k < PERIOD_CHIPS; k++) begin
            sample = record[(lag + p + 4 * k) % RECORD_SAMPLES];
            phase += chip_of(cfg.codes[s], k) * sample;
            diff += diff_chip_of(cfg.codes[s], k) * sample;
          end
          phase_sum[s][l] = int'(phase);
          diff_sum[s][l] = int'(diff);
        end
      end
    endfunction
  endclass

  // Offset window as observed at the ports

  class zenith_window;
    int id;
    int channel;
    longint k_select;
    longint k_start;
    longint k_done;
    int lag_base;
    int delay_trim;
  endclass

  // Tracker: one hypothesis of the complete loop state

  class zenith_tracker;
    int state [SUBDACS][STATES];
    int cov [SUBDACS][COV_TERMS];

    // Staged and committed outputs
    int staged_gain [SUBDACS];
    int staged_offset [SUBDACS];
    int staged_skew [SUBDACS];
    int staged_delay [CHANNELS];
    int gain_coef [SUBDACS];
    int offset_coef [SUBDACS];
    int skew_trim [SUBDACS];
    int delay_trim [CHANNELS];

    // Trims committed by commit r, kept for the records they apply to, and
    // the trims in force when the loop was enabled
    int skew_history [$][SUBDACS];
    int delay_history [$][CHANNELS];
    int base_skew [SUBDACS];
    int base_delay [CHANNELS];

    // Lag staged by each channel's last update, the lags put in force by
    // commit r of this run, and those in force when the loop was enabled
    int staged_lag [CHANNELS];
    int lag_history [$][CHANNELS];
    int base_lag [CHANNELS];

    // Windows below window_done are used or replaced
    int window_done [CHANNELS];
    int window_lag [int];

    // Set whose update used each window
    int window_use [int];

    // Lag search: acquired channels, and the found lag of the last search
    bit acquired [CHANNELS];
    int found_lag [CHANNELS];

    // Windows used by an update that measured the offset, and the lag of
    // the channel when an update that could measure it used the window
    bit window_measured [int];
    int window_check [int];

    // Noise that sub-DACs from noise_switch on take, for a ring write that
    // lands during the update
    int noise_switch;
    int q_after [4];
    int rr_after [4];

    // Measurements of the last update of each channel
    int measured_lag [CHANNELS];
    bit measured_timing [CHANNELS];
    bit measured_offset [CHANNELS];
    bit measured_valid [SUBDACS];
    int z_gain [SUBDACS];
    int z_skew [SUBDACS];
    int z_offset [SUBDACS];
    int z_delay [CHANNELS];

    function new();
      initialize();
    endfunction

    function void initialize();
      for (int s = 0; s < SUBDACS; s++) begin
        for (int i = 0; i < STATES; i++) state[s][i] = (i == GAIN) ? ONE : 0;
        for (int j = 0; j < COV_TERMS; j++) cov[s][j] = 0;
        cov[s][cov_index(0, 0)] = ONE;
        cov[s][cov_index(1, 1)] = ONE;
        cov[s][cov_index(2, 2)] = ONE;
        cov[s][cov_index(3, 3)] = ONE;
        staged_gain[s] = 16384;
        staged_offset[s] = 0;
        staged_skew[s] = 0;
        gain_coef[s] = 16384;
        offset_coef[s] = 0;
        skew_trim[s] = 0;
        base_skew[s] = 0;
      end
      for (int c = 0; c < CHANNELS; c++) begin
        staged_delay[c] = 0;
        delay_trim[c] = 0;
        base_delay[c] = 0;
        staged_lag[c] = 16;
        base_lag[c] = 16;
        window_done[c] = 0;
        acquired[c] = 0;
        found_lag[c] = -1;
        q_after[c] = 0;
        rr_after[c] = 0;
      end
      noise_switch = 4;
      skew_history.delete();
      delay_history.delete();
      lag_history.delete();
      window_lag.delete();
      window_use.delete();
      window_measured.delete();
      window_check.delete();
    endfunction

    function zenith_tracker copy();
      zenith_tracker other;
      other = new();
      other.state = state;
      other.cov = cov;
      other.staged_gain = staged_gain;
      other.staged_offset = staged_offset;
      other.staged_skew = staged_skew;
      other.staged_delay = staged_delay;
      other.gain_coef = gain_coef;
      other.offset_coef = offset_coef;
      other.skew_trim = skew_trim;
      other.delay_trim = delay_trim;
      other.skew_history = skew_history;
      other.delay_history = delay_history;
      other.base_skew = base_skew;
      other.base_delay = base_delay;
      other.staged_lag = staged_lag;
      other.lag_history = lag_history;
      other.base_lag = base_lag;
      other.window_done = window_done;
      other.window_lag = window_lag;
      other.window_use = window_use;
      other.window_measured = window_measured;
      other.window_check = window_check;
      other.acquired = acquired;
      other.found_lag = found_lag;
      other.noise_switch = noise_switch;
      other.q_after = q_after;
      other.rr_after = rr_after;
      other.measured_lag = measured_lag;
      other.measured_timing = measured_timing;
      other.measured_offset = measured_offset;
      other.measured_valid = measured_valid;
      other.z_gain = z_gain;
      other.z_skew = z_skew;
      other.z_offset = z_offset;
      other.z_delay = z_delay;
      return other;
    endfunction

    // Compare everything that can influence later outputs
    function bit same_as(zenith_tracker other);
      if (state != other.state || cov != other.cov) return 0;
      if (gain_coef != other.gain_coef || offset_coef != other.offset_coef) return 0;
      if (skew_trim != other.skew_trim || delay_trim != other.delay_trim) return 0;
      if (window_done != other.window_done) return 0;
      if (acquired != other.acquired) return 0;
      if (window_lag.num() != other.window_lag.num()) return 0;
      foreach (window_lag[id])
        if (!other.window_lag.exists(id) || other.window_lag[id] != window_lag[id]) return 0;
      if (skew_history.size() != other.skew_history.size()) return 0;
      foreach (skew_history[i])
        if (skew_history[i] != other.skew_history[i] || delay_history[i] != other.delay_history[i]) return 0;
      if (staged_lag != other.staged_lag || base_lag != other.base_lag) return 0;
      if (lag_history.size() != other.lag_history.size()) return 0;
      foreach (lag_history[i]) if (lag_history[i] != other.lag_history[i]) return 0;
      return 1;
    endfunction

    static function int cov_index(int j, int k);
      int a;
      int b;
      a = (j < k) ? j : k;
      b = (j < k) ? k : j;
      case (a)
        0: return b;
        1: return 3 + b;
        2: return 5 + b;
        default: return 9;
      endcase
    endfunction

    function int cov_term(int s, int j, int k);
      return cov[s][cov_index(j, k)];
    endfunction

    // Trims in force during record r (committed by commit r - 2)
    function int record_skew_trim(int r, int s);
      if (r - 2 < 0 || r - 2 >= skew_history.size()) return base_skew[s];
      return skew_history[r - 2][s];
    endfunction

    function int record_delay_trim(int r, int c);
      if (r - 2 < 0 || r - 2 >= delay_history.size()) return base_delay[c];
      return delay_history[r - 2][c];
    endfunction

    function void predict(int s, const ref int q [4]);
      for (int i = 0; i < STATES; i++)
        cov[s][cov_index(i, i)] = sat24(longint'(cov[s][cov_index(i, i)]) + q[i]);
    endfunction

    function void scalar_update(int s, int i, int z, int r);
      int y;
      int innovation_var;
      int inverse;
      int gain [STATES];
      int old_row [STATES];
      y = sat24(longint'(z) - state[s][i]);
      innovation_var = sat24(longint'(cov_term(s, i, i)) + ((r < 512) ? 512 : r));
      if (innovation_var < 512) innovation_var = 512;
      inverse = divq(longint'(1) <<< 32, innovation_var);
      for (int j = 0; j < STATES; j++) begin
        old_row[j] = cov_term(s, i, j);
        gain[j] = mulq(cov_term(s, j, i), inverse);
      end
      for (int j = 0; j < STATES; j++)
        state[s][j] = sat24(longint'(state[s][j]) + mulq(gain[j], y));
      for (int j = 0; j < STATES; j++)
        for (int k = j; k < STATES; k++)
          cov[s][cov_index(j, k)] = sat24(longint'(cov[s][cov_index(j, k)]) - mulq(gain[j], old_row[k]));
    endfunction

    function void stage_outputs(int s);
      staged_gain[s] = gain_coefficient(state[s][GAIN]);
      staged_offset[s] = offset_coefficient(state[s][OFFSET], staged_gain[s]);
      staged_skew[s] = trim_word(state[s][SKEW]);
      if (s % 4 == 3) begin
        staged_delay[s / 4] = trim_word(state[s][DELAY]);
        staged_lag[s / 4] = lag_of_delay(state[s][DELAY], staged_delay[s / 4]);
      end
    endfunction

    // Channel update, with the slot sums of a fresh window if use_window is set
    function void update_channel(int c, int r, zenith_set_results results, zenith_config cfg,
                                 bit use_window, const ref longint s_obs [4], const ref longint s_tx [4],
                                 const ref int q [4], const ref int rr [4]);
      int lag;
      int a;
      int s;
      bit valid [4];
      bit rule;
      bit timing;
      int phase;
      int diff;
      int trim_sum;
      longint tau_sum;
      int tau [4];
      int z_gain_c [4];
      int z_skew_c [4];
      int z_delay_c;
      int z_offset_c [4];
      int qs [4];
      int rs [4];

      a = cfg.exponent;
      rule = codes_ok(cfg.codes);

      // A searching channel makes no measurement
      if (!acquired[c]) begin
        search_channel(c, r, results, cfg);
        for (int p = 0; p < 4; p++) begin
          s = 4 * c + p;
          if (p >= noise_switch) qs = q_after;
          else qs = q;
          predict(s, qs);
          stage_outputs(s);
          measured_valid[s] = 0;
          z_gain[s] = 0;
          z_skew[s] = 0;
          z_offset[s] = 0;
        end
        measured_lag[c] = found_lag[c];
        measured_timing[c] = 0;
        measured_offset[c] = 0;
        z_delay[c] = 0;
        return;
      end

      // Read lag and measurements
      lag = lag_of_delay(state[4 * c + 3][DELAY], record_delay_trim(r, c));
      timing = 1;
      for (int p = 0; p < 4; p++) begin
        s = 4 * c + p;
        phase = results.phase_sum[s][lag];
        diff = results.diff_sum[s][lag];
        valid[p] = (longint'(phase) >= (longint'(1) <<< (6 + a))) && (transitions(cfg.codes[s]) != 0) && rule;
        if (!valid[p]) timing = 0;
        z_gain_c[p] = sat24(longint'(phase) <<< (8 - a));
        z_offset_c[p] = sat24(64 * s_obs[p] - ((longint'(state[s][GAIN]) * s_tx[p]) >>> 12));
      end
      tau_sum = 0;
      if (timing) begin
        for (int p = 0; p < 4; p++) begin
          s = 4 * c + p;
          phase = results.phase_sum[s][lag];
          diff = results.diff_sum[s][lag];
          trim_sum = record_skew_trim(r, s) + record_delay_trim(r, c);
          tau[p] = sat24((longint'(lag - 16) <<< 14)
                         - divq(longint'(diff) <<< 24, longint'(phase) * transitions(cfg.codes[s]))
                         - (longint'(trim_sum) <<< 8));
          tau_sum += tau[p];
        end
        z_delay_c = sat24(tau_sum >>> 2);
        for (int p = 0; p < 4; p++) z_skew_c[p] = sat24(longint'(tau[p]) - z_delay_c);
      end

      // Update the four sub-DACs in order
      for (int p = 0; p < 4; p++) begin
        s = 4 * c + p;
        if (p >= noise_switch) begin
          qs = q_after;
          rs = rr_after;
        end else begin
          qs = q;
          rs = rr;
        end
        predict(s, qs);
        if (timing) begin
          scalar_update(s, GAIN, z_gain_c[p], rs[GAIN]);
          if (use_window) scalar_update(s, OFFSET, z_offset_c[p], rs[OFFSET]);
          scalar_update(s, SKEW, z_skew_c[p], rs[SKEW]);
          scalar_update(s, DELAY, z_delay_c, rs[DELAY]);
        end
        stage_outputs(s);
      end

      // Any invalid sub-DAC sends the channel back to the search
      if (!timing) acquired[c] = 0;
      measured_lag[c] = lag;
      measured_timing[c] = timing;
      measured_offset[c] = use_window && timing;
      z_delay[c] = timing ? z_delay_c : 0;
      for (int p = 0; p < 4; p++) begin
        measured_valid[4 * c + p] = valid[p];
        z_gain[4 * c + p] = timing ? z_gain_c[p] : 0;
        z_skew[4 * c + p] = timing ? z_skew_c[p] : 0;
        z_offset[4 * c + p] = (use_window && timing) ? z_offset_c[p] : 0;
      end
    endfunction

    // Score each lag with the smallest phase sum of the channel, and take
    // the lowest lag with the largest score
    function void search_channel(int c, int r, zenith_set_results results, zenith_config cfg);
      int best;
      int score [LAGS];
      int lag;
      int s;
      bit all_valid;
      best = 0;
      lag = 0;
      for (int l = 0; l < LAGS; l++) begin
        score[l] = results.phase_sum[4 * c][l];
        for (int p = 1; p < 4; p++)
          if (results.phase_sum[4 * c + p][l] < score[l]) score[l] = results.phase_sum[4 * c + p][l];
        if (l == 0 || score[l] > best) begin
          best = score[l];
          lag = l;
        end
      end
      all_valid = codes_ok(cfg.codes);

      // Require a clear peak: twice every other lag's score
      for (int l = 0; l < LAGS; l++)
        if (l != lag && longint'(best) < 2 * longint'(score[l])) all_valid = 0;
      for (int p = 0; p < 4; p++) begin
        s = 4 * c + p;
        if (longint'(results.phase_sum[s][lag]) < (longint'(1) <<< (6 + cfg.exponent))) all_valid = 0;
        if (transitions(cfg.codes[s]) == 0) all_valid = 0;
      end
      found_lag[c] = lag;
      if (!all_valid) return;
      acquired[c] = 1;
      for (int p = 0; p < 4; p++)
        state[4 * c + p][DELAY] = sat24((longint'(lag - 16) <<< 14) - (longint'(record_delay_trim(r, c)) <<< 8));
    endfunction

    // STATUS bits 7:4
    function int acquired_bits();
      int bits;
      bits = 0;
      for (int c = 0; c < CHANNELS; c++) bits |= int'(acquired[c]) << (4 + c);
      return bits;
    endfunction

    function void commit();
      gain_coef = staged_gain;
      offset_coef = staged_offset;
      skew_trim = staged_skew;
      delay_trim = staged_delay;
      skew_history.push_back(staged_skew);
      delay_history.push_back(staged_delay);
      lag_history.push_back(staged_lag);
    endfunction

    // Lag in force for windows of channel c after the first commits of this run
    function int lag_in_force(int c, int commits);
      if (commits <= 0 || lag_history.size() == 0) return base_lag[c];
      if (commits > lag_history.size()) return lag_history[lag_history.size() - 1][c];
      return lag_history[commits - 1][c];
    endfunction

    // Register values held by the tracker and the lanes
    function bit register_value(int address, output int value);
      int s;
      int j;
      value = 0;
      if (address >= ADDR_STATE && address < ADDR_STATE + 64) begin
        s = (address - ADDR_STATE) / 4;
        value = state[s][(address - ADDR_STATE) % 4] & 'hffffff;
        return 1;
      end
      if (address >= ADDR_COV && address < ADDR_COV + 256) begin
        s = (address - ADDR_COV) / 16;
        j = (address - ADDR_COV) % 16;
        value = (j < COV_TERMS) ? (cov[s][j] & 'hffffff) : 0;
        return 1;
      end
      if (address >= ADDR_COEF && address < ADDR_COEF + 16) begin
        value = gain_coef[address - ADDR_COEF];
        return 1;
      end
      if (address >= ADDR_OFFSET && address < ADDR_OFFSET + 16) begin
        value = offset_coef[address - ADDR_OFFSET] & 'h1ff;
        return 1;
      end
      if (address >= ADDR_TRIM_SKEW && address < ADDR_TRIM_SKEW + 16) begin
        value = skew_trim[address - ADDR_TRIM_SKEW] & 'hff;
        return 1;
      end
      if (address >= ADDR_TRIM_DELAY && address < ADDR_TRIM_DELAY + 4) begin
        value = delay_trim[address - ADDR_TRIM_DELAY] & 'hff;
        return 1;
      end
      return 0;
    endfunction
  endclass

  typedef zenith_tracker zenith_tracker_queue_t [$];

  // Loop model
  // Where the specification bounds a time without fixing it (when a
  // window counts as fresh, or where a Q or R write lands in an update),
  // the model keeps one tracker for each outcome and drops those that
  // the trims, the lanes or a readback contradict.

  class zenith_loop_model;
    int engines;
    int q [4];
    int rr [4];
    zenith_sample_log log;
    zenith_tracker hypotheses [$];

    // Configuration in force: index 0 is the loop enable, index r + 1 commit r
    zenith_config configs [$];
    longint record_start [$];
    longint commit_edge [$];
    zenith_window windows [$];
    longint enable_edge;
    int sets_done;
    int forks;
    int dropped;
    bit verbose;

    // Slack on when a window counts as complete and when a select change lands
    longint margin;

    // Ring writes of Q and R not yet in force for every update: index 0 to
    // 3 is Q, 4 to 7 is R, made between k_low and k_high
    typedef struct {
      longint k_low;
      longint k_high;
      int index;
      int value;
    } noise_write_t;
    noise_write_t noise_writes [$];

    zenith_set_results last_results;

    function new(zenith_sample_log sample_log);
      log = sample_log;
      engines = 16;
      margin = 16;
      verbose = 0;
      reset();
    endfunction

    function void reset();
      zenith_tracker first;
      hypotheses.delete();
      first = new();
      hypotheses.push_back(first);
      configs.delete();
      record_start.delete();
      commit_edge.delete();
      windows.delete();
      enable_edge = -1;
      sets_done = 0;
      forks = 0;
      dropped = 0;
      noise_writes.delete();
      for (int i = 0; i < 4; i++) begin
        q[i] = Q_RESET;
        rr[i] = R_RESET;
      end
    endfunction

    // A new run after the loop enable fell: the tracker, its windows and
    // the trims in force carry over, the record and set count start again
    function void restart();
      apply_noise(longint'(1) <<< 62);
      configs.delete();
      record_start.delete();
      commit_edge.delete();
      enable_edge = -1;
      sets_done = 0;
      foreach (hypotheses[h]) begin
        hypotheses[h].skew_history.delete();
        hypotheses[h].delay_history.delete();
        hypotheses[h].base_skew = hypotheses[h].skew_trim;
        hypotheses[h].base_delay = hypotheses[h].delay_trim;
        for (int c = 0; c < CHANNELS; c++)
          hypotheses[h].base_lag[c] = hypotheses[h].lag_in_force(c, hypotheses[h].lag_history.size());
        hypotheses[h].lag_history.delete();
      end
    endfunction

    // clk_tx cycles of one set
    function longint set_chips();
      return longint'(4) * 128 * set_rounds(engines);
    endfunction

    // A Q or R write while the loop runs acts from the next sub-DAC update
    function void noise_written(longint k_low, longint k_high, int index, int value);
      noise_write_t entry;
      if (record_start.size() == 0) begin
        set_noise(index, value);
        return;
      end
      entry.k_low = k_low;
      entry.k_high = k_high;
      entry.index = index;
      entry.value = value;
      noise_writes.push_back(entry);
    endfunction

    function void set_noise(int index, int value);
      if (index < 4) q[index] = value;
      else rr[index - 4] = value;
    endfunction

    function void loop_enabled(longint k_edge, zenith_config cfg);
      enable_edge = k_edge;
      configs.push_back(cfg.copy());
    endfunction

    function void record_seen(int r, longint k_start);
      while (record_start.size() <= r) record_start.push_back(-1);
      record_start[r] = k_start;
    endfunction

    function void window_seen(int channel, longint k_select, longint k_start, longint k_done, int lag_base, int delay_trim);
      zenith_window w;
      w = new();
      w.id = windows.size();
      w.channel = channel;
      w.k_select = k_select;
      w.k_start = k_start;
      w.k_done = k_done;
      w.lag_base = lag_base;
      w.delay_trim = delay_trim;
      windows.push_back(w);
      place_window(w);
    endfunction

    // Fix the lag of a window from the commits of this run before its
    // select edge. No update in progress moves it, not even a search of
    // the window's own channel.
    function void place_window(zenith_window w);
      int commits;
      commits = 0;
      foreach (commit_edge[r]) if (commit_edge[r] >= 0 && commit_edge[r] < w.k_select) commits = r + 1;
      foreach (hypotheses[h])
        hypotheses[h].window_lag[w.id] = effective_lag_base(w.lag_base) + hypotheses[h].lag_in_force(w.channel, commits);
    endfunction

    // Configuration in force while record r was folded
    function zenith_config record_config(int r);
      int index;
      index = (r < 2) ? 0 : r - 1;
      if (index >= configs.size()) index = configs.size() - 1;
      return configs[index];
    endfunction

    // Start of set r, one clk_div4 edge after record 0's closing clk_div2 edge
    function longint set_start(int r);
      return record_start[0] + RECORD_CHIPS + 4 + r * set_chips();
    endfunction

    // The update of channel c in set r starts when its last result is
    // written, which is bounded, or at the commit of set r - 1 if the
    // channel completed before it, or when the update of channel c - 1
    // ends if that one is still running, and ends within 768 clk_div4 cycles
    function void update_interval(int r, int c, output longint start_low, output longint start_high,
                                  output longint end_high);
      longint ready;
      longint commit_before;
      longint before_low;
      longint before_high;
      longint before_end;
      ready = set_start(r) + longint'(4) * 128 * (channel_round(engines, c) + 1);
      start_low = ready;
      start_high = ready + 4 * 48;
      if (r > 0 && c == 0) begin
        commit_before = set_start(r) + 4 * 1107;
        if (start_low < commit_before) start_low = commit_before;
        if (start_high < commit_before + 4 * 2) start_high = commit_before + 4 * 2;
      end
      if (c > 0) begin
        update_interval(r, c - 1, before_low, before_high, before_end);
        if (start_high < before_end) start_high = before_end;
      end
      end_high = start_high + 4 * 768;
      if (r < commit_edge.size() && end_high > commit_edge[r]) end_high = commit_edge[r];
    endfunction

    function void window_sums(zenith_window w, int lag, ref longint s_obs [4], ref longint s_tx [4]);
      log.slot_sums(w.channel, w.k_start, lag, s_obs, s_tx);
    endfunction

    // Process set r at its commit, returning the hypotheses left
    function int commit(int r, longint k_edge, zenith_config moved);
      while (commit_edge.size() <= r) commit_edge.push_back(-1);
      commit_edge[r] = k_edge;
      update_set(r, CHANNELS);
      foreach (hypotheses[h]) hypotheses[h].commit();
      configs.push_back(moved.copy());
      sets_done = r + 1;
      return hypotheses.size();
    endfunction

    // Set r after the loop enable fell inside it: the channels that
    // completed before the fall are updated, and nothing is committed
    function int skipped_set(int r, int channels);
      if (r >= record_start.size() || record_start[r] < 0) return hypotheses.size();
      update_set(r, channels);
      return hypotheses.size();
    endfunction

    // Despread record r and update its first channels
    function void update_set(int r, int channels);
      zenith_set_results results;
      zenith_config cfg;
      int record [RECORD_SAMPLES];
      zenith_tracker next [$];
      zenith_tracker work [$];
      longint start_low;
      longint start_high;
      longint end_high;
      cfg = record_config(r);
      log.fold(record_start[r], record);
      results = new();
      results.despread(record, cfg);
      last_results = results;
      work = hypotheses;
      for (int c = 0; c < channels; c++) begin
        update_interval(r, c, start_low, start_high, end_high);
        noise_forks(start_low, end_high, work);
        next.delete();
        foreach (work[h]) channel_forks(work[h], r, c, start_low, start_high, end_high, results, cfg, next);
        work = unique_hypotheses(next);
        foreach (work[h]) work[h].noise_switch = 4;
        apply_noise(end_high);
      end
      hypotheses = work;
    endfunction

    // Writes made before an update act on all of it. One that lands during
    // the update acts from one of its sub-DACs, so each hypothesis forks
    // into the five places where the new value can first act.
    function void noise_forks(longint start_low, longint end_high, ref zenith_tracker work [$]);
      zenith_tracker grown [$];
      zenith_tracker v;
      int found;
      apply_noise(start_low);
      found = -1;
      foreach (noise_writes[i])
        if (found < 0 && noise_writes[i].k_low <= end_high) found = i;
      if (found < 0) return;
      foreach (work[h])
        for (int p = 0; p <= 4; p++) begin
          v = (p == 4) ? work[h] : work[h].copy();
          v.q_after = q;
          v.rr_after = rr;
          if (noise_writes[found].index < 4) v.q_after[noise_writes[found].index] = noise_writes[found].value;
          else v.rr_after[noise_writes[found].index - 4] = noise_writes[found].value;
          v.noise_switch = p;
          grown.push_back(v);
        end
      forks += 4 * work.size();
      work = grown;
    endfunction

    function void apply_noise(longint k_before);
      while (noise_writes.size() > 0 && noise_writes[0].k_high < k_before) begin
        set_noise(noise_writes[0].index, noise_writes[0].value);
        void'(noise_writes.pop_front());
      end
    endfunction

    function void channel_forks(zenith_tracker h, int r, int c, longint start_low, longint start_high,
                                longint end_high, zenith_set_results results, zenith_config cfg,
                                ref zenith_tracker next [$]);
      zenith_tracker other;
      zenith_window w;
      int definite;
      int maybe;
      longint no_sums [4];

      // A window counts only if it was complete when the update started
      foreach (no_sums[p]) no_sums[p] = 0;
      definite = -1;
      maybe = -1;
      foreach (windows[i]) begin
        w = windows[i];
        if (w.channel != c || w.id < h.window_done[c]) continue;
        // A window with a lag of 16 or more is complete at the clk_div4
        // edge after its closing boundary, which is never after a
        // channel 3 update of the set that ends there starts
        if (w.k_done + margin < start_low) definite = w.id;
        else if (w.k_done + 4 <= start_low && h.window_lag.exists(w.id) && h.window_lag[w.id] >= 16) definite = w.id;
        else if (w.k_done - margin <= start_high) maybe = w.id;
      end
      if (maybe >= 0 && h.window_lag.exists(maybe)) begin
        other = h.copy();
        use_window(other, r, c, maybe, results, cfg);
        next.push_back(other);
        forks++;
      end
      if (definite >= 0) use_window(h, r, c, definite, results, cfg);
      else h.update_channel(c, r, results, cfg, 0, no_sums, no_sums, q, rr);
      next.push_back(h);
    endfunction

    // The offset is measured only if the channel's lag, from its delay
    // state before this update and the delay trim that the window kept, is
    // still the window's. The window is used up either way.
    function void use_window(zenith_tracker v, int r, int c, int id, zenith_set_results results, zenith_config cfg);
      longint s_obs [4];
      longint s_tx [4];
      int lag_now;
      lag_now = effective_lag_base(cfg.lag_base) + lag_of_delay(v.state[4 * c + 3][DELAY], windows[id].delay_trim);
      window_sums(windows[id], v.window_lag[id], s_obs, s_tx);
      v.update_channel(c, r, results, cfg, lag_now == v.window_lag[id], s_obs, s_tx, q, rr);
      if (v.measured_timing[c]) v.window_check[id] = lag_now;
      v.window_done[c] = id + 1;
      v.window_use[id] = r;
      v.window_measured[id] = v.measured_offset[c];
    endfunction

    function zenith_tracker_queue_t unique_hypotheses(zenith_tracker list [$]);
      zenith_tracker kept [$];
      bit seen;
      foreach (list[i]) begin
        seen = 0;
        foreach (kept[j]) if (kept[j].same_as(list[i])) seen = 1;
        if (!seen) kept.push_back(list[i]);
      end
      if (kept.size() > MAX_HYPOTHESES) begin
        dropped += kept.size() - MAX_HYPOTHESES;
        kept = kept[0:MAX_HYPOTHESES - 1];
      end
      return kept;
    endfunction

    // Keep the hypotheses that agree with an observation
    function int keep_trims(const ref int skew [SUBDACS], const ref int delay [CHANNELS]);
      zenith_tracker kept [$];
      foreach (hypotheses[h])
        if (hypotheses[h].skew_trim == skew && hypotheses[h].delay_trim == delay) kept.push_back(hypotheses[h]);
      if (kept.size() > 0) hypotheses = kept;
      return kept.size();
    endfunction

    function int keep_register(int address, int value);
      zenith_tracker kept [$];
      int expected;
      foreach (hypotheses[h])
        if (hypotheses[h].register_value(address, expected) && expected == value) kept.push_back(hypotheses[h]);
      if (kept.size() > 0) hypotheses = kept;
      return kept.size();
    endfunction

    function int keep_acquired(int c, bit value);
      zenith_tracker kept [$];
      foreach (hypotheses[h]) if (hypotheses[h].acquired[c] == value) kept.push_back(hypotheses[h]);
      if (kept.size() > 0) hypotheses = kept;
      return kept.size();
    endfunction

    function int keep_lanes(const ref bit agree [MAX_HYPOTHESES]);
      zenith_tracker kept [$];
      foreach (hypotheses[h]) if (agree[h]) kept.push_back(hypotheses[h]);
      if (kept.size() > 0) hypotheses = kept;
      return kept.size();
    endfunction

    // STATE and COV of sub-DAC s held between k_low and k_high
    function bit tracker_memory_stable(int s, longint k_low, longint k_high);
      longint start_low;
      longint start_high;
      longint end_high;
      if (record_start.size() == 0) return 1;
      if (commit_edge.size() > 0 && k_low <= commit_edge[commit_edge.size() - 1]) return 0;
      update_interval(sets_done, s / 4, start_low, start_high, end_high);
      return k_high < start_low;
    endfunction
  endclass

endpackage
