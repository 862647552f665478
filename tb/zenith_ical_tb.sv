// Zenith-ICAL testbench

`timescale 1ns / 1ps

module zenith_ical_tb;
  import zenith_model_pkg::*;
  import bench_random_pkg::*;

  localparam int LANE_LATENCY   = 7;
  localparam int TX_RESET_MIN   = 3;
  localparam int RESET_SETTLE   = 4;
  localparam int RING_RESET_MIN = 4;
  localparam int INIT_CYCLES    = 224;
  localparam int MAX_REPORTS    = 30;
  localparam int MAX_LANE_REPORTS = 8;
  localparam int READ_RING_CYCLES = 30;

  localparam int WRITE = 'h01;
  localparam int READ  = 'h02;
  localparam int STATUS_DONE    = 'h01;
  localparam int STATUS_BUSY    = 'h02;
  localparam int STATUS_RESET   = 'h04;
  localparam int STATUS_ADDRESS = 'h08;
  localparam int STATUS_LOST    = 'h100;

  // Sample distributions
  localparam int TX_ZERO    = 0;
  localparam int TX_SMALL   = 1;
  localparam int TX_TRAFFIC = 2;
  localparam int TX_FULL    = 3;
  localparam int TX_MIXED   = 4;

  // One code class for each channel (7, 6, 5 and 4), as the code rule asks
  localparam int DEFAULT_CODES [16] = '{130, 134, 138, 142, 66, 70, 74, 78, 34, 38, 42, 46, 18, 22, 26, 30};
  localparam int FALSE_PEAK_CODES [4] = '{16, 20, 28, 24};

  // Design and environment

  logic         clk_tx = 0;
  logic         clk_ring = 0;
  logic         clk_scan = 0;
  logic         rst_n = 0;
  logic         ring_rst_n = 0;
  logic [255:0] tx_data = '0;
  wire  [223:0] dac_data;
  wire  [1:0]   dac_phase;
  wire  [95:0]  obs_data;
  wire  [2:0]   obs_select;
  wire  [127:0] trim_skew;
  wire  [31:0]  trim_delay;
  wire          trim_update;
  wire  [7:0]   ring_in_data;
  wire          ring_in_valid;
  wire  [7:0]   ring_out_data;
  wire          ring_out_valid;
  logic [31:0]  scan_in = '0;
  wire  [31:0]  scan_out;
  logic         scan_en = 0;
  logic         test_mode = 0;

  longint cyc = 0;
  longint release_edge = -1;

  zenith_ical dut (
    .clk_tx         (clk_tx),
    .clk_ring       (clk_ring),
    .clk_scan       (clk_scan),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .tx_data        (tx_data),
    .dac_data       (dac_data),
    .dac_phase      (dac_phase),
    .obs_data       (obs_data),
    .obs_select     (obs_select),
    .trim_skew      (trim_skew),
    .trim_delay     (trim_delay),
    .trim_update    (trim_update),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .scan_en        (scan_en),
    .test_mode      (test_mode)
  );

  dac_plant plant (
    .clk_tx       (clk_tx),
    .tx_cycle     (cyc),
    .release_edge (release_edge),
    .dac_data     (dac_data),
    .trim_skew    (trim_skew),
    .trim_delay   (trim_delay),
    .obs_select   (obs_select),
    .obs_data     (obs_data)
  );

  ring_bfm ring (
    .clk_ring       (clk_ring),
    .ring_rst_n     (ring_rst_n),
    .tx_cycle       (cyc),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid)
  );

  // Run state

  string test_name = "workload";
  int seed = 1;
  real period_ns = 0.677966;
  real ring_period_ns = 10.0;
  bench_random rng;
  bench_random traffic_rng;
  int errors = 0;
  int reports = 0;
  int lane_errors = 0;
  longint cycle_limit = 400000;
  bit finished = 0;
  bit started = 0;

  // Reset tracking
  // +release_delay moves the expected release edge, to tell an early
  // release from other faults.
  longint fall_cycle = 0;
  int release_delay = 18;

  // Transmit samples
  int tx_mode = TX_TRAFFIC;
  int tx_amplitude = 1024;
  int sent [16][16];

  // Outputs as last seen
  logic [127:0] last_skew = '0;
  logic [31:0] last_delay = '0;
  logic [2:0] last_select = 3'd4;
  logic last_update = 0;
  longint update_rise = -100;

  // Loop model and what is in force
  zenith_sample_log sample_log;
  zenith_loop_model model;
  zenith_config_regs config_regs;
  zenith_config shadow;
  zenith_config lane_cfg;
  zenith_config prev_cfg;
  longint lane_from = 0;
  int prev_gain [MAX_HYPOTHESES][16];
  int prev_offset [MAX_HYPOTHESES][16];
  int prev_count = 0;
  bit loop_on = 0;

  // Set once the loop is off and its last set has ended, so that the
  // tracker memory and STATUS hold still until the next loop enable
  bit loop_idle = 0;
  bit enable_pending = 0;
  zenith_config enable_cfg;
  longint enable_low = -1;
  longint enable_high = -1;
  longint enable_edge = -1;
  longint record0_start = -1;
  int commits = 0;
  int commits_before = 0;
  longint commit_k [$];
  int windows_open = 0;
  int windows_done = 0;
  longint window_select = -1;
  int window_channel = 0;
  int window_lag_base = 0;
  int window_delay_trim = 0;
  int engines = 0;
  int q_reg [4];
  int r_reg [4];
  int control_reg = 0;
  int lag_base_reg = 0;
  int code_reg [16];
  bit apply_write_active = 0;
  int pending [int];
  bit background = 0;
  int lane_checks = 0;
  int read_checks = 0;
  int hypothesis_peak = 1;

  // Codes read back from the lane pilots, one table per pilot period
  typedef int code_table_t [16];
  typedef int delay_words_t [4];
  code_table_t period_codes [longint];
  int monitor_code [16];
  int monitor_bits [16];
  int records_checked = 0;
  int record_faults = 0;

  // Trims of every commit
  code_table_t commit_skew [$];
  delay_words_t commit_delay [$];

  // STATE and COV reads that the model can check only after a later commit
  typedef struct {
    int address;
    int data;
    longint request;
    longint done;
  } late_read_t;
  late_read_t late_reads [$];
  int late_checks = 0;
  int state_checks = 0;

  // Reads that no check took, which the workload counts as errors
  bit reads_must_compare = 0;
  int dropped_reads = 0;

  // Busy frames repeated, and the most that one read may need
  int busy_repeats = 0;
  int busy_peak = 0;
  int busy_bound = 0;

  // Reads across a commit, and which value a coefficient or trim read saw
  int across_state = 0;
  int across_old = 0;
  int across_new = 0;
  int across_same = 0;

  // STATUS reads whose acquired bits the model can check only after a
  // later commit, with the commits they have waited
  typedef struct {
    int data;
    longint request;
    longint done;
    int waited;
    bit [3:0] checked;
  } late_status_t;
  late_status_t late_status [$];
  int acquired_checks = 0;

  // Reporting

  function void report(string text);
    errors++;
    reports++;
    if (reports <= MAX_REPORTS) $display("ERROR cycle %0d: %s", cyc, text);
  endfunction

  function void note(string text);
    $display("[%0d] %s", cyc, text);
  endfunction

  task automatic finish_bench(string reason);
    if (finished) return;
    finished = 1;
    check_commit_period();
    errors += ring.errors;
    foreach (late_reads[i])
      read_dropped(late_reads[i].address, late_reads[i].request, late_reads[i].done, "no commit came after it");
    $display("bench: %0d busy repeats (at most %0d in one read, %0d allowed), %0d reads not compared, %0d STATE or COV words across a commit, coefficient and trim reads across a commit %0d old, %0d new, %0d unchanged",
             busy_repeats, busy_peak, busy_repeat_bound(), dropped_reads, across_state, across_old, across_new, across_same);
    $display("bench: test %s seed %0d, %0d cycles, %0d commits, %0d lane checks, %0d reads (%0d STATE or COV words against the model, %0d after a commit, %0d acquired bits), %0d ring frames, peak %0d hypotheses (%s)",
             test_name, seed, cyc, commits, lane_checks, read_checks, state_checks, late_checks, acquired_checks,
             ring.frames_checked, hypothesis_peak, reason);
    if (lane_errors > 0) $display("bench: %0d lane samples differ from the model", lane_errors);
    if (errors == 0) $display("BENCH PASS");
    else begin
      $display("bench: %0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  function longint k_now();
    return cyc - release_edge;
  endfunction

  function bit released();
    return release_edge >= 0 && cyc >= release_edge;
  endfunction

  // Clocks and watchdog

  initial begin
    real half;
    wait (started);
    half = period_ns / 2.0;
    forever begin
      #(half) clk_tx = 1;
      #(half) clk_tx = 0;
    end
  end

  initial begin
    real phase;
    wait (started);
    phase = rng.uniform(0.5, ring_period_ns - 0.5);
    #(phase);
    forever begin
      #(ring_period_ns / 2.0) clk_ring = 1;
      #(ring_period_ns / 2.0) clk_ring = 0;
    end
  end

  always @(posedge clk_tx) begin
    cyc <= cyc + 1;
    if (cyc >= cycle_limit && !finished) begin
      report($sformatf("watchdog: %0d clk_tx cycles", cycle_limit));
      finish_bench("watchdog");
    end
  end

  // Foreign frames on the ring
  always @(posedge clk_ring) begin
    if (background && ring.send_queue.size() == 0 && traffic_rng.chance(8)) begin
      int bytes [8];
      int kind;
      kind = traffic_rng.range(0, 3);
      for (int b = 0; b < 8; b++) bytes[b] = traffic_rng.range(0, 255);
      if (kind == 0) begin
        bytes[0] = 'h5A;
        bytes[1] = traffic_rng.chance(50) ? 'h00 : traffic_rng.range(3, 255);
      end else if (bytes[0] == 'h5A) begin
        bytes[0] = 'h5B;
      end
      void'(ring.queue_frame(bytes, traffic_rng.range(0, 3), 0));
    end
  end

  // Per-cycle checks, logging and stimulus

  always @(negedge clk_tx) if (started && !finished) cycle_step();

  function int lane_seen(int s);
    return int'($signed(dac_data[14 * s +: 14]));
  endfunction

  function int next_sample();
    case (tx_mode)
      TX_ZERO: return 0;
      TX_SMALL: return rng.range(-tx_amplitude, tx_amplitude);
      TX_TRAFFIC: return rng.range(-tx_amplitude, tx_amplitude);
      TX_FULL: return rng.range(-32768, 32767);
      default: begin
        int choice;
        choice = rng.range(0, 99);
        if (choice < 70) return rng.range(-tx_amplitude, tx_amplitude);
        if (choice < 85) return rng.range(-32768, 32767);
        case (rng.range(0, 7))
          0: return -32768;
          1: return 32767;
          2: return 8191;
          3: return -8192;
          4: return 8192;
          5: return -8193;
          6: return -1;
          default: return 0;
        endcase
      end
    endcase
  endfunction

  function void cycle_step();
    longint t;
    longint k;
    t = cyc;
    if (!released()) begin
      if (t >= fall_cycle + RESET_SETTLE) check_reset_outputs();
    end else begin
      k = t - release_edge;
      check_outputs_known();
      if (dac_phase !== 2'(k % 4)) report($sformatf("dac_phase %0d, expected %0d at k %0d", dac_phase, k % 4, k));
      if (k >= LANE_LATENCY)
        for (int s = 0; s < 16; s++) sample_log.put_dac(s, k - LANE_LATENCY, lane_seen(s));
      if (k % 2 == 0)
        for (int j = 0; j < 8; j++) sample_log.put_obs(4 * k + j, int'($signed(obs_data[12 * j +: 12])));
      check_lanes(t - LANE_LATENCY);
      monitor_codes(t - LANE_LATENCY);
      output_events(t, k);
    end

    // Drive the sample of the next edge
    for (int s = 0; s < 16; s++) begin
      int x;
      x = released() ? next_sample() : rng.range(-32768, 32767);
      sent[int'((t + 1) % 16)][s] = x;
      tx_data[16 * s +: 16] = 16'(x);
    end
  endfunction

  function void check_outputs_known();
    if ($isunknown({dac_data, dac_phase, obs_select, trim_skew, trim_delay, trim_update}))
      report("an output is unknown after reset");
  endfunction

  function void check_reset_outputs();
    if (dac_data !== '0) report("dac_data not 0 in reset");
    if (dac_phase !== 2'd0) report("dac_phase not 0 in reset");
    if (trim_skew !== '0 || trim_delay !== '0) report("trims not 0 in reset");
    if (trim_update !== 1'b0) report("trim_update not 0 in reset");
    if (obs_select !== 3'd4) report($sformatf("obs_select %0d in reset, expected 4", obs_select));
    last_skew = '0;
    last_delay = '0;
    last_select = 3'd4;
    last_update = 0;
  endfunction

  // Lanes

  function automatic bit lanes_match(const ref int gain [16], const ref int offset [16], zenith_config cfg,
                           longint e, output int bad_lane, output int expected);
    int x;
    longint k;
    k = e - release_edge;
    bad_lane = -1;
    expected = 0;
    for (int s = 0; s < 16; s++) begin
      x = sent[int'(e % 16)][s];
      expected = lane_output(x, gain[s], offset[s], pilot_of(cfg.pilot_enable, cfg.exponent, cfg.codes[s], k));
      if (expected != lane_seen(s)) begin
        bad_lane = s;
        return 0;
      end
    end
    return 1;
  endfunction

  // Print the first few lane errors only, so that later faults stay visible
  function void lane_error(longint e, int s, int expected, int gain, int offset, zenith_config cfg);
    lane_errors++;
    if (lane_errors > MAX_LANE_REPORTS) begin
      errors++;
      return;
    end
    report($sformatf("lane %0d sample at edge %0d (k %0d): x %0d gain %0d offset %0d pilot %0d, expected %0d, seen %0d",
                     s, e, e - release_edge, sent[int'(e % 16)][s], gain, offset,
                     pilot_of(cfg.pilot_enable, cfg.exponent, cfg.codes[s], e - release_edge), expected, lane_seen(s)));
  endfunction

  function void check_lanes(longint e);
    int bad;
    int expected;
    int gain [16];
    int offset [16];
    bit agree [MAX_HYPOTHESES];
    int count;
    bit match_old;
    bit match_new;

    // Samples before the release are never accepted
    if (e <= release_edge) begin
      for (int s = 0; s < 16; s++)
        if (lane_seen(s) != 0) begin
          report($sformatf("lane %0d output %0d for a sample at edge %0d, before the release", s, lane_seen(s), e));
          break;
        end
      return;
    end
    lane_checks++;

    // Samples before the last commit take the previous coefficients
    if (e < lane_from) begin
      for (int h = 0; h < prev_count; h++) begin
        gain = prev_gain[h];
        offset = prev_offset[h];
        if (lanes_match(gain, offset, prev_cfg, e, bad, expected)) return;
      end
      gain = prev_gain[0];
      offset = prev_offset[0];
      void'(lanes_match(gain, offset, prev_cfg, e, bad, expected));
      lane_error(e, bad, expected, gain[bad], offset[bad], prev_cfg);
      return;
    end

    // Loop enable: find the edge at which the pilot setting moved
    if (enable_pending && e >= enable_low) begin
      gain = model.hypotheses[0].gain_coef;
      offset = model.hypotheses[0].offset_coef;
      match_old = lanes_match(gain, offset, lane_cfg, e, bad, expected);
      match_new = lanes_match(gain, offset, enable_cfg, e, bad, expected);
      if (match_new && !match_old) begin
        enable_edge = e - 1;
        note($sformatf("pilot setting moved at edge %0d (k %0d)", enable_edge, enable_edge - release_edge));
        if ((enable_edge - release_edge) % 4 != 0) report("loop enable not at a clk_div4 edge");
        if (enable_high >= 0 && enable_edge > enable_high) report("loop enable after its write completed");
        prev_cfg = lane_cfg;
        lane_cfg = enable_cfg;
        lane_from = e;
        enable_pending = 0;
        return;
      end
      if (match_old && enable_high >= 0 && e > enable_high + 8) begin
        if (enable_cfg.pilot_enable) report("pilot did not start at the loop enable");
        lane_cfg = enable_cfg;
        lane_from = e;
        enable_pending = 0;
        return;
      end
      if (!match_old && !match_new) begin
        void'(lanes_match(gain, offset, lane_cfg, e, bad, expected));
        lane_error(e, bad, expected, gain[bad], offset[bad], lane_cfg);
      end
      return;
    end

    // Current coefficients, one set for each hypothesis
    count = 0;
    foreach (model.hypotheses[h]) begin
      gain = model.hypotheses[h].gain_coef;
      offset = model.hypotheses[h].offset_coef;
      agree[h] = lanes_match(gain, offset, lane_cfg, e, bad, expected);
      if (agree[h]) count++;
    end
    if (count == 0) begin
      gain = model.hypotheses[0].gain_coef;
      offset = model.hypotheses[0].offset_coef;
      void'(lanes_match(gain, offset, lane_cfg, e, bad, expected));
      lane_error(e, bad, expected, gain[bad], offset[bad], lane_cfg);
    end else if (count < model.hypotheses.size()) begin
      void'(model.keep_lanes(agree));
    end
  endfunction

  // Codes on the lanes
  // The chip at index 2^b of a period is bit b of the code, so one period
  // of pilots gives the whole code of every lane.

  function int lane_gain(longint e, int s);
    return (e < lane_from) ? prev_gain[0][s] : model.hypotheses[0].gain_coef[s];
  endfunction

  function int lane_offset(longint e, int s);
    return (e < lane_from) ? prev_offset[0][s] : model.hypotheses[0].offset_coef[s];
  endfunction

  function void monitor_codes(longint e);
    longint k;
    int index;
    int position;
    int base;
    int residual;
    bit complete;
    k = e - release_edge;
    if (k < 0) return;
    index = int'(k % PERIOD_CHIPS);
    if (index == 0)
      for (int s = 0; s < 16; s++) begin
        monitor_code[s] = 0;
        monitor_bits[s] = 0;
      end
    if (index != 0 && (index & (index - 1)) == 0) begin
      position = $clog2(index);
      for (int s = 0; s < 16; s++) begin
        base = int'((longint'(sent[int'(e % 16)][s]) * lane_gain(e, s)) >>> 14) + lane_offset(e, s);
        residual = lane_seen(s) - base;
        if (base > 8000 || base < -8000 || residual == 0) continue;
        if (residual < 0) monitor_code[s] |= 1 << position;
        monitor_bits[s] |= 1 << position;
      end
    end
    if (index == PERIOD_CHIPS - 1) begin
      complete = 1;
      for (int s = 0; s < 16; s++) if (monitor_bits[s] != 'hff) complete = 0;
      if (complete) period_codes[k / PERIOD_CHIPS] = monitor_code;
    end
  endfunction

  // Codes on the lanes while record r was folded, from one period before it
  // to cover the observation path, against the codes the model despreads with
  function void check_record_codes(int r);
    zenith_config cfg;
    code_table_t seen;
    longint first;
    longint key;
    int periods;
    int a;
    int b;
    bit bad;
    if (r >= model.record_start.size() || model.record_start[r] < 0) return;
    cfg = model.record_config(r);
    if (!cfg.pilot_enable) return;
    first = model.record_start[r] / PERIOD_CHIPS - 1;
    periods = 0;
    bad = 0;
    for (longint i = first; i <= first + RECORD_PERIODS && !bad; i++) begin
      if (!period_codes.exists(i)) continue;
      seen = period_codes[i];
      periods++;
      for (int p = 0; p < 4 && !bad; p++)
        for (int c = 0; c < 4 && !bad; c++)
          for (int d = c + 1; d < 4 && !bad; d++) begin
            a = 4 * c + p;
            b = 4 * d + p;
            if (seen[a] == seen[b] && cfg.codes[a] != cfg.codes[b]) begin
              report($sformatf("record %0d was folded with sub-DACs %0d and %0d both on code %0d (period from k %0d)",
                               r, a, b, seen[a], i * PERIOD_CHIPS));
              bad = 1;
            end
          end
      for (int s = 0; s < 16 && !bad; s++)
        if (seen[s] != cfg.codes[s]) begin
          report($sformatf("record %0d: sub-DAC %0d on code %0d in the period from k %0d, the model despreads with %0d",
                           r, s, seen[s], i * PERIOD_CHIPS, cfg.codes[s]));
          bad = 1;
        end
    end
    if (periods > 0) records_checked++;
    if (bad) record_faults++;
    while (period_codes.first(key) && key < first) period_codes.delete(key);
  endfunction

  // Commits, trims and the observation select

  function void output_events(longint t, longint k);
    bit rise;
    rise = trim_update && !last_update;

    // The first clk_div4 cycle after the release sends the reset trims
    if (k >= 4 && k < 8) begin
      if (trim_update !== 1'b1) report($sformatf("trim_update 0 at k %0d, expected the pulse after the release", k));
      if (trim_skew !== '0 || trim_delay !== '0) report("trims not 0 in the pulse after the release");
      if (k == 4) update_rise = t;
    end else if (rise) begin
      commit_seen(t, k);
    end
    if (trim_update && last_update && t - update_rise >= 4) report("trim_update high for more than one clk_div4 cycle");
    if (!trim_update && last_update && t - update_rise != 4)
      report($sformatf("trim_update high for %0d clk_tx cycles", t - update_rise));
    if (!rise && (trim_skew !== last_skew || trim_delay !== last_delay)) report("trims changed without a commit");
    if (obs_select !== last_select) select_changed(t, k);
    last_skew = trim_skew;
    last_delay = trim_delay;
    last_select = obs_select;
    last_update = trim_update;
  endfunction

  function void commit_seen(longint t, longint k);
    zenith_config moved;
    int left;
    int skew [16];
    int delay [4];
    int r;
    update_rise = t;
    r = commits;
    if (k % 4 != 0) report($sformatf("trim_update rose at k %0d, not at a clk_div4 edge", k));
    if (!loop_on) begin
      report("commit while the loop is off");
      return;
    end
    if (apply_write_active) report("bench wrote APPLY across a commit");
    if (model.record_start.size() <= r || model.record_start[r] < 0) begin
      report($sformatf("commit %0d before its record was seen", r));
      return;
    end

    // Keep the coefficients in force for samples up to this edge
    prev_count = model.hypotheses.size();
    foreach (model.hypotheses[h]) begin
      prev_gain[h] = model.hypotheses[h].gain_coef;
      prev_offset[h] = model.hypotheses[h].offset_coef;
    end
    prev_cfg = lane_cfg;

    moved = config_regs.commit();
    left = model.commit(r, k, moved);
    if (left > hypothesis_peak) hypothesis_peak = left;
    for (int s = 0; s < 16; s++) skew[s] = int'($signed(trim_skew[8 * s +: 8]));
    for (int c = 0; c < 4; c++) delay[c] = int'($signed(trim_delay[8 * c +: 8]));
    if (model.keep_trims(skew, delay) == 0) begin
      report($sformatf("commit %0d trims differ from the model", r));
      for (int s = 0; s < 16; s++)
        if (skew[s] != model.hypotheses[0].skew_trim[s])
          $display("  trim_skew[%0d] expected %0d seen %0d", s, model.hypotheses[0].skew_trim[s], skew[s]);
      for (int c = 0; c < 4; c++)
        if (delay[c] != model.hypotheses[0].delay_trim[c])
          $display("  trim_delay[%0d] expected %0d seen %0d", c, model.hypotheses[0].delay_trim[c], delay[c]);
      describe_commit(r);
    end
    check_late_reads(r);
    check_late_status(r);

    // The commit comes a fixed 1,107 clk_div4 cycles after its set ends
    if (k != model.set_start(r + 1) + 4 * 1107)
      report($sformatf("commit %0d came %0d clk_div4 cycles after set %0d ended, expected 1107",
                       r, (k - model.set_start(r + 1)) / 4, r));
    lane_cfg = moved;
    lane_from = t + 1;
    commit_k.push_back(k);
    commit_skew.push_back(skew);
    commit_delay.push_back(delay);
    check_record_codes(r);
    commits++;
    note($sformatf("commit %0d at k %0d, %0d clk_div4 cycles after its set%s, %0d hypotheses, trim_delay %0d %0d %0d %0d",
                   r, k, (k - model.set_start(r + 1)) / 4,
                   (commits > 1) ? $sformatf(" and %0d after the last commit", (k - commit_k[commits - 2]) / 4) : "",
                   left, delay[0], delay[1], delay[2], delay[3]));
  endfunction

  // Compare the STATE and COV reads that fell after a channel's update in
  // set r and before its next one, now that the model has run set r. Reads
  // that met an update are dropped.
  function automatic void check_late_reads(int r);
    late_read_t kept [$];
    late_read_t entry;
    int s;
    int expected;
    longint start_low;
    longint start_high;
    longint end_high;
    longint next_low;
    longint next_high;
    longint next_end;
    foreach (late_reads[i]) begin
      entry = late_reads[i];
      s = (entry.address < ADDR_COV) ? (entry.address - ADDR_STATE) / 4 : (entry.address - ADDR_COV) / 16;
      model.update_interval(r, s / 4, start_low, start_high, end_high);
      model.update_interval(r + 1, s / 4, next_low, next_high, next_end);
      if (entry.request > end_high && entry.done < next_low) begin
        late_checks++;
        state_checks++;
        if (model.keep_register(entry.address, entry.data) == 0) begin
          void'(model.hypotheses[0].register_value(entry.address, expected));
          report($sformatf("read of %03h at k %0d returned %06h, model after set %0d %06h",
                           entry.address, entry.request, entry.data, r, expected));
        end
      end else if (entry.request > end_high) begin
        kept.push_back(entry);
      end else begin
        read_dropped(entry.address, entry.request, entry.done, $sformatf("it met the update of channel %0d in set %0d", s / 4, r));
      end
    end
    late_reads = kept;
  endfunction

  // A read that no check can take. The workload times every read to a
  // quiet window of its channel, so there it is an error.
  function void read_dropped(int address, longint request, longint done, string reason);
    dropped_reads++;
    if (reads_must_compare)
      report($sformatf("read of %03h from k %0d to %0d not compared, because %s", address, request, done, reason));
  endfunction

  // Acquired bits of STATUS reads that fell between a channel's update in
  // set r and its next one
  function automatic void check_late_status(int r);
    late_status_t kept [$];
    late_status_t entry;
    longint start_low;
    longint start_high;
    longint end_high;
    longint next_low;
    longint next_high;
    longint next_end;
    foreach (late_status[i]) begin
      entry = late_status[i];
      for (int c = 0; c < 4; c++) begin
        if (entry.checked[c]) continue;
        model.update_interval(r, c, start_low, start_high, end_high);
        model.update_interval(r + 1, c, next_low, next_high, next_end);
        if (entry.request > end_high && entry.done < next_low) begin
          entry.checked[c] = 1;
          check_acquired_bit(c, entry.data[4 + c], entry.request, r);
        end
      end
      entry.waited++;
      if (entry.checked != 4'hf && entry.waited < 2) kept.push_back(entry);
    end
    late_status = kept;
  endfunction

  function void check_acquired_bit(int c, bit seen, longint request, int r);
    acquired_checks++;
    if (model.keep_acquired(c, seen) == 0)
      report($sformatf("STATUS read at k %0d shows channel %0d %s, the model after set %0d has it %s", request, c,
                       seen ? "acquired" : "searching", r, model.hypotheses[0].acquired[c] ? "acquired" : "searching"));
  endfunction

  // Print what the model measured in the set, to help find a difference
  function void describe_commit(int r);
    zenith_tracker h;
    int s;
    int lag;
    h = model.hypotheses[0];
    $display("  model set %0d: record from k %0d", r, model.record_start[r]);
    for (int c = 0; c < 4; c++) begin
      lag = h.measured_lag[c];
      $display("  channel %0d: lag %0d, timing %0d, offset window %0d, z_delay %0d", c, lag,
               h.measured_timing[c], h.measured_offset[c], h.z_delay[c]);
      for (int p = 0; p < 4; p++) begin
        s = 4 * c + p;
        $display("    sub-DAC %2d: P %0d D %0d valid %0d z_gain %0d z_skew %0d z_offset %0d", s,
                 model.last_results.phase_sum[s][lag], model.last_results.diff_sum[s][lag],
                 h.measured_valid[s], h.z_gain[s], h.z_skew[s], h.z_offset[s]);
      end
    end
  endfunction

  function longint boundary_below(longint k);
    return k - mod_floor(k, PERIOD_CHIPS);
  endfunction

  // Record r + 1 starts at the first boundary after set r starts that is
  // also the second boundary or later after commit r - 1
  function void check_record_start(int r1, longint start);
    int r;
    longint commit_before;
    longint expected;
    longint after_commit;
    r = r1 - 1;
    commit_before = (r >= 1) ? commit_k[r - 1] : -1;
    expected = boundary_below(model.set_start(r)) + PERIOD_CHIPS;
    if (commit_before >= 0) begin
      after_commit = boundary_below(commit_before) + 2 * PERIOD_CHIPS;
      if (after_commit > expected) expected = after_commit;
    end
    if (start != expected) begin
      report($sformatf("record %0d started at k %0d, expected %0d (set %0d start %0d, commit %0d at %0d)",
                       r1, start, expected, r, model.set_start(r), r - 1, commit_before));
      if (r1 == 1)
        $display("  a late record 1 can also mean that record 0 started at k %0d, not %0d",
                 start - PERIOD_CHIPS - RECORD_CHIPS, model.record_start[0]);
    end
  endfunction

  // Window w is collected during set w. Record w + 1, the settling period
  // and the window end 52 periods after the boundary that starts set w, and
  // never after set w + 1 starts.
  function void check_window_fits(int w, longint close);
    longint boundary;
    if (!loop_on || model.record_start.size() == 0 || model.record_start[0] < 0) return;
    boundary = boundary_below(model.set_start(w));
    if (w > 0 && close != boundary + 52 * PERIOD_CHIPS)
      report($sformatf("window %0d closed %0d periods and %0d chips after the boundary before set %0d, expected 52 periods",
                       w, (close - boundary) / PERIOD_CHIPS, (close - boundary) % PERIOD_CHIPS, w));
    if (close > model.set_start(w + 1))
      report($sformatf("window %0d closed at k %0d, after set %0d started at k %0d", w, close, w + 1, model.set_start(w + 1)));
    if (w == 1)
      note($sformatf("set 1 from k %0d: record 2 from %0d periods after its boundary, window 1 closed at %0d periods, set 2 from k %0d",
                     model.set_start(1), (model.record_start[2] - boundary) / PERIOD_CHIPS, (close - boundary) / PERIOD_CHIPS,
                     model.set_start(2)));
  endfunction

  function void select_changed(longint t, longint k);
    longint boundary;
    longint start;
    int r1;
    boundary = boundary_below(k);
    if (k % 4 != 0) report($sformatf("obs_select changed at k %0d, not at a clk_div4 edge", k));
    if (obs_select > 3'd4 || $isunknown(obs_select)) begin
      report($sformatf("obs_select %0d", obs_select));
      return;
    end
    if (last_select == 3'd4) begin
      if (k - boundary != 4) report($sformatf("obs_select left 4 at %0d clk_tx cycles after a period boundary, expected 4", k - boundary));
      if (!loop_on) report("obs_select left 4 while the loop is off");
      if (int'(obs_select) != windows_open % 4)
        report($sformatf("window %0d on channel %0d, expected channel %0d", windows_open, obs_select, windows_open % 4));
      r1 = windows_open + 1;
      start = boundary - RECORD_CHIPS;
      note($sformatf("record %0d seen from k %0d, window %0d on channel %0d", r1, start, windows_open, obs_select));
      if (loop_on && model.record_start.size() >= 1) check_record_start(r1, start);
      model.record_seen(r1, start);
      window_select = k;
      window_channel = int'(obs_select);
      window_lag_base = model.configs[model.configs.size() - 1].lag_base;
      window_delay_trim = int'($signed(trim_delay[8 * window_channel +: 8]));
      windows_open++;
    end else if (obs_select == 3'd4) begin
      start = boundary - RECORD_CHIPS;
      if (k != boundary) report($sformatf("obs_select returned to 4 %0d clk_tx cycles after a period boundary", k - boundary));
      if (start != boundary_below(window_select) + PERIOD_CHIPS)
        report($sformatf("window from k %0d, expected one period after the select change at %0d", start, window_select));
      model.window_seen(window_channel, window_select, start, k, window_lag_base, window_delay_trim);
      check_window_fits(windows_done, k);
      windows_done++;
    end else begin
      report($sformatf("obs_select moved from %0d to %0d", last_select, obs_select));
    end
  endfunction

  // Resets

  function void clear_bench_state();
    zenith_config fresh;
    fresh = new();
    loop_on = 0;
    loop_idle = 0;
    enable_pending = 0;
    enable_edge = -1;
    enable_low = -1;
    enable_high = -1;
    commits = 0;
    commits_before = 0;
    commit_k.delete();
    commit_skew.delete();
    commit_delay.delete();
    period_codes.delete();
    late_reads.delete();
    late_status.delete();
    windows_open = 0;
    windows_done = 0;
    model.reset();
    model.engines = (engines > 0) ? engines : 16;
    config_regs.reset();
    shadow = config_regs.shadow;
    lane_cfg = fresh.copy();
    prev_cfg = fresh.copy();
    prev_count = 1;
    for (int s = 0; s < 16; s++) begin
      prev_gain[0][s] = 16384;
      prev_offset[0][s] = 0;
      code_reg[s] = 0;
    end
    lane_from = 0;
    update_rise = -100;
    control_reg = 0;
    lag_base_reg = 0;
    for (int i = 0; i < 4; i++) begin
      q_reg[i] = Q_RESET;
      r_reg[i] = R_RESET;
    end
  endfunction

  task automatic assert_tx_reset();
    @(negedge clk_tx);
    rst_n = 0;
    fall_cycle = cyc;
    release_edge = -1;
    clear_bench_state();
  endtask

  task automatic release_tx_reset();
    @(negedge clk_tx);
    rst_n = 1;
    release_edge = cyc + 1 + release_delay;
  endtask

  task automatic pulse_tx_reset(int cycles);
    assert_tx_reset();
    repeat (cycles - 1) @(negedge clk_tx);
    release_tx_reset();
  endtask

  task automatic assert_ring_reset();
    @(negedge clk_ring);
    ring_rst_n = 0;
  endtask

  task automatic release_ring_reset();
    @(negedge clk_ring);
    ring_rst_n = 1;
  endtask

  task automatic wait_released();
    while (!released()) @(negedge clk_tx);
    @(negedge clk_tx);
  endtask

  task automatic power_up();
    rst_n = 0;
    ring_rst_n = 0;
    fall_cycle = 0;
    repeat (RING_RESET_MIN + 2) @(negedge clk_ring);
    ring_rst_n = 1;
    release_tx_reset();
    wait_released();
    note($sformatf("released at edge %0d", release_edge));
  endtask

  task automatic wait_cycles(longint n);
    repeat (n) @(negedge clk_tx);
  endtask

  task automatic wait_until_k(longint k);
    while (k_now() < k) @(negedge clk_tx);
  endtask

  // Register access

  // Ring cycles of the last write, for the model's noise registers
  longint write_request = 0;
  longint write_done = 0;

  // Update what the bench knows after a write was made
  function void written(int address, int data);
    if (address == ADDR_CONTROL) begin
      control_reg = data & 'h1f;
      config_regs.write_control(data);
    end else if (address == ADDR_LAG_BASE) begin
      lag_base_reg = data & 'h3ff;
      config_regs.write_lag_base(data);
    end else if (address == ADDR_APPLY) begin
      config_regs.write_apply(data);
    end else if (address >= ADDR_CODE && address < ADDR_CODE + 16) begin
      code_reg[address - ADDR_CODE] = data & 'hff;
      config_regs.write_code(address - ADDR_CODE, data);
    end else if (address >= ADDR_Q && address < ADDR_R + 4) begin
      if (address < ADDR_R) q_reg[address - ADDR_Q] = data & 'hffffff;
      else r_reg[address - ADDR_R] = data & 'hffffff;
      model.noise_written(write_request - release_edge, write_done + 8 - release_edge, address - ADDR_Q,
                          int'(sign_extend(data, 24)));
    end
  endfunction

  function int width_mask(int address);
    if (address == ADDR_CONTROL) return 'h1f;
    if (address == ADDR_LAG_BASE) return 'h3ff;
    if (address >= ADDR_CODE && address < ADDR_CODE + 16) return 'hff;
    return 'hffffff;
  endfunction

  function bit address_exists(int address);
    if (address <= ADDR_APPLY) return 1;
    if (address >= ADDR_CODE && address < ADDR_CODE + 16) return 1;
    if (address >= ADDR_Q && address < ADDR_R + 4) return 1;
    if (address >= ADDR_STATE && address < ADDR_TRIM_DELAY + 4) return 1;
    return 0;
  endfunction

  task automatic serve_write(int address, int data, output int status);
    int read_data;
    longint request;
    longint done;
    for (int attempt = 0; attempt < 12; attempt++) begin
      apply_write_active = (address == ADDR_APPLY);
      ring.access(WRITE, address, data, status, read_data, request, done);
      apply_write_active = 0;
      write_request = request;
      write_done = done;
      if (status & (STATUS_DONE | STATUS_ADDRESS)) begin
        if (address_exists(address)) begin
          written(address, data);
          pending.delete(address);
        end
        if (status != (address_exists(address) ? STATUS_DONE : (STATUS_DONE | STATUS_ADDRESS)))
          report($sformatf("write to %03h: status %02h", address, status));
        return;
      end
      if (status & STATUS_RESET) begin
        if (released() && cyc - release_edge > 400) report($sformatf("write to %03h: reset status after release", address));
        if (address_exists(address)) pending[address] = data;
        return;
      end
      repeat (4) @(posedge clk_ring);
    end
    report($sformatf("write to %03h never done (status %0h)", address, status));
  endtask

  // Register accesses of the tests run in one process. Every call site of
  // a task is built into the test process, so this keeps the access and its
  // checks in one copy and the testbench quick to build.
  int served_command = 0;
  int served_address = 0;
  int served_data = 0;
  int served_status = 0;
  int served_read = 0;
  int served_asked = 0;
  int served_answered = 0;

  task automatic serve(int command, int address, int data, output int status, output int read_data);
    wait (served_asked == served_answered);
    served_command = command;
    served_address = address;
    served_data = data;
    served_asked++;
    wait (served_answered == served_asked);
    status = served_status;
    read_data = served_read;
  endtask

  initial forever begin
    wait (served_asked != served_answered);
    if (served_command == READ) serve_read(served_address, served_read, served_status);
    else serve_write(served_address, served_data, served_status);
    served_answered++;
  end

  task automatic ring_write(int address, int data, output int status);
    int read_data;
    serve(WRITE, address, data, status, read_data);
  endtask

  task automatic read_reg(int address, output int data, output int status);
    serve(READ, address, 0, status, data);
  endtask

  task automatic write_reg(int address, int data);
    int status;
    ring_write(address, data, status);
  endtask

  // Read and check; returns the data
  // A busy frame is sent again until it is served, up to busy_bound
  // repeats, and a lost frame up to 11 times.
  task automatic serve_read(int address, output int data, output int status);
    longint request;
    longint done;
    int repeats;
    int lost;
    repeats = 0;
    lost = 0;
    busy_bound = busy_repeat_bound();
    while (repeats <= busy_bound && lost < 12) begin
      ring.access(READ, address, 'h5a5a5a, status, data, request, done);
      if (status & (STATUS_DONE | STATUS_RESET | STATUS_ADDRESS)) begin
        if (repeats > busy_peak) busy_peak = repeats;
        check_read(address, status, data, request, done);
        return;
      end
      if (status & STATUS_BUSY) begin
        repeats++;
        busy_repeats++;
      end else begin
        lost++;
      end
      repeat (4) @(posedge clk_ring);
    end
    if (repeats > busy_bound)
      report($sformatf("read of %03h still busy after %0d repeats, the most that the longest tracker activity allows",
                       address, busy_bound));
    else report($sformatf("read of %03h never done (status %0h)", address, status));
  endtask

  // Repeats that a busy read may need. A STATE or COV read is busy only
  // while the tracker updates or initializes, and it updates at most four
  // channels back to back (4 x 768 clk_div4 cycles). A repeat follows the
  // busy frame by 20 clk_ring cycles or more: 16 until its status is back
  // and 4 more before it is sent again.
  function int busy_repeat_bound();
    return int'($ceil(4.0 * 768.0 * 4.0 * period_ns / (20.0 * ring_period_ns)));
  endfunction

  task automatic read_check(int address);
    int data;
    int status;
    read_reg(address, data, status);
  endtask

  function bit commit_between(longint low, longint high);
    foreach (commit_k[i])
      if (commit_k[i] + release_edge >= low - 8 && commit_k[i] + release_edge <= high + 8) return 1;
    return 0;
  endfunction

  function void check_read(int address, int status, int data, longint request, longint done);
    int expected;
    int s;
    bit known;
    bit across;
    read_checks++;
    if (status & STATUS_RESET) begin
      if (released() && request - release_edge > 400)
        report($sformatf("read of %03h: reset status %0d cycles after the release", address, request - release_edge));
      return;
    end
    if (!address_exists(address)) begin
      if (status != (STATUS_DONE | STATUS_ADDRESS)) report($sformatf("read of %03h: status %02h, expected 09", address, status));
      if (data != 0) report($sformatf("read of %03h returned %06h, expected 0", address, data));
      return;
    end
    if (status != STATUS_DONE) report($sformatf("read of %03h: status %02h", address, status));

    // A write that met a reset may have been made after it
    if (pending.exists(address)) begin
      if ((data & width_mask(address)) == (pending[address] & width_mask(address))) written(address, pending[address]);
      pending.delete(address);
    end
    known = 1;
    expected = 0;
    if (address == ADDR_CONTROL) expected = control_reg;
    else if (address == ADDR_LAG_BASE) expected = lag_base_reg;
    else if (address == ADDR_ENGINES) expected = engines;
    else if (address == ADDR_APPLY) expected = 0;
    else if (address >= ADDR_CODE && address < ADDR_CODE + 16) expected = code_reg[address - ADDR_CODE];
    else if (address >= ADDR_Q && address < ADDR_Q + 4) expected = q_reg[address - ADDR_Q];
    else if (address >= ADDR_R && address < ADDR_R + 4) expected = r_reg[address - ADDR_R];
    else if (address == ADDR_STATUS) begin
      known = 0;
      check_status(data, request, done);
    end else if (address >= ADDR_STATE && address < ADDR_COEF) begin
      known = 0;
      s = (address < ADDR_COV) ? (address - ADDR_STATE) / 4 : (address - ADDR_COV) / 16;
      across = !loop_idle && quiet_across_commit(s / 4, request - release_edge, done - release_edge);
      if (across) across_state++;
      if (!loop_idle && !across && !model.tracker_memory_stable(s, request - release_edge, done - release_edge) &&
          !(loop_on && model.record_start.size() > 0))
        read_dropped(address, request - release_edge, done - release_edge, "the loop is stopping");
      if (loop_idle || across || model.tracker_memory_stable(s, request - release_edge, done - release_edge)) begin
        state_checks++;
        if (model.keep_register(address, data) == 0) begin
          void'(model.hypotheses[0].register_value(address, expected));
          if (across)
            report($sformatf("read of %03h across commit %0d returned %06h, the word of its last update is %06h",
                             address, commits - 1, data, expected));
          else report($sformatf("read of %03h returned %06h, model %06h", address, data, expected));
        end
      end else if (loop_on && model.record_start.size() > 0) begin
        late_reads.push_back('{address, data, request - release_edge, done - release_edge});
      end
    end else begin
      known = 0;
      if (!commit_between(request, done) && model.keep_register(address, data) == 0) begin
        void'(model.hypotheses[0].register_value(address, expected));
        report($sformatf("read of %03h returned %06h, model %06h", address, data, expected));
      end
      if (commit_between(request, done)) check_old_or_new(address, data, request);
    end
    if (known && data != expected) report($sformatf("read of %03h returned %06h, expected %06h", address, data, expected));
  endfunction

  // The commit writes no STATE or COV word, so a read across it returns
  // the words of the channel's last update, if no update meets the read
  function bit quiet_across_commit(int c, longint low, longint high);
    longint edge_k;
    longint start_low;
    longint start_high;
    longint end_high;
    int r;
    r = model.sets_done;
    if (r == 0 || commit_k.size() == 0) return 0;
    edge_k = commit_k[commit_k.size() - 1];
    if (low > edge_k || high <= edge_k) return 0;
    model.update_interval(r - 1, c, start_low, start_high, end_high);
    if (low <= end_high) return 0;
    model.update_interval(r, c, start_low, start_high, end_high);
    return high < start_low;
  endfunction

  // A coefficient or trim read across a commit returns the whole old or
  // the whole new value of its register
  function void check_old_or_new(int address, int data, longint request);
    int n;
    int index;
    int old_value;
    int new_value;
    bit old_seen;
    n = commit_skew.size();
    if (n == 0) return;
    void'(model.hypotheses[0].register_value(address, new_value));
    old_seen = 0;
    old_value = 0;
    if (address >= ADDR_TRIM_DELAY) begin
      index = address - ADDR_TRIM_DELAY;
      old_value = ((n >= 2) ? commit_delay[n - 2][index] : model.hypotheses[0].base_delay[index]) & 'hff;
      old_seen = (data == old_value);
    end else if (address >= ADDR_TRIM_SKEW) begin
      index = address - ADDR_TRIM_SKEW;
      old_value = ((n >= 2) ? commit_skew[n - 2][index] : model.hypotheses[0].base_skew[index]) & 'hff;
      old_seen = (data == old_value);
    end else begin
      index = (address >= ADDR_OFFSET) ? address - ADDR_OFFSET : address - ADDR_COEF;
      for (int h = prev_count - 1; h >= 0; h--) begin
        old_value = (address >= ADDR_OFFSET) ? prev_offset[h][index] & 'h1ff : prev_gain[h][index];
        if (data == old_value) old_seen = 1;
      end
    end
    if (model.keep_register(address, data) > 0) begin
      if (old_seen) across_same++;
      else across_new++;
    end else if (old_seen) begin
      across_old++;
    end else begin
      report($sformatf("read of %03h across commit %0d at k %0d returned %06h, neither the old %06h nor the new %06h",
                       address, n - 1, request - release_edge, data, old_value, new_value));
    end
  endfunction

  function void check_status(int data, longint request, longint done);
    longint init_end;
    int count;
    bit [3:0] checked;
    init_end = release_edge + 4 + 4 * INIT_CYCLES;
    if (done < init_end - 64 && data[0]) report("STATUS shows initialization done too early");
    if (request > init_end + 256 && !data[0]) report("STATUS shows initialization not done");
    if (!loop_on && data[1] && commits == 0 && windows_open == 0) report("STATUS shows the loop running before the enable");
    if (loop_on && record0_start >= 0 && request - release_edge > record0_start + 64 && !data[1])
      report("STATUS shows the loop not running");
    count = (data >> 8) & 'hffff;
    if (commit_between(request, done)) return;
    if (count != ((commits_before + commits) & 'hffff))
      report($sformatf("STATUS commit count %0d, expected %0d", count, commits_before + commits));

    // Waiting set and code rule
    if (data[2] != config_regs.waiting_valid)
      report($sformatf("STATUS bit 2 (set waiting) %0d, expected %0d", data[2], config_regs.waiting_valid));
    if (!enable_pending && data[3] != !codes_ok(lane_cfg.codes))
      report($sformatf("STATUS bit 3 (code rule broken) %0d, expected %0d", data[3], !codes_ok(lane_cfg.codes)));

    // Acquired channels, now or once the model has run the update around the read
    checked = 4'b0;
    for (int c = 0; c < 4; c++)
      if (loop_idle || model.tracker_memory_stable(4 * c, request - release_edge, done - release_edge)) begin
        check_acquired_bit(c, data[4 + c], request - release_edge, model.sets_done - 1);
        checked[c] = 1;
      end
    if (checked != 4'hf && loop_on && model.record_start.size() > 0)
      late_status.push_back('{data, request - release_edge, done - release_edge, 0, checked});
  endfunction

  // Loop set-up

  function int control_value(bit enable, bit pilot, int exponent);
    return int'(enable) | (int'(pilot) << 1) | ((exponent & 7) << 2);
  endfunction

  task automatic read_engines();
    int data;
    int status;
    longint request;
    longint done;
    ring.access(READ, ADDR_ENGINES, 0, status, data, request, done);
    if (!(status & STATUS_DONE)) begin
      report($sformatf("ENGINES read status %0h", status));
      data = 16;
    end
    if (data < 4 || data > 20) report($sformatf("ENGINES reads %0d", data));
    engines = data;
    model.engines = (data >= 4 && data <= 20) ? data : 20;
    note($sformatf("ENGINES %0d", engines));
  endtask

  task automatic configure_loop(int exponent, int codes [16], int lag_base, bit pilot);
    for (int s = 0; s < 16; s++)
      if (codes[s] != code_reg[s]) write_reg(ADDR_CODE + s, codes[s]);
    write_reg(ADDR_LAG_BASE, lag_base);
    write_reg(ADDR_CONTROL, control_value(control_reg[0], pilot, exponent));
  endtask

  task automatic set_noise(int q [4], int r [4]);
    for (int i = 0; i < 4; i++) begin
      if (q[i] != q_reg[i]) write_reg(ADDR_Q + i, q[i]);
      if (r[i] != r_reg[i]) write_reg(ADDR_R + i, r[i]);
    end
  endtask

  // Write the loop enable so that its clk_div4 edge falls inside one
  // pilot period, well clear of both boundaries, which fixes record 0.
  task automatic enable_loop();
    int status;
    int data;
    longint request;
    longint done;
    bit saved;
    saved = background;
    background = 0;
    ring.wait_idle();
    for (int attempt = 0; attempt < 4; attempt++) begin
      while (mod_floor(k_now(), PERIOD_CHIPS) != PERIOD_CHIPS - 30) @(negedge clk_tx);
      enable_cfg = shadow.copy();
      enable_low = cyc;
      enable_high = -1;
      enable_pending = 1;
      ring.access(WRITE, ADDR_CONTROL, control_value(1, shadow.pilot_enable, shadow.exponent), status, data, request, done);
      if (status & STATUS_DONE) begin
        enable_high = done + 8;
        control_reg = control_value(1, shadow.pilot_enable, shadow.exponent);
        config_regs.loop_enable();
        break;
      end
      enable_pending = 0;
      note($sformatf("loop enable write status %0h, again", status));
    end
    background = saved;
    if (enable_high < 0) begin
      report("loop enable write never done");
      return;
    end
    if (boundary_below(request - release_edge) != boundary_below(enable_high - release_edge))
      report($sformatf("loop enable window k %0d to %0d spans a period boundary", request - release_edge, enable_high - release_edge));
    record0_start = boundary_below(enable_high - release_edge) + 2 * PERIOD_CHIPS;
    loop_on = 1;
    model.loop_enabled(enable_high - release_edge, enable_cfg);
    model.record_seen(0, record0_start);
    note($sformatf("loop enabled between k %0d and %0d, record 0 from k %0d", request - release_edge, enable_high - release_edge, record0_start));
  endtask

  function longint set_period();
    return model.set_chips();
  endfunction

  // Wait for commit n (0 is the first) with a bound from the loop timing
  task automatic wait_commit(int n);
    longint limit;
    limit = cyc + 2 * set_period() + 12000;
    if (commits == 0 && record0_start >= 0)
      limit = release_edge + record0_start + RECORD_CHIPS + set_period() + 4 * (48 + 1024) + 512;
    while (commits <= n && cyc < limit && !finished) @(negedge clk_tx);
    if (commits <= n) report($sformatf("commit %0d did not arrive by cycle %0d", n, limit));
  endtask

  // Expected edge of the next commit
  function longint next_commit_k();
    if (commits > 0) return commit_k[commits - 1] + set_period();
    if (record0_start >= 0) return record0_start + RECORD_CHIPS + 4 + set_period() + 4 * 1107;
    return -1;
  endfunction

  // Write APPLY well clear of a commit, so that the bench knows which commit takes the set
  task automatic apply_config();
    longint next;
    bit saved;
    saved = background;
    background = 0;
    ring.wait_idle();
    next = next_commit_k();
    if (loop_on && next >= 0 && k_now() > next - 1500) begin
      wait_commit(commits);
      wait_cycles(64);
    end
    write_reg(ADDR_APPLY, 1);
    if (!config_regs.waiting_valid) report("APPLY write not done");
    background = saved;
  endtask

  // Committed gain coefficients against what the plant needs
  task automatic check_gains(string name, real tolerance, output real worst);
    int data;
    int status;
    int worst_lane;
    real wanted;
    real error;
    worst = 0.0;
    worst_lane = 0;
    for (int s = 0; s < 16; s++) begin
      read_reg(ADDR_COEF + s, data, status);
      if (status != STATUS_DONE) continue;
      wanted = 16384.0 / plant.gain[s];
      error = (real'(data) - wanted) / wanted;
      if (error < 0.0) error = -error;
      if (error > worst) begin
        worst = error;
        worst_lane = s;
      end
      if (error > tolerance)
        report($sformatf("%s: COEF[%0d] %0d, the plant gain %0.4f needs %0.0f (%0.1f%% off)",
                         name, s, data, plant.gain[s], wanted, 100.0 * error));
    end
    note($sformatf("%s: commit %0d gain coefficients within %0.2f%% (worst lane %0d)", name, commits - 1,
                   100.0 * worst, worst_lane));
  endtask

  // Largest trim step between the last two commits
  function int trim_step();
    int step;
    int n;
    step = 0;
    n = commit_skew.size();
    if (n < 2) return 0;
    for (int s = 0; s < 16; s++)
      if ((commit_skew[n - 1][s] - commit_skew[n - 2][s]) > step) step = commit_skew[n - 1][s] - commit_skew[n - 2][s];
      else if ((commit_skew[n - 2][s] - commit_skew[n - 1][s]) > step) step = commit_skew[n - 2][s] - commit_skew[n - 1][s];
    for (int c = 0; c < 4; c++)
      if ((commit_delay[n - 1][c] - commit_delay[n - 2][c]) > step) step = commit_delay[n - 1][c] - commit_delay[n - 2][c];
      else if ((commit_delay[n - 2][c] - commit_delay[n - 1][c]) > step) step = commit_delay[n - 2][c] - commit_delay[n - 1][c];
    return step;
  endfunction

  // Gains and trims over the commits that follow a configuration change
  task automatic check_after_change(string name, int count, int max_step);
    real worst;
    int step;
    for (int n = 0; n < count; n++) begin
      wait_commit(commits);
      check_gains(name, 0.02, worst);
      step = trim_step();
      note($sformatf("%s: commit %0d trims moved by at most %0d LSB", name, commits - 1, step));
      if (step > max_step) report($sformatf("%s: trims jumped by %0d LSB at commit %0d", name, step, commits - 1));
    end
  endtask

  // Reads that the model can check after a commit
  task automatic readback(int count);
    int address;
    for (int i = 0; i < count; i++) begin
      case (rng.range(0, 7))
        0: address = ADDR_COEF + rng.range(0, 15);
        1: address = ADDR_OFFSET + rng.range(0, 15);
        2: address = ADDR_TRIM_SKEW + rng.range(0, 15);
        3: address = ADDR_TRIM_DELAY + rng.range(0, 3);
        4: address = ADDR_STATE + 4 * rng.range(8, 15) + rng.range(0, 3);
        5: address = ADDR_COV + 16 * rng.range(8, 15) + rng.range(0, 15);
        6: address = ADDR_STATUS;
        default: address = ADDR_STATE + 4 * rng.range(12, 15) + rng.range(0, 3);
      endcase
      read_check(address);
    end
  endtask

  // Small analog errors
  task automatic plant_errors(real gain_span, real offset_span, real skew_span, real delay_span);
    for (int s = 0; s < 16; s++) begin
      plant.gain[s] = 1.0 + rng.uniform(-gain_span, gain_span);
      plant.offset[s] = rng.uniform(-offset_span, offset_span);
      plant.skew[s] = rng.uniform(-skew_span, skew_span);
    end
    for (int c = 0; c < 4; c++) plant.delay[c] = rng.uniform(-delay_span, delay_span);
  endtask

  task automatic plant_clean();
    plant_errors(0.0, 0.0, 0.0, 0.0);
  endtask

  // Start the loop with the plant's lag
  task automatic start_loop(int exponent);
    int codes [16];
    codes = DEFAULT_CODES;
    configure_loop(exponent, codes, plant.latency - 16, 1);
    enable_loop();
  endtask

  // Tests

  // The workload reads every STATE word in four sweeps, each split over
  // three commit intervals. The first part also probes the update ends,
  // and the last part reads STATUS until the acquired bit of every channel
  // is compared, then makes the readback. Every read is timed to a quiet
  // window of its channel and must be compared. A part must leave a tenth
  // of the commit interval before the next commit, and every commit is met
  // by one read across it. The run must compare at least 160 STATE or COV
  // words and 16 acquired bits with the model, and busy repeats are
  // bounded as serve_read says.
  localparam int SWEEPS = 4;
  localparam int SWEEP_PARTS = 3;
  localparam int PART_WORDS [SWEEP_PARTS] = '{24, 20, 20};
  localparam int MARGIN_PERCENT = 10;
  localparam int STATE_FLOOR = 160;
  localparam int ACQUIRED_FLOOR = 16;

  int words_left [4];
  int sweep_margin = -1;

  task automatic test_workload();
    int last;
    tx_mode = TX_TRAFFIC;
    tx_amplitude = 600;
    plant_errors(0.02, 2.0, 0.02, 0.04);
    plant.latency = 80;
    power_up();
    background = 1;
    read_engines();
    $display("FIGURE engines %0d", engines);

    // The run ends at the commit after the last part, and the limit leaves
    // about one set to spare
    last = SWEEPS * SWEEP_PARTS;
    cycle_limit = cyc + 60000 + (last - 1) * set_period();
    reads_must_compare = 1;
    start_loop(7);
    for (int sweep = 0; sweep < SWEEPS; sweep++)
      for (int part = 0; part < SWEEP_PARTS; part++) begin
        read_across_commit(SWEEP_PARTS * sweep + part);
        wait_commit(SWEEP_PARTS * sweep + part);
        sweep_part(sweep, part);
      end
    read_across_commit(last);
    wait_commit(last);

    // Reads still waiting for a commit were never compared
    foreach (late_reads[i])
      read_dropped(late_reads[i].address, late_reads[i].request, late_reads[i].done, "no commit came after it");
    late_reads.delete();

    if (commits >= 3)
      $display("FIGURE estimate_cycles %0d", (commit_k[2] - commit_k[1]) / 4);
    note($sformatf("workload: commits one set (%0d clk_div4 cycles) apart, each 1107 cycles after its set ended; %0d STATE words equal to the model",
                   set_period() / 4, state_checks));
    $display("bench: workload: %0d STATE or COV words and %0d acquired bits compared, %0d reads not compared, %0d busy repeats, smallest sweep margin %0d of %0d clk_div4 cycles (%0.1f%%)",
             state_checks, acquired_checks, dropped_reads, busy_repeats, sweep_margin, set_period() / 4,
             100.0 * sweep_margin / (set_period() / 4));
    $display("FIGURE state_words %0d", state_checks);
    $display("FIGURE acquired_bits %0d", acquired_checks);
    $display("FIGURE dropped_reads %0d", dropped_reads);
    $display("FIGURE busy_repeats %0d", busy_repeats);
    $display("FIGURE sweep_margin_cycles %0d", sweep_margin);
    if (state_checks < STATE_FLOOR) report($sformatf("workload: only %0d STATE words compared with the model", state_checks));
    if (acquired_checks < ACQUIRED_FLOOR)
      report($sformatf("workload: only %0d acquired bits compared with the model, the floor is %0d", acquired_checks, ACQUIRED_FLOOR));
  endtask

  // One part of a sweep, after a commit
  //
  // At 20 engines a set is 3,328 clk_div4 cycles, and each channel's words
  // hold still for 2,347 to 2,558 of them. A read takes 16 to 27 clk_ring
  // cycles, which is 59 to 98 clk_div4 cycles at 677.966 ps and 64 to 106
  // at 625 ps. A word is read only if a read of READ_RING_CYCLES (111 or
  // 120 clk_div4 cycles) still ends before its channel's next update and
  // the next commit, from the channel whose quiet time ends first, so the
  // order follows the update schedule and not the clk_tx period. A STATUS
  // read counts for the channels that are quiet for the whole read. The
  // probes read the last covariance term and delay state of channels 0 to
  // 2 right after the latest end that their update may have, so that an
  // update longer than 768 cycles shows as an old or partial value.
  task automatic sweep_part(int sweep, int part);
    longint probe_due [3];
    longint start_low;
    longint start_high;
    longint end_high;
    longint bound;
    longint close;
    longint earliest;
    longint status_close;
    longint next;
    longint k;
    int readback_address [4];
    int readback_channel [4];
    bit [3:0] readback_left;
    bit [3:0] status_left;
    bit [3:0] quiet;
    int probe;
    int words;
    int choice;
    int waited;
    int reads;
    int commit_index;
    int interval;
    int margin;

    // Latest update ends of the set in progress
    commit_index = commits - 1;
    next = next_commit_k();
    for (int c = 0; c < 3; c++) begin
      model.update_interval(model.sets_done, c, start_low, start_high, end_high);
      probe_due[c] = end_high + 8;
    end
    bound = longint'($ceil(READ_RING_CYCLES * ring_period_ns / period_ns));
    if (part == 0) words_left = '{16, 16, 16, 16};
    probe = (part == 0) ? 0 : 3;
    words = PART_WORDS[part];
    status_left = (part == SWEEP_PARTS - 1) ? 4'hf : 4'h0;
    readback_left = 4'h0;
    if (part == SWEEP_PARTS - 1) begin
      readback_left = 4'hf;
      for (int i = 0; i < 4; i++) begin
        readback_address[i] = readback_pick();
        readback_channel[i] = word_channel(readback_address[i]);
      end
    end
    waited = 0;
    reads = 0;

    while (probe < 3 || words > 0 || readback_left != 0 || status_left != 0) begin
      k = k_now();

      // Probe an update end when it is due
      if (probe < 3 && (k + bound >= probe_due[probe] || (words == 0 && readback_left == 0 && status_left == 0))) begin
        probe_update_end(probe, probe_due[probe]);
        probe++;
        reads += 2;
        continue;
      end

      // Find the channels that stay quiet for a whole read
      quiet = 4'h0;
      for (int c = 0; c < 4; c++)
        if (quiet_until(c, k) - k > bound) quiet[c] = 1;

      // Pick the read whose quiet time ends first: a word (0 to 3), STATUS
      // (4) or a readback (5 to 8)
      choice = -1;
      earliest = 0;
      for (int c = 0; c < 4; c++) begin
        if (words == 0 || words_left[c] == 0 || !quiet[c]) continue;
        close = quiet_until(c, k);
        if (choice < 0 || close < earliest) begin
          choice = c;
          earliest = close;
        end
      end
      if ((status_left & quiet) != 0) begin
        status_close = next;
        for (int c = 0; c < 4; c++)
          if (status_left[c] && quiet[c] && quiet_until(c, k) < status_close) status_close = quiet_until(c, k);
        if (choice < 0 || status_close < earliest) begin
          choice = 4;
          earliest = status_close;
        end
      end
      for (int i = 0; i < 4; i++) begin
        if (!readback_left[i]) continue;
        if (readback_channel[i] >= 0 && !quiet[readback_channel[i]]) continue;
        close = (readback_channel[i] >= 0) ? quiet_until(readback_channel[i], k) : next;
        if (close - k <= bound) continue;
        if (choice < 0 || close < earliest) begin
          choice = 5 + i;
          earliest = close;
        end
      end
      if (choice < 0) begin
        wait_cycles(4);
        waited += 4;
        continue;
      end

      // Read it
      reads++;
      if (choice < 4) begin
        read_check(ADDR_STATE + 16 * choice + 16 - words_left[choice]);
        words_left[choice]--;
        words--;
      end else if (choice == 4) begin
        read_check(ADDR_STATUS);
        status_left &= ~quiet;
      end else begin
        read_check(readback_address[choice - 5]);
        readback_left[choice - 5] = 0;
      end
    end

    // Margin to the next commit
    interval = set_period() / 4;
    margin = int'((next - k_now()) / 4);
    if (sweep_margin < 0 || margin < sweep_margin) sweep_margin = margin;
    note($sformatf("workload: sweep %0d part %0d after commit %0d made %0d reads, %0d clk_div4 cycles of them waiting for a quiet channel, and ended %0d cycles (%0.1f%%) before the next commit",
                   sweep, part, commit_index, reads, waited / 4, margin, 100.0 * margin / interval));
    if (commits - 1 != commit_index)
      report($sformatf("workload: sweep %0d part %0d overran commit %0d", sweep, part, commits - 1));
    else if (100 * margin < MARGIN_PERCENT * interval)
      report($sformatf("workload: sweep %0d part %0d ended %0d clk_div4 cycles before commit %0d, less than %0d%% of the %0d-cycle interval",
                       sweep, part, margin, commit_index + 1, MARGIN_PERCENT, interval));
  endtask

  // Address of a readback, as readback() draws it
  function int readback_pick();
    case (rng.range(0, 7))
      0: return ADDR_COEF + rng.range(0, 15);
      1: return ADDR_OFFSET + rng.range(0, 15);
      2: return ADDR_TRIM_SKEW + rng.range(0, 15);
      3: return ADDR_TRIM_DELAY + rng.range(0, 3);
      4: return ADDR_STATE + 4 * rng.range(8, 15) + rng.range(0, 3);
      5: return ADDR_COV + 16 * rng.range(8, 15) + rng.range(0, 15);
      6: return ADDR_STATUS;
      default: return ADDR_STATE + 4 * rng.range(12, 15) + rng.range(0, 3);
    endcase
  endfunction

  // Channel of a STATE or COV word, -1 for other registers
  function int word_channel(int address);
    if (address >= ADDR_STATE && address < ADDR_COV) return (address - ADDR_STATE) / 16;
    if (address >= ADDR_COV && address < ADDR_COEF) return (address - ADDR_COV) / 64;
    return -1;
  endfunction

  // Meet commit n with one read across it: a STATE or COV word of channel
  // 1 or 2 for an even n, else a coefficient or trim. Foreign frames stop
  // for the read, so that the node takes it within a few clk_ring cycles
  // of the commit edge.
  task automatic read_across_commit(int n);
    longint edge_k;
    longint lead;
    int address;
    bit saved;
    edge_k = next_commit_k();
    lead = longint'($ceil(5.5 * ring_period_ns / period_ns));
    if (n % 2 == 0) begin
      if (rng.chance(50)) address = ADDR_STATE + 4 * rng.range(4, 11) + rng.range(0, 3);
      else address = ADDR_COV + 16 * rng.range(4, 11) + rng.range(0, 9);
    end else begin
      case (rng.range(0, 3))
        0: address = ADDR_COEF + rng.range(0, 15);
        1: address = ADDR_OFFSET + rng.range(0, 15);
        2: address = ADDR_TRIM_SKEW + rng.range(0, 15);
        default: address = ADDR_TRIM_DELAY + rng.range(0, 3);
      endcase
    end
    wait_until_k(edge_k - lead - longint'($ceil(40 * ring_period_ns / period_ns)));
    saved = background;
    background = 0;
    ring.wait_idle();
    wait_until_k(edge_k - lead);
    read_check(address);
    background = saved;
  endtask

  // Edge at which the STATE and COV words of channel c stop holding still
  // after k, which is k itself while an update may run. The next commit also
  // ends the quiet time, so that no part of a sweep runs into it.
  function longint quiet_until(int c, longint k);
    longint start_low;
    longint start_high;
    longint end_high;
    longint next;
    next = next_commit_k();
    for (int n = model.sets_done - 1; n <= model.sets_done + 2; n++) begin
      if (n < 0) continue;
      model.update_interval(n, c, start_low, start_high, end_high);
      if (k <= end_high) begin
        if (k >= start_low) return k;
        if (next > k && next < start_low) return next;
        return start_low;
      end
    end
    return k;
  endfunction

  task automatic probe_update_end(int c, longint due);
    wait_until_k(due);
    read_check(ADDR_COV + 16 * (4 * c + 3) + zenith_tracker::cov_index(DELAY, DELAY));
    read_check(ADDR_STATE + 4 * (4 * c + 3) + DELAY);
  endtask

  function void check_commit_period();
    for (int i = 1; i < commits; i++)
      if (commit_k[i] - commit_k[i - 1] != set_period())
        report($sformatf("commits %0d and %0d are %0d clk_div4 cycles apart, expected %0d",
                         i - 1, i, (commit_k[i] - commit_k[i - 1]) / 4, set_period() / 4));
  endfunction

  // Lanes under random samples, pilots and commits
  task automatic test_lanes();
    int codes [16];
    tx_mode = TX_MIXED;
    tx_amplitude = 6000;
    plant_errors(0.2, 12.0, 0.03, 0.03);
    plant.latency = 64;
    power_up();
    background = 1;
    read_engines();
    wait_cycles(1500);
    for (int s = 0; s < 16; s++) codes[s] = rng.range(2, 255);
    configure_loop(rng.range(3, 7), codes, plant.latency - 16, 1);
    enable_loop();
    wait_until_k(record0_start + RECORD_CHIPS + 600);
    for (int s = 0; s < 16; s++) codes[s] = rng.range(0, 255);
    configure_loop(rng.range(0, 7), codes, plant.latency - 16, rng.chance(80));
    apply_config();
    wait_commit(0);
    wait_cycles(400);
    for (int s = 0; s < 16; s++) codes[s] = rng.range(0, 255);
    configure_loop(rng.range(0, 7), codes, plant.latency - 16, 1);
    apply_config();
    tx_mode = TX_FULL;
    wait_commit(1);
    wait_cycles(600);
  endtask

  // An access for this node, a frame for another node one idle cycle behind
  // it, and a second access for this node one idle cycle behind that
  longint done_first;

  function string command_name(int command);
    if (command == READ) return "read";
    return "write";
  endfunction

  task automatic ring_collision(string name, int command1, int address1, int data1,
                                int command2, int address2, int data2,
                                output int status1, output int status2, output longint request2);
    int foreign [8];
    int sent_foreign [8];
    int tag1;
    int tag2;
    int tag3;
    int read1;
    int read2;
    int status;
    int data;
    int errors_before;
    longint request1;
    longint request;
    longint done;
    longint done2;
    for (int b = 0; b < 8; b++) foreign[b] = rng.range(0, 255);
    foreign[0] = 'h3C;
    foreign[1] = READ;
    sent_foreign = foreign;
    errors_before = ring.errors;
    tag1 = ring.queue_access(command1, address1, data1, 1);
    tag2 = ring.queue_frame(foreign, 1, 1);
    tag3 = ring.queue_access(command2, address2, data2, 1);
    ring.wait_result(tag1, status1, read1, request1, done_first);
    if (command1 == READ && status1 == STATUS_DONE) check_read(address1, status1, read1, request1, done_first);
    ring.wait_result(tag2, status, data, request, done);
    for (int b = 0; b < 8; b++)
      if (ring.returned_bytes[b] != sent_foreign[b])
        report($sformatf("%s: byte %0d of the foreign frame left as %0d, sent %02h", name, b, ring.returned_bytes[b], sent_foreign[b]));
    ring.wait_result(tag3, status2, read2, request2, done2);
    if (command2 == READ && status2 == STATUS_DONE) check_read(address2, status2, read2, request2, done2);
    if (!(status1 & (STATUS_DONE | STATUS_BUSY)) || !(status2 & (STATUS_DONE | STATUS_BUSY)))
      report($sformatf("%s: status %02h and %02h, each must be done or busy", name, status1, status2));
    if (ring.errors != errors_before) report($sformatf("%s: the ring monitor saw a changed or late byte", name));
    note($sformatf("%s: %s %03h status %02h, foreign frame checked byte by byte at the 8-cycle delay, %s %03h status %02h",
                   name, command_name(command1), address1, status1, command_name(command2), address2, status2));
  endtask

  // Two writes to one register back to back: a done write is made, a busy one is not
  task automatic back_to_back_writes(int address);
    int first;
    int second;
    int tag1;
    int tag2;
    int status1;
    int status2;
    int data;
    longint request;
    longint done;
    first = rng.range(1, 'hffff);
    second = first ^ 'h5a5a;
    ring.wait_idle();
    tag1 = ring.queue_access(WRITE, address, first, 0);
    tag2 = ring.queue_access(WRITE, address, second, 1);
    ring.wait_result(tag1, status1, data, request, done);
    ring.wait_result(tag2, status2, data, request, done);
    note($sformatf("ring case 4c: writes %06h and %06h back to back: status %02h then %02h", first, second, status1, status2));
    if (status1 != STATUS_DONE) report($sformatf("ring case 4c: first write status %02h, expected done", status1));
    else written(address, first);
    if (status2 == STATUS_DONE) written(address, second);
    else if (status2 != STATUS_BUSY) report($sformatf("ring case 4c: second write status %02h, expected done or busy", status2));
    read_check(address);
  endtask

  // Register ring
  task automatic test_ring();
    int data;
    int status;
    int status2;
    longint request2;
    int value;
    int address;
    int bytes [8];
    longint request;
    longint done;
    tx_mode = TX_SMALL;
    tx_amplitude = 100;
    power_up();

    // STATE waits for the initialization sequencer, so the read leaves busy
    // and is still in flight when a write arrives two frames behind it
    value = rng.range(1, 'hffff);
    ring_collision("ring case 4a", READ, ADDR_STATE + 5, 0, WRITE, ADDR_Q + 2, value, status, status2, request2);
    if (done_first - release_edge < 4 * INIT_CYCLES - 64 && !(status & STATUS_BUSY))
      report($sformatf("STATE read during initialization returned status %02h, expected busy", status));
    if (request2 - release_edge < 4 * INIT_CYCLES - 256 && status2 != STATUS_BUSY)
      report($sformatf("ring case 4a: write behind a read in flight left with status %02h, expected busy", status2));
    if (status2 & STATUS_DONE) written(ADDR_Q + 2, value);
    ring.access(READ, ADDR_CONTROL, 0, status, data, request, done);
    note($sformatf("frame behind it: status %02h", status));
    if ((status & STATUS_DONE) && data != 0) report("CONTROL read after reset not 0");
    wait_until_k(4 * INIT_CYCLES + 400);
    note("ring case 4a: Q[2] read back, the busy write must not have been made");
    read_check(ADDR_Q + 2);

    // Reset values
    read_engines();
    for (int i = 0; i < 5; i++) read_check(i);
    for (int s = 0; s < 16; s++) read_check(ADDR_CODE + s);
    for (int i = 0; i < 8; i++) read_check(ADDR_Q + i);
    for (int i = 0; i < 24; i++) read_check(ADDR_STATE + rng.range(0, 63));
    for (int j = 0; j < 16; j++) read_check(ADDR_COV + 16 * 3 + j);
    for (int i = 0; i < 12; i++) read_check(ADDR_COV + rng.range(0, 255));
    for (int i = 0; i < 6; i++) read_check(ADDR_COEF + rng.range(0, 15));
    for (int i = 0; i < 6; i++) read_check(ADDR_OFFSET + rng.range(0, 15));
    for (int i = 0; i < 6; i++) read_check(ADDR_TRIM_SKEW + rng.range(0, 15));
    for (int i = 0; i < 4; i++) read_check(ADDR_TRIM_DELAY + i);

    // Writes and readback, with bits above each width set
    background = 1;
    write_reg(ADDR_CONTROL, 'hffffe0 | (rng.range(0, 15) << 1));
    read_check(ADDR_CONTROL);
    write_reg(ADDR_LAG_BASE, 'hfff000 | rng.range(0, 1023));
    read_check(ADDR_LAG_BASE);
    for (int i = 0; i < 6; i++) begin
      address = ADDR_CODE + rng.range(0, 15);
      write_reg(address, (rng.range(0, 'hffff) << 8) | rng.range(0, 255));
      read_check(address);
    end
    for (int i = 0; i < 8; i++) begin
      write_reg(ADDR_Q + i, rng.range(0, 'hffffff));
      read_check(ADDR_Q + i);
    end

    // APPLY reads 0, and its bit 0 alone makes a waiting set
    write_reg(ADDR_APPLY, 'hfffffe);
    read_check(ADDR_STATUS);
    write_reg(ADDR_APPLY, 'h000001);
    read_check(ADDR_APPLY);
    read_check(ADDR_STATUS);
    note($sformatf("APPLY with the loop off: set waiting %0d", config_regs.waiting_valid));

    // Read-only addresses ignore writes
    begin
      int read_only [8];
      read_only = '{ADDR_STATUS, ADDR_ENGINES, ADDR_STATE + 6, ADDR_COV + 17, ADDR_COEF + 2,
                    ADDR_OFFSET + 9, ADDR_TRIM_SKEW + 4, ADDR_TRIM_DELAY + 1};
      foreach (read_only[i]) begin
        ring_write(read_only[i], 'h123456, status);
        if (status != STATUS_DONE) report($sformatf("write to read-only %03h status %02h, expected done", read_only[i], status));
        read_check(read_only[i]);
      end
    end

    // Addresses with no register
    begin
      int missing [8];
      missing = '{'h005, 'h00f, 'h028, 'h0ff, 'h274, 'h27f, 'h800, 'hfff};
      foreach (missing[i]) begin
        ring_write(missing[i], 'h00abcd, status);
        read_check(missing[i]);
      end
    end

    // Upper nibble of the address high byte is not decoded
    ring.access(READ, 'hA000 | ADDR_ENGINES, 0, status, data, request, done);
    if ((status & STATUS_DONE) && data != engines) report("address bits above 11 decoded");

    // Foreign frames back to back, and served frames behind them
    background = 0;
    for (int i = 0; i < 20; i++) begin
      for (int b = 0; b < 8; b++) bytes[b] = rng.range(0, 255);
      if (bytes[0] == 'h5A) bytes[0] = 'h00;
      void'(ring.queue_frame(bytes, rng.range(0, 2), 0));
    end
    ring.wait_idle();

    // Two served frames back to back: the second meets the first in flight
    begin
      int tag1;
      int tag2;
      int status2;
      int data2;
      longint request2;
      longint done2;
      value = rng.range(0, 'hffff);
      tag1 = ring.queue_access(WRITE, ADDR_Q + 1, value, 0);
      tag2 = ring.queue_access(READ, ADDR_Q + 1, 0, 1);
      ring.wait_result(tag1, status, data, request, done);
      ring.wait_result(tag2, status2, data2, request2, done2);
      note($sformatf("back-to-back frames: status %02h then %02h", status, status2));
      if (status & STATUS_DONE) written(ADDR_Q + 1, value);
      if (status & STATUS_BUSY) begin
        repeat (30) @(posedge clk_ring);
        read_reg(ADDR_Q + 1, data, status);
        if (data != q_reg[1] && data != value) report("Q[1] after a busy write is neither value");
        if (data == value) written(ADDR_Q + 1, value);
      end
      if (status2 & STATUS_DONE) begin
        if (!(status & STATUS_DONE) && data2 == value) written(ADDR_Q + 1, value);
        else check_read(ADDR_Q + 1, status2, data2, request2, done2);
      end
    end

    // Fast read, foreign frame and write; two writes back to back
    background = 0;
    value = rng.range(1, 'hffff);
    ring_collision("ring case 4b", READ, ADDR_Q + 3, 0, WRITE, ADDR_Q + 3, value, status, status2, request2);
    if (status2 & STATUS_DONE) written(ADDR_Q + 3, value);
    read_check(ADDR_Q + 3);
    back_to_back_writes(ADDR_Q + 1);

    // Frames during a reset of the clk_tx family
    background = 1;
    assert_tx_reset();
    repeat (3) @(negedge clk_ring);
    note("ring case 4d: reads and writes while rst_n holds the clk_tx family in reset");
    for (int i = 0; i < 3; i++) begin
      ring.access(READ, ADDR_CONTROL, 0, status, data, request, done);
      if (status != STATUS_RESET) report($sformatf("read during reset: status %02h, expected reset", status));
      ring.access(WRITE, ADDR_LAG_BASE, 'h155, status, data, request, done);
      if (status != STATUS_RESET) report($sformatf("write during reset: status %02h, expected reset", status));
      pending[ADDR_LAG_BASE] = 'h155;
    end
    release_tx_reset();
    wait_released();
    wait_until_k(4 * INIT_CYCLES + 400);
    read_check(ADDR_LAG_BASE);
    read_check(ADDR_STATUS);
    read_check(ADDR_Q + 1);
    background = 0;
    ring.wait_idle();
  endtask

  // rst_n alone in the middle of a set
  task automatic test_reset_tx();
    int codes [16];
    int status;
    int data;
    longint request;
    longint done;
    tx_mode = TX_TRAFFIC;
    tx_amplitude = 800;
    plant_errors(0.02, 2.0, 0.02, 0.03);
    plant.latency = 72;
    power_up();
    background = 1;
    read_engines();
    start_loop(7);
    wait_until_k(record0_start + RECORD_CHIPS + rng.range(2000, 12000));

    // Long reset with frames on the ring
    note("rst_n asserted in the middle of set 0");
    assert_tx_reset();
    repeat (4) @(negedge clk_ring);
    ring.access(READ, ADDR_STATUS, 0, status, data, request, done);
    if (status != STATUS_RESET) report($sformatf("ring read during reset: status %02h, expected reset", status));
    repeat (20) @(negedge clk_ring);
    release_tx_reset();

    // Access in the first cycle after the release
    wait_until_k(0);
    ring.access(WRITE, ADDR_Q + 2, 'h000123, status, data, request, done);
    note($sformatf("write right after the release: status %02h", status));
    if (status == STATUS_DONE) written(ADDR_Q + 2, 'h000123);
    else if (status == STATUS_RESET || status == STATUS_BUSY) pending[ADDR_Q + 2] = 'h000123;
    else report($sformatf("write after release: status %02h", status));
    wait_until_k(4 * INIT_CYCLES + 400);
    read_check(ADDR_Q + 2);
    read_check(ADDR_CONTROL);
    read_check(ADDR_STATUS);
    read_check(ADDR_COEF + 3);
    read_check(ADDR_STATE + 12);

    // The loop starts again from reset, with channel 0 on four equal codes,
    // which tie at four lags and must keep it searching
    codes = DEFAULT_CODES;
    for (int s = 0; s < 4; s++) codes[s] = 130;
    configure_loop(7, codes, plant.latency - 16, 1);
    enable_loop();
    wait_commit(0);
    readback(4);
    wait_commit(1);
    check_held("DR-33 equal codes", 0, 4'b1110);
  endtask

  // ring_rst_n alone in mid-traffic
  task automatic test_reset_ring();
    int status;
    int data;
    longint request;
    longint done;
    int tag;
    int value;
    int codes [16];
    tx_mode = TX_TRAFFIC;
    tx_amplitude = 800;
    plant_errors(0.02, 2.0, 0.02, 0.03);
    plant.latency = 68;
    power_up();
    background = 1;
    read_engines();
    start_loop(7);
    wait_commit(0);
    wait_cycles(rng.range(200, 2000));

    // Ring reset with a write of the lag base in flight
    value = lag_base_reg + 4;
    background = 0;
    ring.wait_idle();
    tag = ring.queue_access(WRITE, ADDR_LAG_BASE, value, 1);
    repeat (rng.range(3, 9)) @(negedge clk_ring);
    note("ring_rst_n asserted with a write in flight");
    ring_rst_n = 0;
    repeat (RING_RESET_MIN + rng.range(0, 3)) @(negedge clk_ring);
    ring_rst_n = 1;
    ring.wait_result(tag, status, data, request, done);

    // Access in the first cycle after the ring reset
    ring.access(READ, ADDR_LAG_BASE, 0, status, data, request, done);
    note($sformatf("read in the first cycle after the ring reset: status %02h data %03h", status, data));
    repeat (8) @(negedge clk_ring);
    pending[ADDR_LAG_BASE] = value;
    read_reg(ADDR_LAG_BASE, data, status);
    note($sformatf("the write in flight was %s", (lag_base_reg == value) ? "made" : "lost"));
    background = 1;
    read_check(ADDR_CONTROL);

    // The loop ran on through the ring reset
    for (int s = 0; s < 16; s++) codes[s] = code_reg[s];
    wait_commit(1);
    readback(4);
  endtask

  // ring_rst_n while a STATE or COV read waits for the initialization,
  // then one write or read near the moment that the tracker answers it
  task automatic lost_read_access(int command, int offset, int value, output int address, output real start,
                                  output int status, output int data, output int readback);
    real ratio;
    longint answer;
    longint target;
    longint request;
    longint done;
    int first;
    int repeats;
    int read_status;
    ratio = ring_period_ns / period_ns;

    // Restart the clk_tx family at a random phase to clk_ring
    ring.wait_idle();
    pulse_tx_reset(TX_RESET_MIN + rng.range(0, 15));
    wait_released();
    answer = release_edge + 4 + 4 * INIT_CYCLES;

    // Send the read that waits, byte 3 about 12 clk_ring cycles after R
    address = rng.chance(50) ? ADDR_STATE + rng.range(0, 63) : ADDR_COV + 16 * rng.range(0, 15) + rng.range(0, 9);
    wait_cycles(longint'(rng.range(6, 10) * ratio));
    @(posedge clk_ring);
    void'(ring.queue_access(READ, address, 0, 1));

    // Reset the ring node 5 cycles after byte 3, for the minimum length
    repeat (9) @(negedge clk_ring);
    ring_rst_n = 0;
    repeat (RING_RESET_MIN) @(negedge clk_ring);
    ring_rst_n = 1;

    // Time the start byte (6 for a write, 3 for a read) to the answer plus offset
    first = (command == WRITE) ? 6 : 3;
    target = answer + longint'((offset - first - 2) * ratio);
    while (cyc < target) @(negedge clk_tx);
    @(posedge clk_ring);
    ring.access(command, (command == WRITE) ? ADDR_Q : ADDR_ENGINES, value, status, data, request, done);
    start = (real'(request - answer) + (first - 3 + 0.5) * ratio) / ratio;
    if (command == READ) read_checks++;

    // Read Q[0] back once the initialization is over
    while (cyc < answer + 400) @(negedge clk_tx);
    repeats = 0;
    do begin
      ring.access(READ, ADDR_Q, 0, read_status, readback, request, done);
      repeats++;
    end while (read_status == STATUS_BUSY && repeats < 4);
    read_checks++;
    if (read_status != STATUS_DONE) begin
      report($sformatf("ring_lost: Q[0] read back with status %02h after the lost read", read_status));
      readback = -1;
    end
  endtask

  // Sweep a write and a read across the answer of a lost tracker read
  task automatic test_ring_lost();
    int status;
    int data;
    int readback;
    int value;
    int address;
    int met [2];
    int done_count [2];
    int busy_count [2];
    int made_late;
    int floor_count;
    real start;
    tx_mode = TX_SMALL;
    tx_amplitude = 100;
    power_up();
    read_engines();
    met = '{0, 0};
    done_count = '{0, 0};
    busy_count = '{0, 0};
    made_late = 0;

    // An access meets the answer when the tracker answers within the 9
    // clk_ring cycles from its start byte to the byte that carries its
    // outcome. The 21 offsets put about 9 of each kind there.
    floor_count = 7;

    for (int offset = -14; offset <= 6; offset++) begin

      // Write Q[0], then read it back
      value = 'h687b2f ^ ((offset + 16) << 4);
      lost_read_access(WRITE, offset, value, address, start, status, data, readback);
      if (start > -9.0 && start <= 0.0) met[0]++;
      note($sformatf("ring_lost: %03h lost, write Q[0] = %06h with byte 6 at %.1f clk_ring cycles from the answer: status %02h, Q[0] reads %06h",
                     address, value, start, status, readback));
      if (status == STATUS_DONE) begin
        done_count[0]++;
        if (readback != value)
          report($sformatf("ring_lost: write of %06h to Q[0] left done at %.1f clk_ring cycles from the answer but was not made (Q[0] reads %06h)",
                           value, start, readback));
      end else if (status == STATUS_BUSY) begin
        busy_count[0]++;
        if (readback == value) made_late++;
        else if (readback != Q_RESET)
          report($sformatf("ring_lost: Q[0] reads %06h after a busy write of %06h, neither value", readback, value));
      end else begin
        report($sformatf("ring_lost: write to Q[0] at %.1f clk_ring cycles from the answer left with status %02h, expected done or busy",
                         start, status));
      end

      // The node takes its next access once the lost read has finished, so
      // an access that starts 4 clk_ring cycles after the answer is served
      if (start >= 4.0 && status != STATUS_DONE)
        report($sformatf("ring_lost: write to Q[0] %.1f clk_ring cycles after the answer left with status %02h, expected done",
                         start, status));

      // Read ENGINES, then check that Q[0] kept its reset value
      lost_read_access(READ, offset, 0, address, start, status, data, readback);
      if (start > -9.0 && start <= 0.0) met[1]++;
      note($sformatf("ring_lost: %03h lost, read ENGINES with byte 3 at %.1f clk_ring cycles from the answer: status %02h, data %06h",
                     address, start, status, data));
      if (status == STATUS_DONE) begin
        done_count[1]++;
        if (data != engines)
          report($sformatf("ring_lost: read of ENGINES left done at %.1f clk_ring cycles from the answer with %06h, expected %06h",
                           start, data, engines));
      end else if (status == STATUS_BUSY) begin
        busy_count[1]++;
      end else begin
        report($sformatf("ring_lost: read of ENGINES at %.1f clk_ring cycles from the answer left with status %02h, expected done or busy",
                         start, status));
      end
      if (start >= 4.0 && status != STATUS_DONE)
        report($sformatf("ring_lost: read of ENGINES %.1f clk_ring cycles after the answer left with status %02h, expected done",
                         start, status));
      if (readback >= 0 && readback != Q_RESET)
        report($sformatf("ring_lost: Q[0] reads %06h after a clk_tx reset and no write, expected %06h", readback, Q_RESET));
    end

    // Require the sweep to have met the answer often enough
    note($sformatf("ring_lost: writes %0d done, %0d busy (%0d made later), %0d met the answer; reads %0d done, %0d busy, %0d met the answer",
                   done_count[0], busy_count[0], made_late, met[0], done_count[1], busy_count[1], met[1]));
    if (met[0] < floor_count || met[1] < floor_count)
      report($sformatf("ring_lost: only %0d writes and %0d reads met the answer, at least %0d of each needed",
                       met[0], met[1], floor_count));
  endtask

  // Minimum resets from a random state
  task automatic test_reset_min();
    tx_mode = TX_MIXED;
    tx_amplitude = 3000;
    plant_errors(0.05, 4.0, 0.02, 0.03);
    plant.latency = 64;
    power_up();
    background = 1;
    read_engines();
    start_loop(6);
    wait_cycles(rng.range(1000, 6000));

    note("rst_n alone at its minimum length");
    pulse_tx_reset(TX_RESET_MIN);
    wait_released();
    wait_cycles(rng.range(50, 400));
    read_check(ADDR_CONTROL);

    note("ring_rst_n alone at its minimum length");
    assert_ring_reset();
    repeat (RING_RESET_MIN - 1) @(negedge clk_ring);
    release_ring_reset();
    repeat (12) @(negedge clk_ring);
    read_check(ADDR_ENGINES);
    write_reg(ADDR_Q, 'h000020);
    read_check(ADDR_Q);

    note("both resets together at their minimum length");
    fork
      begin
        assert_ring_reset();
        repeat (RING_RESET_MIN - 1) @(negedge clk_ring);
        release_ring_reset();
      end
      begin
        wait_cycles(rng.range(0, 8));
        pulse_tx_reset(TX_RESET_MIN);
      end
    join
    wait_released();
    repeat (12) @(negedge clk_ring);
    wait_until_k(4 * INIT_CYCLES + 400);
    read_check(ADDR_Q);
    read_check(ADDR_STATUS);
    read_check(ADDR_STATE + 1);

    // The block works after it all
    start_loop(6);
    wait_until_k(record0_start + 2 * PERIOD_CHIPS);
  endtask

  // Minimum rst_n in each phase of a trim_update cycle
  task automatic test_reset_commit();
    tx_mode = TX_TRAFFIC;
    tx_amplitude = 1000;
    plant_errors(0.02, 2.0, 0.02, 0.03);
    plant.latency = 60;
    power_up();
    background = 1;
    read_engines();
    for (int phase = 0; phase < 4; phase++) begin
      start_loop(7);
      wait_commit(0);
      while (cyc < update_rise + phase) @(negedge clk_tx);
      note($sformatf("rst_n asserted %0d clk_tx cycles into the trim_update cycle", phase));
      pulse_tx_reset(TX_RESET_MIN);
      wait_released();
      wait_until_k(4 * INIT_CYCLES + 200);
    end
  endtask

  // Channel c searching with its states, coefficients and trims as after
  // the initialization, and the channels in others acquired
  task automatic check_held(string name, int c, bit [3:0] others);
    int data;
    int status;
    read_reg(ADDR_STATUS, data, status);
    if (status == STATUS_DONE && data[4 + c]) report($sformatf("%s: channel %0d acquired", name, c));
    if (status == STATUS_DONE && (data[7:4] & others) != others)
      report($sformatf("%s: STATUS bits 7:4 %04b, expected %04b acquired", name, data[7:4], others));
    for (int s = 4 * c; s < 4 * c + 4; s++) begin
      for (int i = 0; i < 4; i++) begin
        read_reg(ADDR_STATE + 4 * s + i, data, status);
        if (status == STATUS_DONE && data != ((i == GAIN) ? ONE : 0))
          report($sformatf("%s: state %0d of sub-DAC %0d is %06h", name, i, s, data));
      end
      read_reg(ADDR_COEF + s, data, status);
      if (status == STATUS_DONE && data != 16384) report($sformatf("%s: COEF[%0d] %0d", name, s, data));
      read_reg(ADDR_OFFSET + s, data, status);
      if (status == STATUS_DONE && data != 0) report($sformatf("%s: OFFSET[%0d] %0d", name, s, data));
    end
    if (trim_delay[8 * c +: 8] !== '0 || trim_skew[32 * c +: 32] !== '0) report($sformatf("%s: trims of channel %0d moved", name, c));
    note($sformatf("%s: commit %0d, channel %0d searching with states, COEF, OFFSET and trims as after the initialization",
                   name, commits - 1, c));
  endtask

  // DR-5 channel delay and sub-DAC skew, first under a table that breaks
  // the code rule
  // Codes 2 and 3 are of one class and share position 0, so sub-DAC 0's
  // timing leaks into sub-DAC 4's sums. No gain or timing measurement may
  // be made until the legal table is in force. Channel 2 starts more than
  // 1/8 period late, so its lag differs from the others until its trim
  // is in force.
  task automatic test_dr5();
    int lag_base;
    int data;
    int status;
    bit [3:0] searched;
    int q [4];
    int r [4];
    int codes [16];
    int expected_delay [4];
    int expected_skew [16];
    real tau [16];
    real mean;
    real worst;
    tx_mode = TX_SMALL;
    tx_amplitude = 16;
    plant_clean();
    for (int s = 0; s < 16; s++) plant.gain[s] = 1.0 + rng.uniform(-0.02, 0.02);
    for (int s = 12; s < 16; s++) plant.gain[s] = 1.0 + rng.uniform(-0.01, 0.01);
    plant.delay[0] = 0.08;
    plant.delay[1] = 0.08;
    plant.delay[2] = 0.3;
    plant.skew[0] = 0.05;
    plant.skew[9] = 0.06;
    plant.latency = 84;

    // Channel 2 is 1.2 channel samples late, which the plant must show as a
    // whole-sample shift. As a first-order term alone it would stay at the
    // lag of the others and lose its lock after every delay update.
    plant.whole_samples = 1;
    power_up();
    background = 1;
    read_engines();
    for (int i = 0; i < 4; i++) begin
      q[i] = 16;
      r[i] = 512;
    end
    set_noise(q, r);
    codes = DEFAULT_CODES;
    codes[0] = 'h02;
    codes[4] = 'h03;
    for (int p = 0; p < 4; p++) codes[12 + p] = FALSE_PEAK_CODES[p];
    configure_loop(7, codes, plant.latency - 16, 1);
    enable_loop();
    note("DR-5 case 2: sub-DACs 0 and 4 on codes 02 and 03, which break the code rule");
    wait_commit(0);
    wait_commit(1);
    check_refused("DR-5 case 2", 1);

    // Legal table, channel 3 on codes whose shift by one chip scores 160
    // of 256, so that it stays searching
    codes = DEFAULT_CODES;
    for (int p = 0; p < 4; p++) codes[12 + p] = FALSE_PEAK_CODES[p];
    for (int s = 0; s < 16; s++) write_reg(ADDR_CODE + s, codes[s]);
    apply_config();
    note("DR-5 case 2: legal table applied");

    // Records 2 and 3 were folded under the old table, so sets 2 and 3
    // measure nothing although the new table is in force
    wait_commit(2);
    check_refused("DR-5 case 2", 0);
    wait_commit(3);
    if (trim_skew !== '0 || trim_delay !== '0) report("DR-5 case 2: trims moved by a set whose record broke the code rule");
    for (int n = 4; n < 7; n++) wait_commit(n);
    readback(4);

    // Expected split: the channel mean goes to the delay word
    for (int s = 0; s < 16; s++) tau[s] = plant.skew[s] + plant.delay[s / 4];
    for (int c = 0; c < 4; c++) begin
      mean = (tau[4 * c] + tau[4 * c + 1] + tau[4 * c + 2] + tau[4 * c + 3]) / 4.0;
      expected_delay[c] = -int'($floor(mean * 256.0 + 0.5));
      for (int p = 0; p < 4; p++) expected_skew[4 * c + p] = -int'($floor((tau[4 * c + p] - mean) * 256.0 + 0.5));
    end
    note($sformatf("DR-5 case 2: trim_skew[0] %0d, expected %0d", $signed(trim_skew[7:0]), expected_skew[0]));
    check_trims_near(expected_skew, expected_delay, 2, "DR-5");
    check_gains("DR-5 case 2", 0.02, worst);
    check_held("DR-33 codes 16, 20, 28, 24", 3, 4'b0111);

    // Raise the lag base by one chip. At that shift two sub-DACs of each
    // channel still pass the valid test, so the channels must search again
    // rather than measure gains at the old lag.
    lag_base = plant.latency - 12;
    write_reg(ADDR_LAG_BASE, lag_base);
    apply_config();
    note($sformatf("DR-35: lag base %0d applied before commit %0d", lag_base, commits));
    searched = 4'b0;
    for (int n = 0; n < 5; n++) begin
      wait_commit(commits);
      read_check(ADDR_STATUS);
      for (int c = 0; c < 3; c++) if (!model.hypotheses[0].acquired[c]) searched[c] = 1;
      check_gains("DR-35", 0.02, worst);
      note($sformatf("DR-35: commit %0d lags %0d %0d %0d, acquired %04b", commits - 1,
                     model.hypotheses[0].measured_lag[0], model.hypotheses[0].measured_lag[1],
                     model.hypotheses[0].measured_lag[2], 4'(model.hypotheses[0].acquired_bits() >> 4)));
    end
    if (searched != 4'b0111) report($sformatf("DR-35: channels %04b went back to searching, expected 0111", searched));
    read_reg(ADDR_STATUS, data, status);
    if (status == STATUS_DONE && data[7:4] != 4'b0111)
      report($sformatf("DR-35: STATUS bits 7:4 %04b after the lag base change, expected 0111", data[7:4]));
  endtask

  // Gain and timing states, coefficients and trims as after reset
  task automatic check_refused(string name, bit rule_broken);
    int data;
    int status;
    int s;
    read_reg(ADDR_STATUS, data, status);
    if (status == STATUS_DONE && data[3] != rule_broken)
      report($sformatf("%s: STATUS bit 3 is %0d, expected %0d", name, data[3], rule_broken));
    for (int p = 0; p < 4; p++) begin
      s = 4 * p;
      read_reg(ADDR_STATE + 4 * s + GAIN, data, status);
      if (status == STATUS_DONE && data != ONE) report($sformatf("%s: gain state of sub-DAC %0d is %06h", name, s, data));
      read_reg(ADDR_STATE + 4 * s + SKEW, data, status);
      if (status == STATUS_DONE && data != 0) report($sformatf("%s: skew state of sub-DAC %0d is %06h", name, s, data));
      read_reg(ADDR_STATE + 4 * s + DELAY, data, status);
      if (status == STATUS_DONE && data != 0) report($sformatf("%s: delay state of sub-DAC %0d is %06h", name, s, data));
      read_reg(ADDR_COEF + s, data, status);
      if (status == STATUS_DONE && data != 16384) report($sformatf("%s: COEF[%0d] is %0d", name, s, data));
    end
    if (trim_skew !== '0 || trim_delay !== '0) report($sformatf("%s: trims moved under a table that breaks the code rule", name));
    note($sformatf("%s: commit %0d, states, COEF and trims of sub-DACs 0, 4, 8 and 12 checked against reset, STATUS bit 3 expected %0d",
                   name, commits - 1, rule_broken));
  endtask

  task automatic check_trims_near(int expected_skew [16], int expected_delay [4], int tolerance, string name);
    int seen;
    for (int c = 0; c < 4; c++) begin
      seen = int'($signed(trim_delay[8 * c +: 8]));
      note($sformatf("%s trim_delay[%0d] %0d, expected %0d", name, c, seen, expected_delay[c]));
      if (seen > expected_delay[c] + tolerance || seen < expected_delay[c] - tolerance)
        report($sformatf("%s: trim_delay[%0d] %0d, expected %0d", name, c, seen, expected_delay[c]));
    end
    for (int s = 0; s < 16; s++) begin
      seen = int'($signed(trim_skew[8 * s +: 8]));
      if (seen > expected_skew[s] + tolerance || seen < expected_skew[s] - tolerance)
        report($sformatf("%s: trim_skew[%0d] %0d, expected %0d", name, s, seen, expected_skew[s]));
    end
  endtask

  // DR-6 offsets that cancel in the summed record, and offset updates with
  // near-full correction
  // Lanes 0 and 4, and lanes 5 and 9, share a position and cancel in sum
  // mode. With a large offset Q and the smallest R each window corrects
  // almost all of the offset that it measures, so a window used twice, or
  // one measured against the wrong coefficients, overshoots at once. The
  // window lag is 3 modulo 4, so that slots 1 to 3 start a chip early.
  task automatic test_dr6();
    int q [4];
    int r [4];
    int data;
    int status;
    int offset [16];
    int wanted [16];
    int first_use [4];
    int uses [4];
    int overlaps;
    longint start_low;
    longint start_high;
    longint end_high;
    zenith_tracker h;
    zenith_window w;
    zenith_window other;
    tx_mode = TX_SMALL;
    tx_amplitude = 64;
    plant_clean();
    for (int s = 0; s < 16; s++) plant.gain[s] = 1.0 + rng.uniform(-0.02, 0.02);
    plant.offset = '{20.0, 20.0, 20.0, 20.0, -20.0, 3.0, 0.0, 0.0, 0.0, -3.0, 0.0, 0.0, 0.0, 0.0, 6.0, -5.0};
    for (int s = 0; s < 16; s++) wanted[s] = -int'($floor(plant.offset[s] / plant.gain[s] + 0.5));
    plant.latency = 79;
    power_up();
    background = 1;
    read_engines();
    q = '{16, 'h100000, 16, 16};
    r = '{512, 512, 512, 512};
    set_noise(q, r);
    start_loop(6);
    note("DR-6 case 3: +20 LSB on channel 0, offset Q 16.0 and R at its floor");

    // Committed offsets after every commit, against the window use the model reports
    for (int s = 0; s < 4; s++) first_use[s] = -1;
    for (int n = 0; n < 10; n++) begin
      wait_commit(n);
      h = model.hypotheses[0];
      foreach (h.window_use[id])
        if (h.window_use[id] == n)
          note($sformatf("DR-6 case 3: set %0d used window %0d of channel %0d (complete at k %0d)", n, id,
                         model.windows[id].channel, model.windows[id].k_done));
      // The first window of a channel goes to its lag search, which measures nothing
      for (int channel = 0; channel < 4; channel++)
        if (first_use[channel] < 0)
          foreach (h.window_use[id])
            if (model.windows[id].channel == channel && h.window_measured[id] && first_use[channel] < 0)
              first_use[channel] = h.window_use[id];
      // Offset states of channels 1 to 3 before their updates in this set
      for (int s = 4; s < 16; s++) read_check(ADDR_STATE + 4 * s + OFFSET);
      read_check(ADDR_COV + 16 * 15 + zenith_tracker::cov_index(OFFSET, OFFSET));

      for (int s = 0; s < 16; s++) begin
        read_reg(ADDR_OFFSET + s, data, status);
        offset[s] = int'(sign_extend(data, 9));
        if (s < 4 && offset[s] < -22) report($sformatf("DR-6 case 3: OFFSET[%0d] %0d passed -20 by more than 2 LSB", s, offset[s]));
        if (first_use[s / 4] >= 0 && first_use[s / 4] <= n && (offset[s] > wanted[s] + 1 || offset[s] < wanted[s] - 1))
          report($sformatf("DR-6 case 3: OFFSET[%0d] %0d after commit %0d, the plant needs %0d", s, offset[s], n, wanted[s]));
      end
      note($sformatf("DR-6 case 3: commit %0d offsets of channel 0 %0d %0d %0d %0d, lanes 4 5 9 14 %0d %0d %0d %0d",
                     n, offset[0], offset[1], offset[2], offset[3], offset[4], offset[5], offset[9], offset[14]));

      // Offset states of channel 0 after its update, which the model reaches at the next commit
      for (int s = 0; s < 4; s++) read_check(ADDR_STATE + 4 * s + OFFSET);
    end

    // Every window is used by exactly one update, and a kept window survives
    // the collection of another channel's window
    h = model.hypotheses[0];
    overlaps = 0;
    uses = '{0, 0, 0, 0};
    foreach (model.windows[id]) begin
      w = model.windows[id];
      if (id >= h.window_done[w.channel]) continue;
      if (!h.window_use.exists(id)) begin
        report($sformatf("DR-6 case 3: window %0d of channel %0d was never used", id, w.channel));
        continue;
      end
      uses[w.channel]++;
      model.update_interval(h.window_use[id], w.channel, start_low, start_high, end_high);
      foreach (model.windows[j]) begin
        other = model.windows[j];
        if (other.channel == w.channel || other.k_start > start_low || other.k_done < w.k_done) continue;
        overlaps++;
        note($sformatf("DR-6 case 3: window %0d of channel %0d kept from k %0d to its update at k %0d while window %0d of channel %0d was collected (k %0d to %0d)",
                       id, w.channel, w.k_done, start_low, j, other.channel, other.k_start, other.k_done));
      end
    end
    note($sformatf("DR-6 case 3: windows used per channel %0d %0d %0d %0d", uses[0], uses[1], uses[2], uses[3]));
    if (uses[0] < 3) report($sformatf("DR-6 case 3: only %0d windows of channel 0 were used", uses[0]));
    if (overlaps == 0) report("DR-6 case 3: no window was kept while another channel's window was collected");
  endtask

  // Configuration changes while the loop runs
  // Plant gains are 1.0, so every committed gain coefficient must stay near
  // 16384, and the channels have different delays, so that a record
  // despread with another record's codes moves the trims.
  task automatic test_dr9();
    int q [4];
    int r [4];
    int codes [16];
    int s;
    int first;
    real worst;
    tx_mode = TX_SMALL;
    tx_amplitude = 16;
    plant_clean();
    for (int i = 0; i < 16; i++) begin
      plant.offset[i] = rng.uniform(-2.0, 2.0);
      plant.skew[i] = rng.uniform(-0.02, 0.02);
    end
    plant.delay = '{0.04, -0.03, 0.02, -0.05};
    plant.latency = 88;
    power_up();
    background = 1;
    read_engines();
    q = '{16, 16, 16, 16};
    r = '{512, 'h010000, 512, 512};
    set_noise(q, r);
    start_loop(7);
    for (int n = 0; n < 3; n++) wait_commit(n);

    // Halve the pilot amplitude
    wait_cycles(rng.range(100, 8000));
    note("config case 1a: pilot exponent 7 -> 6 with APPLY while the loop runs");
    write_reg(ADDR_CONTROL, control_value(1, 1, 6));
    apply_config();
    check_after_change("config case 1a", 3, 3);

    // Swap the codes of channels 2 and 3
    wait_cycles(rng.range(100, 6000));
    note("config case 1b: codes of channels 2 and 3 swapped with APPLY");
    codes = code_reg;
    for (int p = 0; p < 4; p++) begin
      write_reg(ADDR_CODE + 8 + p, codes[12 + p]);
      write_reg(ADDR_CODE + 12 + p, codes[8 + p]);
    end
    apply_config();
    check_after_change("config case 1b", 3, 3);

    // Swap the codes of channels 0 and 1 with a commit after the first write
    codes = code_reg;
    note($sformatf("config case 5: sub-DAC 0 on %0d and sub-DAC 4 on %0d, channels 0 and 1 swapped with a commit between the writes",
                   codes[0], codes[4]));
    write_reg(ADDR_CODE + 0, codes[4]);
    first = commits;
    wait_commit(commits);
    check_gains("config case 5", 0.02, worst);
    note($sformatf("config case 5: commit %0d fell between the code writes", first));
    read_check(ADDR_STATUS);
    write_reg(ADDR_CODE + 4, codes[0]);
    for (int p = 1; p < 4; p++) begin
      write_reg(ADDR_CODE + p, codes[4 + p]);
      write_reg(ADDR_CODE + 4 + p, codes[p]);
    end
    apply_config();
    read_check(ADDR_STATUS);
    check_after_change("config case 5", 3, 3);
    if (records_checked < commits - 1)
      report($sformatf("config case 5: codes of only %0d records read from the lanes", records_checked));
    note($sformatf("config case 5: codes of %0d records read from the lanes, %0d of them not as the model despreads",
                   records_checked, record_faults));

    // Shadow writes at random points act only through APPLY
    wait_cycles(rng.range(100, 8000));
    s = rng.range(0, 15);
    codes = code_reg;
    note($sformatf("DR-9: writing CODE[%0d], LAG_BASE and the pilot exponent with no APPLY", s));
    write_reg(ADDR_CODE + s, rng.range(2, 255));
    write_reg(ADDR_LAG_BASE, plant.latency - 16 + rng.range(-1, 1));
    write_reg(ADDR_CONTROL, control_value(1, 1, 5));
    wait_commit(commits);
    read_check(ADDR_STATUS);
    readback(4);
    note("DR-9: shadows written back, an APPLY at a random point");
    write_reg(ADDR_CODE + s, codes[s]);
    write_reg(ADDR_LAG_BASE, plant.latency - 16);
    write_reg(ADDR_CONTROL, control_value(1, 1, 6));
    wait_cycles(rng.range(100, 4000));
    apply_config();
    read_check(ADDR_STATUS);
    wait_commit(commits);
    check_gains("DR-9", 0.02, worst);

    // R written while a channel is updated acts from its next sub-DAC. One
    // channel a set, so that each fork of the model is settled by the reads
    // that follow before the next one.
    for (int n = 0; n < 6; n++) begin
      wait_commit(commits);
      noise_during_update(n % 4, (n % 2 == 0) ? GAIN : SKEW);
    end
    wait_commit(commits);
    check_gains("config case 6", 0.02, worst);
    note($sformatf("config case 6: R written inside six channel updates, %0d hypotheses left", model.hypotheses.size()));
  endtask

  // Write R of one state at a random point of channel c's next update, then
  // read that state and its variance for the four sub-DACs once the update
  // has ended. A converged state can come out the same for either R, so
  // the variance is what tells the model's forks apart.
  task automatic noise_during_update(int c, int i);
    int choices [3];
    int value;
    longint start_low;
    longint start_high;
    longint end_high;
    longint other_low;
    longint other_high;
    longint other_end;
    longint low;
    longint high;
    longint target;
    choices = '{512, 'h004000, 'h030000};

    // Land inside the part of the update that no other channel's update can share
    model.update_interval(model.sets_done, c, start_low, start_high, end_high);
    low = start_high;
    high = end_high;
    if (c > 0) begin
      model.update_interval(model.sets_done, c - 1, other_low, other_high, other_end);
      if (low < other_end) low = other_end;
    end
    if (c < 3) begin
      model.update_interval(model.sets_done, c + 1, other_low, other_high, other_end);
      if (high > other_low) high = other_low;
    end
    if (low < k_now()) low = k_now();
    if (high - low < 4 * 200) return;
    target = low + 4 * rng.range(0, int'((high - low) / 4) - 200);
    wait_until_k(target);
    value = choices[rng.range(0, 2)];
    if (value == r_reg[i]) value = choices[(rng.range(1, 2) + (value == 512 ? 0 : value == 'h004000 ? 1 : 2)) % 3];
    write_reg(ADDR_R + i, value);
    note($sformatf("config case 6: R[%0d] = %06h written between k %0d and %0d, update of channel %0d from k %0d to at most %0d",
                   i, value, write_request - release_edge, write_done + 8 - release_edge, c, start_low, end_high));
    wait_until_k(end_high + 8);
    for (int p = 0; p < 4; p++) begin
      read_check(ADDR_COV + 16 * (4 * c + p) + zenith_tracker::cov_index(i, i));
      read_check(ADDR_STATE + 4 * (4 * c + p) + i);
    end
  endtask

  // Lag search over the whole window
  // Channel 0 lies near the low end of the window and channel 2 near the
  // high end, so their delay trims saturate and the lag follows the delay
  // state. Channel 1 is 0.3 period late, which the plant shows as a whole
  // channel sample, so the other channels read its pilots one chip shifted
  // until its lag is found. Channel 3 lies outside the window, so it must
  // stay searching, with its states as after the initialization. The lag
  // base is near its top, so that the chip offsets of every lag use their
  // high bits.
  task automatic test_lag_search();
    int q [4];
    int r [4];
    int codes [16];
    int lag_base;
    int outside;
    longint start_low;
    longint start_high;
    longint end_high;
    bit [3:0] searched;
    int data;
    int status;
    int seen;
    int expected;
    real lag [4];
    real worst;
    real overall;
    tx_mode = TX_SMALL;
    tx_amplitude = 16;
    plant_clean();
    for (int s = 0; s < 12; s++) plant.gain[s] = 1.0 + rng.uniform(-0.02, 0.02);
    plant.whole_samples = 1;
    outside = rng.range(8, 20);
    lag = '{1.0 + rng.uniform(0.0, 0.4), 17.2, 30.0 - rng.uniform(0.0, 0.4), real'(31 + outside)};
    for (int c = 0; c < 4; c++) plant.delay[c] = (lag[c] - 16.0) / 4.0;
    plant.latency = 940 + rng.range(0, 20);
    power_up();
    background = 1;
    read_engines();
    q = '{16, 16, 16, 16};
    r = '{512, 'h010000, 512, 512};
    set_noise(q, r);
    codes = DEFAULT_CODES;
    configure_loop(7, codes, plant.latency - 16, 1);
    note($sformatf("lag search: channels at lags %0.2f, %0.2f, %0.2f and %0.2f of the window from lag base %0d",
                   lag[0], lag[1], lag[2], lag[3], plant.latency - 16));
    read_check(ADDR_STATUS);
    enable_loop();
    overall = 0.0;
    for (int n = 0; n < 8; n++) begin
      wait_commit(n);
      read_check(ADDR_STATUS);
      if (n >= 2) begin
        check_gains("lag search", 0.02, worst);
        if (worst > overall) overall = worst;
      end
      note($sformatf("lag search: commit %0d lags %0d %0d %0d %0d, acquired %04b, trim_delay %0d %0d %0d %0d", n,
                     model.hypotheses[0].measured_lag[0], model.hypotheses[0].measured_lag[1],
                     model.hypotheses[0].measured_lag[2], model.hypotheses[0].measured_lag[3],
                     4'(model.hypotheses[0].acquired_bits() >> 4), $signed(trim_delay[7:0]), $signed(trim_delay[15:8]),
                     $signed(trim_delay[23:16]), $signed(trim_delay[31:24])));
      for (int j = 0; j < 4; j++) read_check(ADDR_STATE + 16 * 3 + 4 * j + rng.range(0, 3));

      // Read channel 0's offset states once its next update has ended.
      // Window 0 is placed while its search in set 0 runs and keeps the
      // enable's lag of 16, far from the lag found, so set 1 uses it up
      // without an offset measurement and the states stay at 0 until
      // window 4.
      if (n < 4) begin
        model.update_interval(model.sets_done, 0, start_low, start_high, end_high);
        wait_until_k(end_high + 8);
        for (int s = 0; s < 4; s++) read_check(ADDR_STATE + 4 * s + OFFSET);
      end
    end
    note($sformatf("lag search: worst gain error %0.2f%% over commits 2 to 7", 100.0 * overall));

    // Channels in the window acquired, channel 3 searching
    read_reg(ADDR_STATUS, data, status);
    if (status == STATUS_DONE && data[7:4] != 4'b0111)
      report($sformatf("lag search: STATUS bits 7:4 %04b, expected 0111", data[7:4]));

    // Channel 1 converges to its trim, channels 0 and 2 saturate theirs
    expected = -int'($floor(plant.delay[1] * 256.0 + 0.5));
    seen = int'($signed(trim_delay[15:8]));
    note($sformatf("lag search: trim_delay[1] %0d, expected %0d", seen, expected));
    if (seen > expected + 2 || seen < expected - 2) report($sformatf("lag search: trim_delay[1] %0d, expected %0d", seen, expected));
    if ($signed(trim_delay[7:0]) != 127) report($sformatf("lag search: trim_delay[0] %0d, expected 127", $signed(trim_delay[7:0])));
    if ($signed(trim_delay[23:16]) != -128) report($sformatf("lag search: trim_delay[2] %0d, expected -128", $signed(trim_delay[23:16])));

    // Delay states of channels 0 to 2 follow the plant
    for (int c = 0; c < 3; c++) begin
      read_reg(ADDR_STATE + 4 * (4 * c + 3) + DELAY, data, status);
      seen = int'(sign_extend(data, 24));
      expected = int'($floor(plant.delay[c] * 65536.0 + 0.5));
      note($sformatf("lag search: delay state of channel %0d %0d, the plant %0d", c, seen, expected));
      if (status == STATUS_DONE && (seen > expected + 768 || seen < expected - 768))
        report($sformatf("lag search: delay state of channel %0d %0d, the plant %0d", c, seen, expected));
    end

    // Channel 3 holds its states, coefficients and trims
    check_held("lag search", 3, 4'b0111);

    // Move the lag base two samples down, so that every channel in the
    // window is two lags later. Each one must search again and acquire at
    // its new lag, with no gain measurement at the old one.
    lag_base = plant.latency - 18;
    write_reg(ADDR_LAG_BASE, lag_base);
    apply_config();
    note($sformatf("DR-35: lag base %0d applied before commit %0d", lag_base, commits));
    searched = 4'b0;
    for (int n = 0; n < 5; n++) begin
      wait_commit(commits);
      read_check(ADDR_STATUS);
      for (int c = 0; c < 3; c++) if (!model.hypotheses[0].acquired[c]) searched[c] = 1;
      check_gains("DR-35", 0.02, worst);
      note($sformatf("DR-35: commit %0d lags %0d %0d %0d, acquired %04b", commits - 1,
                     model.hypotheses[0].measured_lag[0], model.hypotheses[0].measured_lag[1],
                     model.hypotheses[0].measured_lag[2], 4'(model.hypotheses[0].acquired_bits() >> 4)));
    end
    if (searched != 4'b0111) report($sformatf("DR-35: channels %04b went back to searching, expected 0111", searched));
    read_reg(ADDR_STATUS, data, status);
    if (status == STATUS_DONE && data[7:4] != 4'b0111)
      report($sformatf("DR-35: STATUS bits 7:4 %04b after the lag base change, expected 0111", data[7:4]));
    check_held("DR-34", 3, 4'b0111);
  endtask

  // Offset windows against the channel's lag
  // Channel 0 starts two channel samples early, so its search in set 0
  // finds lag 14 while window 0, placed during that search, keeps the lag
  // of the enable. Two sub-DACs apart the offsets have opposite signs, so a
  // window read two samples off shows about twice the offset. The small
  // offset Q of the first run keeps such an error visible after the next
  // good window. The loop is then dropped, the DAC offsets change sign and
  // the lag base moves up by two. In the second run every channel searches
  // again, and window 1 is placed after channel 1's search but before the
  // commit that puts its new lag in force. A large offset Q there lets
  // every window correct nearly all that it measures.
  localparam int WINDOW_COMMITS = 8;

  // Offsets that window id gives at its own lag, in LSB
  function void window_reading(int id, output real value [4]);
    zenith_window w;
    longint s_obs [4];
    longint s_tx [4];
    int s;
    w = model.windows[id];
    model.log.slot_sums(w.channel, w.k_start, model.hypotheses[0].window_lag[id], s_obs, s_tx);
    for (int p = 0; p < 4; p++) begin
      s = 4 * w.channel + p;
      value[p] = real'(sat24(64 * s_obs[p] - ((longint'(model.hypotheses[0].state[s][GAIN]) * s_tx[p]) >>> 12))) / 65536.0;
    end
  endfunction

  // Windows from first_id on that an update refused because the channel's
  // lag had moved, with the largest error that they would have left
  function int refused_windows(int first_id, string name, output real worst);
    zenith_tracker h;
    zenith_window w;
    real value [4];
    real error;
    int count;
    h = model.hypotheses[0];
    count = 0;
    worst = 0.0;
    foreach (model.windows[id]) begin
      if (id < first_id || !h.window_check.exists(id) || h.window_check[id] == h.window_lag[id]) continue;
      w = model.windows[id];
      window_reading(id, value);
      count++;
      for (int p = 0; p < 4; p++) begin
        error = value[p] - plant.offset[4 * w.channel + p];
        if (error < 0.0) error = -error;
        if (error > worst) worst = error;
      end
      note($sformatf("%s: window %0d of channel %0d placed at lag %0d (lag base %0d), the channel at %0d when set %0d used it, no offset measured",
                     name, id, w.channel, h.window_lag[id], effective_lag_base(w.lag_base), h.window_check[id], h.window_use[id]));
      note($sformatf("%s: read at its lag it gives %0.1f %0.1f %0.1f %0.1f LSB, the plant has %0.1f %0.1f %0.1f %0.1f",
                     name, value[0], value[1], value[2], value[3], plant.offset[4 * w.channel], plant.offset[4 * w.channel + 1],
                     plant.offset[4 * w.channel + 2], plant.offset[4 * w.channel + 3]));
    end
    return count;
  endfunction

  // Commit that first measures channel 0's offsets from a window at or
  // after first_id, or -1
  function int channel0_measured(int first_id);
    zenith_tracker h;
    h = model.hypotheses[0];
    foreach (h.window_use[id])
      if (id >= first_id && model.windows[id].channel == 0 && h.window_measured[id]) return h.window_use[id];
    return -1;
  endfunction

  // Wait for the commit that carries channel 0's first offset measurement
  // of the run, then check every lane's offset coefficient and channel 0's
  // offset states against the model and the plant. A channel not measured
  // in this run yet is held to the offsets of the run before.
  task automatic check_window_phase(int first_id, real previous [16], string name);
    zenith_tracker h;
    int data;
    int status;
    int offset;
    int wanted;
    int worst;
    int measured;
    bit [3:0] fresh;
    real target;
    real state;
    real error;
    real worst_state;
    longint start_low;
    longint start_high;
    longint end_high;
    measured = -1;
    for (int n = 0; n < WINDOW_COMMITS && measured < 0; n++) begin
      wait_commit(n);
      measured = channel0_measured(first_id);
      note($sformatf("%s: commit %0d lags %0d %0d %0d %0d, acquired %04b, trim_delay %0d %0d %0d %0d", name, n,
                     model.hypotheses[0].measured_lag[0], model.hypotheses[0].measured_lag[1],
                     model.hypotheses[0].measured_lag[2], model.hypotheses[0].measured_lag[3],
                     4'(model.hypotheses[0].acquired_bits() >> 4), $signed(trim_delay[7:0]), $signed(trim_delay[15:8]),
                     $signed(trim_delay[23:16]), $signed(trim_delay[31:24])));
    end
    if (measured < 0) begin
      report($sformatf("%s: no offset measurement of channel 0 by commit %0d", name, WINDOW_COMMITS - 1));
      return;
    end

    // Channels that a window of this run has measured by that commit
    h = model.hypotheses[0];
    fresh = '0;
    foreach (h.window_use[id])
      if (id >= first_id && h.window_measured[id] && h.window_use[id] <= measured) fresh[model.windows[id].channel] = 1;

    // Coefficients in force after that commit
    worst = 0;
    for (int s = 0; s < 16; s++) begin
      read_reg(ADDR_OFFSET + s, data, status);
      if (status != STATUS_DONE) continue;
      offset = int'(sign_extend(data, 9));
      target = fresh[s / 4] ? plant.offset[s] : previous[s];
      wanted = -int'($floor(target / plant.gain[s] + 0.5));
      if (offset - wanted > worst) worst = offset - wanted;
      if (wanted - offset > worst) worst = wanted - offset;
      if (offset > wanted + 1 || offset < wanted - 1)
        report($sformatf("%s: OFFSET[%0d] %0d after commit %0d, the plant needs %0d", name, s, offset, measured, wanted));
    end
    if (commits != measured + 1) note($sformatf("%s: commit %0d came during the OFFSET reads", name, commits - 1));
    note($sformatf("%s: commit %0d measured channel 0's offsets first, every OFFSET within %0d of the plant's need (channels %04b measured in this run)",
                   name, measured, worst, fresh));

    // Offset states of channel 0 once its next update has ended
    model.update_interval(model.sets_done, 0, start_low, start_high, end_high);
    wait_until_k(end_high + 8);
    worst_state = 0.0;
    for (int s = 0; s < 4; s++) begin
      read_reg(ADDR_STATE + 4 * s + OFFSET, data, status);
      if (status != STATUS_DONE) continue;
      state = real'(sign_extend(data, 24)) / 65536.0;
      error = state - plant.offset[s];
      if (error < 0.0) error = -error;
      if (error > worst_state) worst_state = error;
      if (error > 1.0)
        report($sformatf("%s: offset state of sub-DAC %0d %0.2f LSB, the plant %0.2f", name, s, state, plant.offset[s]));
    end
    note($sformatf("%s: offset states of channel 0 within %0.2f LSB of the plant", name, worst_state));
  endtask

  task automatic test_window_lag();
    int q [4];
    int r [4];
    int codes [16];
    int lag_base;
    int first_id;
    int refused;
    real previous [16];
    real sign;
    real worst;
    tx_mode = TX_SMALL;
    tx_amplitude = 64;
    plant_clean();
    plant.whole_samples = 1;
    for (int s = 0; s < 16; s++) begin
      sign = (s % 4 < 2) ? 1.0 : -1.0;
      plant.gain[s] = 1.0 + rng.uniform(-0.02, 0.02);
      plant.skew[s] = rng.uniform(-0.01, 0.01);
      plant.offset[s] = sign * ((s < 4) ? rng.uniform(12.0, 20.0) : rng.uniform(4.0, 10.0));
    end
    plant.delay[0] = rng.uniform(-0.48, -0.40);
    for (int c = 1; c < 4; c++) plant.delay[c] = rng.uniform(-0.08, 0.08);
    plant.latency = 100 + rng.range(0, 40);
    lag_base = plant.latency - 16;
    power_up();
    background = 1;
    read_engines();
    q = '{16, 16, 16, 16};
    r = '{'h400, 'h400, 'h400, 'h400};
    set_noise(q, r);
    codes = DEFAULT_CODES;
    configure_loop(7, codes, lag_base, 1);
    note($sformatf("window lag: channels at lags %0.2f %0.2f %0.2f %0.2f of the window from lag base %0d",
                   16.0 + 4.0 * plant.delay[0], 16.0 + 4.0 * plant.delay[1], 16.0 + 4.0 * plant.delay[2],
                   16.0 + 4.0 * plant.delay[3], lag_base));
    note($sformatf("window lag: offsets of channel 0 %0.1f %0.1f %0.1f %0.1f LSB", plant.offset[0], plant.offset[1],
                   plant.offset[2], plant.offset[3]));

    // First run: window 0 keeps the enable's lag
    first_id = model.windows.size();
    previous = plant.offset;
    enable_loop();
    check_window_phase(first_id, previous, "window lag, first run");
    refused = refused_windows(first_id, "window lag, first run", worst);
    if (!model.hypotheses[0].window_check.exists(first_id) ||
        model.hypotheses[0].window_check[first_id] == model.hypotheses[0].window_lag[first_id])
      report("window lag: window 0 was not refused, so the first run tests nothing");
    else if (worst < 4.0)
      report($sformatf("window lag: window 0 at its lag is off the plant by only %0.1f LSB, so the first run tests nothing", worst));

    // Drop the loop inside the next set, before its channel 0 is complete
    drop_loop(model.set_start(commits + 1) + 4 * 100,
              model.set_start(commits + 1) + 4 * 128 * (channel_round(engines, 0) + 1), "the set after the checks");
    wait_commit(commits);
    loop_on = 0;
    wait_until_k(model.set_start(commits + 1) + 4 * 300);
    void'(model.skipped_set(commits, completed_before(commits, drop_low, drop_high)));
    loop_idle = 1;

    // Second run: new offsets, two lags further on, and a new pilot
    // exponent so that the lanes show the loop enable
    foreach (previous[s]) plant.offset[s] = -previous[s];
    q[OFFSET] = 'h100000;
    set_noise(q, r);
    lag_base += 2;
    configure_loop(6, codes, lag_base, 1);
    note($sformatf("window lag: offsets change sign, lag base %0d, channel 0 now at lag %0d, the others at 14 until their trims follow",
                   lag_base, 16 + plant.shift_of(0) - 2));
    first_id = model.windows.size();
    restart_loop();
    check_window_phase(first_id, previous, "window lag, second run");
    refused = refused_windows(first_id, "window lag, second run", worst);
    if (refused == 0) report("window lag: no window of the second run was refused, so it tests nothing");
    else if (worst < 4.0)
      report($sformatf("window lag: the refused windows are off the plant by only %0.1f LSB, so the second run tests nothing", worst));
    read_check(ADDR_STATUS);

    // Let one more commit come, so that the model takes the state reads
    wait_commit(commits);
  endtask

  // Loop enable dropped and raised again without a reset
  // The enable falls early in set 1, so that set 0 is still committed and
  // set 1 skips every channel. The trims of commit 0 stay in force across
  // the restart.
  task automatic test_restart();
    int last;
    longint acting;
    int q [4];
    int r [4];
    int codes [16];
    int status;
    int data;
    longint request;
    longint done;
    longint low;
    longint high;
    tx_mode = TX_TRAFFIC;
    tx_amplitude = 600;
    plant_errors(0.03, 2.0, 0.0, 0.0);
    plant.latency = 72;
    power_up();
    background = 1;
    read_engines();
    q = '{'h000300, 'h000500, 'h230000, 'h3f0000};
    r = '{'h00c000, 'h018000, 'h004000, 'h002000};
    set_noise(q, r);
    codes = DEFAULT_CODES;
    codes[9] = 0;
    codes[13] = 1;
    configure_loop(7, codes, plant.latency - 16, 1);
    enable_loop();

    // Drop the enable inside set 1, before its first channel is done
    low = model.set_start(1) + 4 * 100;
    high = model.set_start(1) + 4 * 128 * (channel_round(engines, 0) + 1);
    drop_loop(low, high, "set 1 before channel 0 is complete");
    wait_commit(0);
    loop_on = 0;

    // Set 1 ends with no update and no commit, then the loop is idle
    wait_until_k(model.set_start(2) + 4 * 300);
    loop_idle = 1;
    read_reg(ADDR_STATUS, data, status);
    if (data[1]) report("STATUS shows the loop running after the last set ended");
    readback(4);

    // New noise and pilot exponent, then the loop starts again
    q = '{'h000800, 'h7fffff, 'h110000, 'h050000};
    r = '{'h000400, 'h300000, 'h010000, 'h020000};
    set_noise(q, r);
    configure_loop(6, codes, plant.latency - 16, 1);
    restart_loop();

    // Channel 3's memory before the new run's first update
    for (int s = 12; s < 16; s++) begin
      read_check(ADDR_COV + 16 * s);
      read_check(ADDR_COV + 16 * s + 9);
      read_check(ADDR_STATE + 4 * s);
    end
    read_check(ADDR_STATUS);

    // Every variance after the new run's commits, which shows an update
    // more or less than the model's, from the old run's last results too
    wait_commit(0);
    read_variances();
    wait_commit(1);
    wait_commit(2);

    // Drop the enable in set 3 once channel 1 is complete and before its
    // window starts: channels 0 and 1 are updated, record 4 is abandoned,
    // channels 2 and 3 are skipped and set 3 gives no commit. The next run's
    // first commit puts the two updates into force.
    low = model.set_start(3) + 4 * (128 * (channel_round(engines, 1) + 1) + 60);
    high = boundary_below(model.set_start(3)) + 35 * PERIOD_CHIPS - 16;
    if (high - low < 4 * 200) begin
      note($sformatf("restart: no room between channel 1 and the window at %0d engines, third run left out", engines));
      return;
    end
    low += 4 * rng.range(0, int'((high - low) / 4) - 200);
    drop_loop(low, high, "set 3 after channel 1 is complete");
    loop_on = 0;
    wait_until_k(model.set_start(4) + 4 * 1300);
    if (commits != 3) report($sformatf("restart: %0d commits in the second run, expected 3", commits));
    void'(model.skipped_set(3, completed_before(3, drop_low, drop_high)));
    loop_idle = 1;
    read_reg(ADDR_STATUS, data, status);
    if (data[1]) report("STATUS shows the loop running after set 3 ended");
    for (int s = 0; s < 8; s++) read_check(ADDR_STATE + 4 * s + rng.range(0, 3));

    // A new pilot exponent, so that the lanes show the loop enable
    configure_loop(7, codes, plant.latency - 16, 1);
    restart_loop();
    wait_commit(0);
    read_variances();
    readback(4);
    check_never_measured();

    // Drop the enable once channel 3 of a set is complete and raise it
    // again before that set's commit. The commit still comes, the next set
    // finishes with every channel skipped and no commit, and the rise acts
    // only once that set has ended, so that record 0 of the new run starts
    // two boundaries after it.
    last = commits;
    if (k_now() > model.set_start(last + 1) + 4 * 40) last++;
    low = model.set_start(last + 1) + 4 * 60;
    high = model.set_start(last + 1) + 4 * 128 * (channel_round(engines, 0) + 1) - 8;
    drop_loop(low, high, $sformatf("set %0d after channel 3 of set %0d is complete", last + 1, last));
    check_running("DR-37 after the fall");
    low = model.set_start(last + 1) + 4 * (128 * (channel_round(engines, 0) + 1) + 48 + 4);
    high = model.set_start(last + 1) + 4 * 1107 - 8;
    raise_loop(low, high);
    check_running("DR-37 after the rise");
    wait_commit(last);
    check_running("DR-37 after the commit");
    acting = model.set_start(last + 2);
    wait_until_k(acting);
    check_commit_period();
    commits_before += commits;
    commits = 0;
    commit_k.delete();
    windows_open = 0;
    windows_done = 0;
    model.restart();
    late_reads.delete();
    late_status.delete();
    record0_start = boundary_below(acting) + 2 * PERIOD_CHIPS;
    model.loop_enabled(acting, enable_cfg);
    model.record_seen(0, record0_start);
    note($sformatf("DR-37: rise taken at the end of set %0d, k %0d, record 0 from k %0d", last + 1, acting, record0_start));
    wait_commit(0);
    check_running("DR-37 after the first commit of the new run");
    read_variances();
    check_never_measured();
  endtask

  // STATUS bit 1 while a record, window or set is in progress or a commit is due
  task automatic check_running(string name);
    int data;
    int status;
    read_reg(ADDR_STATUS, data, status);
    if (status == STATUS_DONE && !data[1]) report($sformatf("%s: STATUS bit 1 is 0", name));
    note($sformatf("%s: STATUS %06h", name, data));
  endtask

  // Write the loop enable high so that it lands between low and high
  task automatic raise_loop(longint low, longint high);
    int status;
    int data;
    longint request;
    longint done;
    wait_until_k(low);
    background = 0;
    ring.wait_idle();
    enable_cfg = shadow.copy();
    ring.access(WRITE, ADDR_CONTROL, control_value(1, shadow.pilot_enable, shadow.exponent), status, data, request, done);
    if (status != STATUS_DONE) report($sformatf("loop enable write status %02h", status));
    control_reg = control_value(1, shadow.pilot_enable, shadow.exponent);
    config_regs.loop_enable();
    note($sformatf("loop enable raised between k %0d and %0d, before its commit", request - release_edge, done + 8 - release_edge));
    if (done + 8 - release_edge > high) report($sformatf("loop enable landed after k %0d", high));
    background = 1;
  endtask

  // Channels of set r whose last word was surely written before the loop
  // enable fell between low and high
  function int completed_before(int r, longint low, longint high);
    longint ready;
    int count;
    count = 0;
    for (int c = 0; c < 4; c++) begin
      ready = model.set_start(r) + longint'(4) * 128 * (channel_round(engines, c) + 1);
      if (ready + 4 * 48 < low) count = c + 1;
      else if (ready <= high) report($sformatf("loop disable between k %0d and %0d may meet channel %0d completing at k %0d",
                                               low, high, c, ready));
    end
    return count;
  endfunction

  // Write the loop enable low so that it lands between low and high
  longint drop_low = 0;
  longint drop_high = 0;

  task automatic drop_loop(longint low, longint high, string name);
    int status;
    int data;
    longint request;
    longint done;
    wait_until_k(low);
    background = 0;
    ring.wait_idle();
    ring.access(WRITE, ADDR_CONTROL, control_value(0, shadow.pilot_enable, shadow.exponent), status, data, request, done);
    if (status != STATUS_DONE) report($sformatf("loop disable write status %02h", status));
    control_reg = control_value(0, shadow.pilot_enable, shadow.exponent);
    drop_low = request - release_edge;
    drop_high = done + 8 - release_edge;
    note($sformatf("loop enable dropped between k %0d and %0d, in %s", drop_low, drop_high, name));
    if (done + 8 - release_edge > high) report($sformatf("loop disable landed after k %0d, not in %s", high, name));
    background = 1;
  endtask

  // Start a new run on the tracker state that the last one left
  task automatic restart_loop();
    loop_idle = 0;
    check_commit_period();
    commits_before += commits;
    commits = 0;
    commit_k.delete();
    windows_open = 0;
    windows_done = 0;
    record0_start = -1;
    model.restart();
    late_reads.delete();
    late_status.delete();
    enable_loop();
  endtask

  task automatic read_variances();
    int order [4];
    order = '{3, 2, 0, 1};
    foreach (order[n])
      for (int s = 4 * order[n]; s < 4 * order[n] + 4; s++)
        for (int i = 0; i < 4; i++) read_check(ADDR_COV + 16 * s + zenith_tracker::cov_index(i, i));
  endtask

  // Sub-DACs 9 and 13 on codes 0 and 1, which carry no timing, are never
  // measured, so channels 2 and 3 make no timing update either
  task automatic check_never_measured();
    int data;
    int status;
    for (int n = 0; n < 2; n++) begin
      read_reg(ADDR_STATE + 4 * (9 + 4 * n) + GAIN, data, status);
      if (status == STATUS_DONE && data != ONE)
        report($sformatf("gain state of sub-DAC %0d on code %0d is %06h", 9 + 4 * n, n, data));
      read_reg(ADDR_COEF + 9 + 4 * n, data, status);
      if (status == STATUS_DONE && data != 16384) report($sformatf("COEF[%0d] on code %0d is %0d", 9 + 4 * n, n, data));
    end
    if (trim_delay[31:16] !== '0 || trim_skew[127:64] !== '0) report("channels 2 and 3 made a timing update with codes 0 and 1");
    read_reg(ADDR_STATUS, data, status);
    if (status == STATUS_DONE && data[7:6] != 2'b00)
      report($sformatf("STATUS bits 7:6 %02b, channels 2 and 3 on codes 0 and 1 acquired", data[7:6]));
    note("restart: sub-DACs 9 and 13 on codes 0 and 1 never measured, trims of channels 2 and 3 at 0");
  endtask

  // Run

  // Tests named in +test, separated by commas
  string test_list [$];

  function void split_tests(string names);
    int start;
    start = 0;
    for (int i = 0; i <= names.len(); i++)
      if (i == names.len() || names[i] == ",") begin
        test_list.push_back(names.substr(start, i - 1));
        start = i + 1;
      end
  endfunction

  // Watchdog of each test, in clk_tx cycles
  function longint test_cycles(string name);
    case (name)
      "workload": return 100000;
      "lanes": return 70000;
      "ring": return 60000;
      "reset_tx": return 90000;
      "reset_ring": return 70000;
      "ring_lost": return 100000;
      "reset_min": return 40000;
      "reset_commit": return 160000;
      "dr5": return 240000;
      "dr6": return 200000;
      "dr9": return 380000;
      "lag_search": return 240000;
      "window_lag": return 260000;
      "restart": return 280000;
      default: return 0;
    endcase
  endfunction

  // Leave the last test with the ring idle and both resets asserted, as at
  // the start, so that the next one powers up the same way
  task automatic next_test();
    background = 0;
    ring.wait_idle();
    plant.whole_samples = 0;
    pending.delete();
    assert_tx_reset();
    wait_cycles(RESET_SETTLE + 2);
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "lanes": test_lanes();
      "ring": test_ring();
      "reset_tx": test_reset_tx();
      "reset_ring": test_reset_ring();
      "ring_lost": test_ring_lost();
      "reset_min": test_reset_min();
      "reset_commit": test_reset_commit();
      "dr5": test_dr5();
      "dr6": test_dr6();
      "dr9": test_dr9();
      "lag_search": test_lag_search();
      "window_lag": test_window_lag();
      "restart": test_restart();
      default: ;
    endcase
  endtask

  initial begin
    int value;
    if ($value$plusargs("test=%s", test_name)) ;
    if ($value$plusargs("seed=%d", value)) seed = value;
    if ($value$plusargs("period_ns=%f", period_ns)) ;
    if ($value$plusargs("release_delay=%d", value)) release_delay = value;
    rng = new(seed);
    traffic_rng = new(seed + 1000);
    sample_log = new();
    model = new(sample_log);
    enable_cfg = new();
    config_regs = new();
    clear_bench_state();
    split_tests(test_name);
    foreach (test_list[i])
      if (test_cycles(test_list[i]) == 0) begin
        $display("ERROR unknown test %s", test_list[i]);
        $display("BENCH FAIL");
        $finish;
      end
    $display("bench: test %s seed %0d clk_tx period %0.6f ns", test_name, seed, period_ns);
    started = 1;
    foreach (test_list[i]) begin
      if (i > 0) begin
        note($sformatf("next test %s, seed %0d", test_list[i], seed + i));
        next_test();
        rng = new(seed + i);
      end
      cycle_limit = cyc + test_cycles(test_list[i]);
      run_test(test_list[i]);
    end
    ring.wait_idle();
    finish_bench("done");
  end

endmodule
