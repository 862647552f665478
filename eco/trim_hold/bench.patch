diff -ruN a/model/zenith_model_pkg.sv b/model/zenith_model_pkg.sv
--- a/model/zenith_model_pkg.sv
+++ b/model/zenith_model_pkg.sv
@@ -426,6 +426,10 @@
     int base_skew [SUBDACS];
     int base_delay [CHANNELS];
 
+    // Delay trims that the last commit staged, held or not, which place the
+    // offset windows
+    int window_trim [CHANNELS];
+
     // Windows below window_done are used or replaced
     int window_done [CHANNELS];
     int window_lag [int];
@@ -480,6 +484,7 @@
         staged_delay[c] = 0;
         delay_trim[c] = 0;
         base_delay[c] = 0;
+        window_trim[c] = 0;
         window_done[c] = 0;
         acquired[c] = 0;
         found_lag[c] = -1;
@@ -511,6 +516,7 @@
       other.delay_history = delay_history;
       other.base_skew = base_skew;
       other.base_delay = base_delay;
+      other.window_trim = window_trim;
       other.window_done = window_done;
       other.window_lag = window_lag;
       other.window_use = window_use;
@@ -760,13 +766,17 @@
       return bits;
     endfunction
 
-    function void commit();
+    // A held commit keeps the trims in force and moves everything else
+    function void commit(bit held);
       gain_coef = staged_gain;
       offset_coef = staged_offset;
-      skew_trim = staged_skew;
-      delay_trim = staged_delay;
-      skew_history.push_back(staged_skew);
-      delay_history.push_back(staged_delay);
+      if (!held) begin
+        skew_trim = staged_skew;
+        delay_trim = staged_delay;
+      end
+      window_trim = staged_delay;
+      skew_history.push_back(skew_trim);
+      delay_history.push_back(delay_trim);
     endfunction
 
     // Register values held by the tracker and the lanes
@@ -846,6 +856,14 @@
 
     zenith_set_results last_results;
 
+    // Trim hold: the value that each set of this run takes, and the values
+    // of the last three sets whose channel 0 update started, newest first
+    bit set_hold [int];
+    bit hold_line [3];
+    bit set_held [int];
+    bit set_blocked [int];
+    bit offsets_blocked;
+
     function new(zenith_sample_log sample_log);
       log = sample_log;
       engines = 16;
@@ -872,6 +890,11 @@
         q[i] = Q_RESET;
         rr[i] = R_RESET;
       end
+      set_hold.delete();
+      set_held.delete();
+      set_blocked.delete();
+      hold_line = '{0, 0, 0};
+      offsets_blocked = 0;
     endfunction
 
     // A new run after the loop enable fell: the tracker, its windows and
@@ -883,6 +906,9 @@
       commit_edge.delete();
       enable_edge = -1;
       sets_done = 0;
+      set_hold.delete();
+      set_held.delete();
+      set_blocked.delete();
       foreach (hypotheses[h]) begin
         hypotheses[h].skew_history.delete();
         hypotheses[h].delay_history.delete();
@@ -915,6 +941,19 @@
       else rr[index - 4] = value;
     endfunction
 
+    // Hold value that set r takes at the start of its channel 0 update
+    function void hold_set(int r, bit value);
+      set_hold[r] = value;
+    endfunction
+
+    function bit held(int r);
+      return set_held.exists(r) && set_held[r];
+    endfunction
+
+    function bit blocked(int r);
+      return set_blocked.exists(r) && set_blocked[r];
+    endfunction
+
     function void loop_enabled(longint k_edge, zenith_config cfg);
       enable_edge = k_edge;
       configs.push_back(cfg.copy());
@@ -987,7 +1026,7 @@
       while (commit_edge.size() <= r) commit_edge.push_back(-1);
       commit_edge[r] = k_edge;
       update_set(r, CHANNELS);
-      foreach (hypotheses[h]) hypotheses[h].commit();
+      foreach (hypotheses[h]) hypotheses[h].commit(held(r));
       configs.push_back(moved.copy());
       sets_done = r + 1;
       return hypotheses.size();
@@ -1017,6 +1056,18 @@
       results.despread(record, cfg);
       last_results = results;
       work = hypotheses;
+
+      // Shift in the hold value when channel 0 starts. An update measures
+      // no offset if either of the two sets before was held, because their
+      // windows were placed at the staged lag.
+      if (channels > 0) begin
+        hold_line[2] = hold_line[1];
+        hold_line[1] = hold_line[0];
+        hold_line[0] = set_hold.exists(r) ? set_hold[r] : 1'b0;
+      end
+      offsets_blocked = hold_line[1] || hold_line[2];
+      set_held[r] = hold_line[0];
+      set_blocked[r] = offsets_blocked;
       for (int c = 0; c < channels; c++) begin
         update_interval(r, c, start_low, start_high, end_high);
         noise_forks(start_low, end_high, work);
@@ -1075,14 +1126,15 @@
 
       // Fix the lag of windows selected before the commit of this set. The
       // lag comes from the delay state at the last commit, which no update
-      // of this channel has moved before its update in this set.
+      // of this channel has moved before its update in this set, and the
+      // delay trim that the commit staged.
       delay_state = h.state[4 * c + 3][DELAY];
       select_limit = (r < commit_edge.size() && commit_edge[r] >= 0) ? commit_edge[r] : longint'(1) <<< 62;
       foreach (windows[i]) begin
         w = windows[i];
         if (w.channel != c || w.id < h.window_done[c] || h.window_lag.exists(w.id)) continue;
         if (w.k_select < select_limit)
-          h.window_lag[w.id] = effective_lag_base(w.lag_base) + lag_of_delay(delay_state, w.delay_trim);
+          h.window_lag[w.id] = effective_lag_base(w.lag_base) + lag_of_delay(delay_state, h.window_trim[c]);
       end
 
       // A window counts only if it was complete when the update started
@@ -1114,7 +1166,7 @@
       longint s_obs [4];
       longint s_tx [4];
       window_sums(windows[id], v.window_lag[id], s_obs, s_tx);
-      v.update_channel(c, r, results, cfg, 1, s_obs, s_tx, q, rr);
+      v.update_channel(c, r, results, cfg, !offsets_blocked, s_obs, s_tx, q, rr);
       v.window_done[c] = id + 1;
       v.window_use[id] = r;
       v.window_measured[id] = v.measured_offset[c];
diff -ruN a/model/zenith_model_tb.sv b/model/zenith_model_tb.sv
--- a/model/zenith_model_tb.sv
+++ b/model/zenith_model_tb.sv
@@ -190,7 +190,7 @@
           fresh[c] = 1;
         end
       end
-      tracker.commit();
+      tracker.commit(0);
       if (r >= 8) begin
         for (int s = 0; s < 16; s++)
           for (int i = 0; i < 4; i++) begin
diff -ruN a/tb/zenith_ical_tb.sv b/tb/zenith_ical_tb.sv
--- a/tb/zenith_ical_tb.sv
+++ b/tb/zenith_ical_tb.sv
@@ -173,6 +173,7 @@
   int q_reg [4];
   int r_reg [4];
   int control_reg = 0;
+  bit hold_reg = 0;
   int lag_base_reg = 0;
   int code_reg [16];
   bit apply_write_active = 0;
@@ -218,6 +219,19 @@
   late_status_t late_status [$];
   int acquired_checks = 0;
 
+  // Changes of CONTROL bit 5, each applied at a clk_div4 edge between low
+  // and high (k), and the hold value of each commit of the run
+  typedef struct {
+    longint low;
+    longint high;
+    bit value;
+  } hold_write_t;
+  hold_write_t hold_writes [$];
+  bit commit_held [$];
+  longint hold_sample [int];
+  int held_commits = 0;
+  int held_reads = 0;
+
   // Reporting
 
   function void report(string text);
@@ -238,6 +252,7 @@
     $display("bench: test %s seed %0d, %0d cycles, %0d commits, %0d lane checks, %0d reads (%0d STATE or COV words against the model, %0d after a commit, %0d acquired bits), %0d ring frames, peak %0d hypotheses (%s)",
              test_name, seed, cyc, commits, lane_checks, read_checks, state_checks, late_checks, acquired_checks,
              ring.frames_checked, hypothesis_peak, reason);
+    if (held_commits > 0) $display("bench: %0d held commits, %0d trim reads during a held commit", held_commits, held_reads);
     if (lane_errors > 0) $display("bench: %0d lane samples differ from the model", lane_errors);
     if (errors == 0) $display("BENCH PASS");
     else begin
@@ -616,6 +631,7 @@
     int skew [16];
     int delay [4];
     int r;
+    string since;
     update_rise = t;
     r = commits;
     if (k % 4 != 0) report($sformatf("trim_update rose at k %0d, not at a clk_div4 edge", k));
@@ -638,6 +654,7 @@
     prev_cfg = lane_cfg;
 
     moved = config_regs.commit();
+    decide_hold(r);
     left = model.commit(r, k, moved);
     if (left > hypothesis_peak) hypothesis_peak = left;
     for (int s = 0; s < 16; s++) skew[s] = int'($signed(trim_skew[8 * s +: 8]));
@@ -652,6 +669,7 @@
           $display("  trim_delay[%0d] expected %0d seen %0d", c, model.hypotheses[0].delay_trim[c], delay[c]);
       describe_commit(r);
     end
+    check_held_commit(r, skew, delay);
     check_late_reads(r);
     check_late_status(r);
 
@@ -662,14 +680,17 @@
     lane_cfg = moved;
     lane_from = t + 1;
     commit_k.push_back(k);
+    commit_held.push_back(model.held(r));
     commit_skew.push_back(skew);
     commit_delay.push_back(delay);
     check_record_codes(r);
     commits++;
+    since = "";
+    if (commits > 1) since = $sformatf(" and %0d after the last commit", (k - commit_k[commits - 2]) / 4);
+    if (model.held(r)) since = {since, ", trims held"};
+    if (model.blocked(r)) since = {since, ", offsets not measured"};
     note($sformatf("commit %0d at k %0d, %0d clk_div4 cycles after its set%s, %0d hypotheses, trim_delay %0d %0d %0d %0d",
-                   r, k, (k - model.set_start(r + 1)) / 4,
-                   (commits > 1) ? $sformatf(" and %0d after the last commit", (k - commit_k[commits - 2]) / 4) : "",
-                   left, delay[0], delay[1], delay[2], delay[3]));
+                   r, k, (k - model.set_start(r + 1)) / 4, since, left, delay[0], delay[1], delay[2], delay[3]));
   endfunction
 
   // Compare the STATE and COV reads that fell after a channel's update in
@@ -741,6 +762,96 @@
                        seen ? "acquired" : "searching", r, model.hypotheses[0].acquired[c] ? "acquired" : "searching"));
   endfunction
 
+  // Trim hold
+
+  // Value of bit 5 that a set takes at a sampling edge between low and
+  // high. A write applied before the sampling edge counts, one applied at
+  // it or later does not.
+  function bit hold_at(longint low, longint high, output bit unsure);
+    bit value;
+    value = 0;
+    unsure = 0;
+    foreach (hold_writes[i]) begin
+      if (hold_writes[i].high < low) value = hold_writes[i].value;
+      else if (hold_writes[i].low < high && hold_writes[i].value != value) unsure = 1;
+    end
+    return value;
+  endfunction
+
+  // Set r takes bit 5 one clk_div4 edge after the tracker takes its channel
+  // 0. Channel 0 normally completes before the commit of the set before, and
+  // is then taken at the edge after that commit.
+  function void decide_hold(int r);
+    longint ready;
+    longint low;
+    longint high;
+    bit value;
+    bit unsure;
+    ready = model.set_start(r) + longint'(4) * 128 * (channel_round(model.engines, 0) + 1);
+    low = ready + 4;
+    high = ready + 4 * 48 + 8;
+    if (r > 0 && r - 1 < commit_k.size()) begin
+      if (high < commit_k[r - 1]) low = commit_k[r - 1] + 8;
+      if (high < commit_k[r - 1] + 8) high = commit_k[r - 1] + 8;
+    end
+    value = hold_at(low, high, unsure);
+    if (unsure) report($sformatf("CONTROL bit 5 changed too near the sampling edge of set %0d (k %0d to %0d)", r, low, high));
+    hold_sample[r] = low;
+    model.hold_set(r, value);
+  endfunction
+
+  // A held commit keeps the trims at the ports
+  function void check_held_commit(int r, const ref int skew [16], const ref int delay [4]);
+    int step;
+    int in_force;
+
+    // Report the step that the first commit after a held one sends
+    if (!model.held(r)) begin
+      if (r == 0 || !model.held(r - 1)) return;
+      step = 0;
+      for (int s = 0; s < 16; s++) begin
+        in_force = int'($signed(last_skew[8 * s +: 8]));
+        if (skew[s] - in_force > step) step = skew[s] - in_force;
+        if (in_force - skew[s] > step) step = in_force - skew[s];
+      end
+      for (int c = 0; c < 4; c++) begin
+        in_force = int'($signed(last_delay[8 * c +: 8]));
+        if (delay[c] - in_force > step) step = delay[c] - in_force;
+        if (in_force - delay[c] > step) step = in_force - delay[c];
+      end
+      note($sformatf("commit %0d after the hold sends the staged trims, a step of up to %0d codes", r, step));
+      return;
+    end
+    held_commits++;
+    step = 0;
+    for (int s = 0; s < 16; s++) begin
+      in_force = int'($signed(last_skew[8 * s +: 8]));
+      if (skew[s] != in_force) report($sformatf("held commit %0d moved trim_skew[%0d] from %0d to %0d", r, s, in_force, skew[s]));
+      if (model.hypotheses[0].staged_skew[s] - in_force > step) step = model.hypotheses[0].staged_skew[s] - in_force;
+      if (in_force - model.hypotheses[0].staged_skew[s] > step) step = in_force - model.hypotheses[0].staged_skew[s];
+    end
+    for (int c = 0; c < 4; c++) begin
+      in_force = int'($signed(last_delay[8 * c +: 8]));
+      if (delay[c] != in_force) report($sformatf("held commit %0d moved trim_delay[%0d] from %0d to %0d", r, c, in_force, delay[c]));
+      if (model.hypotheses[0].staged_delay[c] - in_force > step) step = model.hypotheses[0].staged_delay[c] - in_force;
+      if (in_force - model.hypotheses[0].staged_delay[c] > step) step = in_force - model.hypotheses[0].staged_delay[c];
+    end
+    note($sformatf("commit %0d holds the trims (set %0d took bit 5 at k %0d), staged trims %0d codes away",
+                   r, r, hold_sample[r], step));
+  endfunction
+
+  // Commits near a read, and whether each of them was held
+  function bit held_commit_between(longint low, longint high);
+    bit found;
+    found = 0;
+    foreach (commit_k[i])
+      if (commit_k[i] + release_edge >= low - 8 && commit_k[i] + release_edge <= high + 8) begin
+        if (!commit_held[i]) return 0;
+        found = 1;
+      end
+    return found;
+  endfunction
+
   // Print what the model measured in the set, to help find a difference
   function void describe_commit(int r);
     zenith_tracker h;
@@ -880,6 +991,10 @@
     lane_from = 0;
     update_rise = -100;
     control_reg = 0;
+    hold_reg = 0;
+    hold_writes.delete();
+    commit_held.delete();
+    hold_sample.delete();
     lag_base_reg = 0;
     for (int i = 0; i < 4; i++) begin
       q_reg[i] = Q_RESET;
@@ -950,7 +1065,7 @@
   // Update what the bench knows after a write was made
   function void written(int address, int data);
     if (address == ADDR_CONTROL) begin
-      control_reg = data & 'h1f;
+      control_written(data, write_request - release_edge, write_done + 8 - release_edge);
       config_regs.write_control(data);
     end else if (address == ADDR_LAG_BASE) begin
       lag_base_reg = data & 'h3ff;
@@ -968,8 +1083,21 @@
     end
   endfunction
 
+  // CONTROL as written, with a change of bit 5 logged for the sets
+  function void control_written(int data, longint low, longint high);
+    hold_write_t entry;
+    if (data[5] != control_reg[5]) begin
+      entry.low = low;
+      entry.high = high;
+      entry.value = data[5];
+      hold_writes.push_back(entry);
+    end
+    control_reg = data & 'h3f;
+    hold_reg = data[5];
+  endfunction
+
   function int width_mask(int address);
-    if (address == ADDR_CONTROL) return 'h1f;
+    if (address == ADDR_CONTROL) return 'h3f;
     if (address == ADDR_LAG_BASE) return 'h3ff;
     if (address >= ADDR_CODE && address < ADDR_CODE + 16) return 'hff;
     return 'hffffff;
@@ -1128,6 +1256,13 @@
       end else if (loop_on && model.record_start.size() > 0) begin
         late_reads.push_back('{address, data, request - release_edge, done - release_edge});
       end
+    end else if (address >= ADDR_TRIM_SKEW && held_commit_between(request, done)) begin
+      known = 0;
+      held_reads++;
+      if (model.keep_register(address, data) == 0) begin
+        void'(model.hypotheses[0].register_value(address, expected));
+        report($sformatf("read of %03h during a held commit returned %06h, the held trim is %06h", address, data, expected));
+      end
     end else begin
       known = 0;
       if (!commit_between(request, done) && model.keep_register(address, data) == 0) begin
@@ -1173,7 +1308,7 @@
   // Loop set-up
 
   function int control_value(bit enable, bit pilot, int exponent);
-    return int'(enable) | (int'(pilot) << 1) | ((exponent & 7) << 2);
+    return int'(enable) | (int'(pilot) << 1) | ((exponent & 7) << 2) | (int'(hold_reg) << 5);
   endfunction
 
   task automatic read_engines();
@@ -1226,7 +1361,7 @@
       ring.access(WRITE, ADDR_CONTROL, control_value(1, shadow.pilot_enable, shadow.exponent), status, data, request, done);
       if (status & STATUS_DONE) begin
         enable_high = done + 8;
-        control_reg = control_value(1, shadow.pilot_enable, shadow.exponent);
+        control_written(control_value(1, shadow.pilot_enable, shadow.exponent), request - release_edge, done + 8 - release_edge);
         config_regs.loop_enable();
         break;
       end
@@ -1702,6 +1837,7 @@
     read_check(ADDR_LAG_BASE);
     read_check(ADDR_STATUS);
     read_check(ADDR_Q + 1);
+    read_check(ADDR_CONTROL);
     background = 0;
     ring.wait_idle();
   endtask
@@ -2502,6 +2638,7 @@
     loop_on = 0;
     wait_until_k(model.set_start(4) + 4 * 1300);
     if (commits != 3) report($sformatf("restart: %0d commits in the second run, expected 3", commits));
+    decide_hold(3);
     void'(model.skipped_set(3, completed_before(3, drop_low, drop_high)));
     loop_idle = 1;
     read_reg(ADDR_STATUS, data, status);
@@ -2554,6 +2691,153 @@
     check_never_measured();
   endtask
 
+  // Trim hold
+
+  // Sampling edges near k: the one after the last commit, the next one, and
+  // for set 0 the span in which its channel 0 completes
+  function bit near_sampling(longint k, longint ahead, longint behind);
+    longint sample_k;
+    longint ready;
+    if (!loop_on) return 0;
+    if (commits > 0) begin
+      sample_k = commit_k[commits - 1] + 8;
+      if (k > sample_k - ahead && k < sample_k + behind) return 1;
+    end
+    sample_k = next_commit_k() + 8;
+    if (sample_k >= 8 && k > sample_k - ahead && k < sample_k + behind) return 1;
+    if (commits == 0 && record0_start >= 0) begin
+      ready = model.set_start(0) + longint'(4) * 128 * (channel_round(model.engines, 0) + 1);
+      if (k > ready - ahead && k < ready + 4 * 48 + 16 + behind) return 1;
+    end
+    return 0;
+  endfunction
+
+  // Write CONTROL bit 5 well clear of a sampling edge, so that the set that
+  // takes it is known
+  task automatic write_hold(bit value, string name);
+    bit saved;
+    saved = background;
+    background = 0;
+    ring.wait_idle();
+    while (near_sampling(k_now(), 1500, 100)) @(negedge clk_tx);
+    write_reg(ADDR_CONTROL, (control_reg & 'h1f) | (int'(value) << 5));
+    note($sformatf("%s: CONTROL bit 5 written to %0d between k %0d and %0d", name, value,
+                   write_request - release_edge, write_done + 8 - release_edge));
+    background = saved;
+  endtask
+
+  // Trim reads back to back across the next commit
+  task automatic read_trims_across_commit(string name);
+    longint commit_at;
+    int reads_before;
+    commit_at = next_commit_k();
+    reads_before = held_reads;
+
+    // Start the first read so that its frame is about half way through at the commit
+    wait_until_k(commit_at - 140);
+    while (k_now() < commit_at + 400) begin
+      read_check(ADDR_TRIM_SKEW + rng.range(0, 15));
+      read_check(ADDR_TRIM_DELAY + rng.range(0, 3));
+    end
+    note($sformatf("%s: %0d trim reads met the held commit at k %0d", name, held_reads - reads_before, commit_at));
+    if (held_reads == reads_before) report($sformatf("%s: no trim read met the held commit", name));
+  endtask
+
+  // Offset states of every sub-DAC as read now
+  task automatic read_offsets(output int value [16]);
+    int status;
+    for (int s = 0; s < 16; s++) begin
+      read_reg(ADDR_STATE + 4 * s + OFFSET, value[s], status);
+      if (status != STATUS_DONE) value[s] = -1;
+    end
+  endtask
+
+  // Move every channel's delay by a few trim codes, so that each set stages
+  // new trims and a held commit differs from one that is not held
+  function void drift_delays();
+    for (int c = 0; c < 4; c++) plant.delay[c] += (c % 2 == 0) ? 0.012 : -0.012;
+  endfunction
+
+  // Trims held across two commits, offsets while held sets are recent, a
+  // trim readback during a held commit, and rst_n while the trims are held
+  task automatic test_trim_hold();
+    int q [4];
+    int r [4];
+    int first [16];
+    int later [16];
+    int data;
+    int status;
+    tx_mode = TX_TRAFFIC;
+    tx_amplitude = 600;
+    plant_errors(0.03, 8.0, 0.03, 0.04);
+    plant.latency = 76;
+    power_up();
+    background = 1;
+    read_engines();
+    q = '{16, 'h4000, 'h1000, 'h1000};
+    r = '{'h10000, 512, 'h10000, 'h10000};
+    set_noise(q, r);
+    start_loop(7);
+    for (int n = 0; n < 2; n++) begin
+      wait_commit(n);
+      drift_delays();
+    end
+
+    // Sets 3 and 4 held: bit 5 is set after commit 1 and cleared after commit 3
+    write_hold(1, "trim hold");
+    read_check(ADDR_CONTROL);
+    wait_commit(2);
+    drift_delays();
+    wait_commit(3);
+    drift_delays();
+    read_offsets(first);
+    write_hold(0, "trim hold");
+    read_check(ADDR_STATUS);
+    read_trims_across_commit("trim hold");
+    wait_commit(4);
+    drift_delays();
+    readback(6);
+    read_check(ADDR_STATUS);
+
+    // Sets 4 to 6 measure no offset, so the states stay as set 3 left them
+    wait_commit(5);
+    read_offsets(later);
+    for (int s = 0; s < 16; s++)
+      if (later[s] != first[s]) report($sformatf("trim hold: offset state of sub-DAC %0d moved from %06h to %06h while offsets were not measured", s, first[s], later[s]));
+    note($sformatf("trim hold: offset states after commits 3 and 5 equal, sub-DAC 0 %06h, 5 %06h, 10 %06h, 15 %06h",
+                   later[0], later[5], later[10], later[15]));
+    for (int s = 0; s < 16; s++) read_check(ADDR_STATE + 4 * s + OFFSET);
+    for (int n = 6; n < 8; n++) begin
+      wait_commit(n);
+      drift_delays();
+      if (n == 6) write_hold(1, "reset while held");
+      for (int s = 0; s < 16; s++) read_check(ADDR_STATE + 4 * s + OFFSET);
+      readback(4);
+    end
+    if (!model.blocked(4) || !model.blocked(5) || !model.blocked(6) || model.blocked(7))
+      report("trim hold: the model did not block offsets in exactly sets 4 to 6");
+
+    // rst_n after set 9 took the hold, with commit 8 held
+    wait_commit(8);
+    wait_until_k(commit_k[8] + 400);
+    note("rst_n asserted while the trims are held");
+    pulse_tx_reset(6);
+    wait_released();
+    wait_until_k(4 * INIT_CYCLES + 200);
+    read_check(ADDR_CONTROL);
+    read_check(ADDR_STATUS);
+    for (int c = 0; c < 4; c++) read_check(ADDR_TRIM_DELAY + c);
+
+    // The next run is not held, and set 1 measures channel 0's offsets
+    start_loop(7);
+    for (int n = 0; n < 3; n++) begin
+      wait_commit(n);
+      readback(4);
+    end
+    if (model.held(0) || model.held(1) || model.blocked(1)) report("trim hold: the run after the reset is held");
+    note($sformatf("trim hold: %0d held commits, %0d reads during a held commit", held_commits, held_reads));
+  endtask
+
   // STATUS bit 1 while a record, window or set is in progress or a commit is due
   task automatic check_running(string name);
     int data;
@@ -2575,7 +2859,7 @@
     enable_cfg = shadow.copy();
     ring.access(WRITE, ADDR_CONTROL, control_value(1, shadow.pilot_enable, shadow.exponent), status, data, request, done);
     if (status != STATUS_DONE) report($sformatf("loop enable write status %02h", status));
-    control_reg = control_value(1, shadow.pilot_enable, shadow.exponent);
+    control_written(control_value(1, shadow.pilot_enable, shadow.exponent), request - release_edge, done + 8 - release_edge);
     config_regs.loop_enable();
     note($sformatf("loop enable raised between k %0d and %0d, before its commit", request - release_edge, done + 8 - release_edge));
     if (done + 8 - release_edge > high) report($sformatf("loop enable landed after k %0d", high));
@@ -2611,7 +2895,7 @@
     ring.wait_idle();
     ring.access(WRITE, ADDR_CONTROL, control_value(0, shadow.pilot_enable, shadow.exponent), status, data, request, done);
     if (status != STATUS_DONE) report($sformatf("loop disable write status %02h", status));
-    control_reg = control_value(0, shadow.pilot_enable, shadow.exponent);
+    control_written(control_value(0, shadow.pilot_enable, shadow.exponent), request - release_edge, done + 8 - release_edge);
     drop_low = request - release_edge;
     drop_high = done + 8 - release_edge;
     note($sformatf("loop enable dropped between k %0d and %0d, in %s", drop_low, drop_high, name));
@@ -2626,6 +2910,8 @@
     commits_before += commits;
     commits = 0;
     commit_k.delete();
+    commit_held.delete();
+    hold_sample.delete();
     windows_open = 0;
     windows_done = 0;
     record0_start = -1;
@@ -2664,6 +2950,49 @@
 
   // Run
 
+  // Tests named in +test, separated by commas
+  string test_list [$];
+
+  function void split_tests(string names);
+    int start;
+    start = 0;
+    for (int i = 0; i <= names.len(); i++)
+      if (i == names.len() || names[i] == ",") begin
+        test_list.push_back(names.substr(start, i - 1));
+        start = i + 1;
+      end
+  endfunction
+
+  // Watchdog of each test, in clk_tx cycles
+  function longint test_cycles(string name);
+    case (name)
+      "workload": return 100000;
+      "lanes": return 70000;
+      "ring": return 60000;
+      "reset_tx": return 90000;
+      "reset_ring": return 70000;
+      "reset_min": return 40000;
+      "reset_commit": return 160000;
+      "dr5": return 240000;
+      "dr6": return 200000;
+      "dr9": return 380000;
+      "lag_search": return 240000;
+      "restart": return 280000;
+      "trim_hold": return 260000;
+      default: return 0;
+    endcase
+  endfunction
+
+  // Leave the last test with the ring idle and both resets asserted, as at
+  // the start, so that the next one powers up the same way
+  task automatic next_test();
+    background = 0;
+    ring.wait_idle();
+    plant.whole_samples = 0;
+    assert_tx_reset();
+    wait_cycles(RESET_SETTLE + 2);
+  endtask
+
   initial begin
     int value;
     if ($value$plusargs("test=%s", test_name)) ;
@@ -2677,28 +3006,30 @@
     enable_cfg = new();
     config_regs = new();
     clear_bench_state();
-    case (test_name)
-      "workload": cycle_limit = 100000;
-      "lanes": cycle_limit = 70000;
-      "ring": cycle_limit = 60000;
-      "reset_tx": cycle_limit = 90000;
-      "reset_ring": cycle_limit = 70000;
-      "reset_min": cycle_limit = 40000;
-      "reset_commit": cycle_limit = 160000;
-      "dr5": cycle_limit = 240000;
-      "dr6": cycle_limit = 200000;
-      "dr9": cycle_limit = 380000;
-      "lag_search": cycle_limit = 240000;
-      "restart": cycle_limit = 280000;
-      default: begin
-        $display("ERROR unknown test %s", test_name);
+    split_tests(test_name);
+    foreach (test_list[i])
+      if (test_cycles(test_list[i]) == 0) begin
+        $display("ERROR unknown test %s", test_list[i]);
         $display("BENCH FAIL");
         $finish;
       end
-    endcase
     $display("bench: test %s seed %0d clk_tx period %0.6f ns", test_name, seed, period_ns);
     started = 1;
-    case (test_name)
+    foreach (test_list[i]) begin
+      if (i > 0) begin
+        rng = new(seed + i);
+        note($sformatf("next test %s, seed %0d", test_list[i], seed + i));
+        next_test();
+      end
+      cycle_limit = cyc + test_cycles(test_list[i]);
+      run_test(test_list[i]);
+    end
+    ring.wait_idle();
+    finish_bench("done");
+  end
+
+  task automatic run_test(string name);
+    case (name)
       "workload": test_workload();
       "lanes": test_lanes();
       "ring": test_ring();
@@ -2711,10 +3042,9 @@
       "dr9": test_dr9();
       "lag_search": test_lag_search();
       "restart": test_restart();
+      "trim_hold": test_trim_hold();
       default: ;
     endcase
-    ring.wait_idle();
-    finish_bench("done");
-  end
+  endtask
 
 endmodule
